// Deskew buffer of one slice, with its write count and its two 64x64 macros.
module deskew_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic [127:0] word,           // the partition's eb_data
  input  logic         word_valid,
  input  logic         word_marker,
  input  logic         locked,
  input  logic [5:0]   read_address,
  output logic [127:0] read_data,
  output logic [6:0]   write_count,    // address and lap
  output logic         started         // the first marker since the restart is written
);

  logic write;

  // WRITE
  // The first marker after a restart starts the slice, so every marker lands at address 0.
  assign write = word_valid && locked && !restart && (started || word_marker);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      write_count <= 7'd0;
      started <= 1'b0;
    end else if (write) begin
      write_count <= write_count + 7'd1;
      started <= 1'b1;
    end
  end

  // MACROS
  regfile_64x64 u_ram_lo (
    .wclk  (clk),
    .wen   (write),
    .waddr (write_count[5:0]),
    .wdata (word[63:0]),
    .rclk  (clk),
    .ren   (1'b1),
    .raddr (read_address),
    .rdata (read_data[63:0])
  );

  regfile_64x64 u_ram_hi (
    .wclk  (clk),
    .wen   (write),
    .waddr (write_count[5:0]),
    .wdata (word[127:64]),
    .rclk  (clk),
    .ren   (1'b1),
    .raddr (read_address),
    .rdata (read_data[127:64])
  );

endmodule
