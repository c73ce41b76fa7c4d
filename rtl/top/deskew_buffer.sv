// Deskew buffer of one slice, with its write count and its two 64x64 macros.
module deskew_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic [127:0] word,           // the partition's eb_data
  input  logic         word_valid,
  input  logic         word_marker,
  input  logic         locked,
  input  logic         advance,        // the band's read pointer moves on this edge
  input  logic [5:0]   read_entry,     // entry on read_data this cycle
  input  logic [5:0]   read_address,   // entry that this edge reads
  output logic [127:0] read_data,
  output logic [6:0]   write_count,    // address and lap
  output logic         started         // the first marker since the restart is written
);

  logic write;
  logic read;
  logic hold_unwritten;      // the read count is at the write count
  logic advance_unwritten;   // the next read count is at the write count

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

  // READ
  // The macros leave a read of the entry that the same edge writes undefined, so no edge reads the entry at the
  // write count, and read_data keeps the previous word. That entry is not written before the edge, so the read
  // pointer would not consume its data anyway. The test leaves out the write strobe, which comes late from the
  // partition, so that the enable has the timing of the read address.
  assign hold_unwritten = write_count[5:0] == read_entry;
  assign advance_unwritten = write_count[5:0] == read_entry + 6'd1;
  assign read = advance ? !advance_unwritten : !hold_unwritten;

  // MACROS
  regfile_64x64 u_ram_lo (
    .wclk  (clk),
    .wen   (write),
    .waddr (write_count[5:0]),
    .wdata (word[63:0]),
    .rclk  (clk),
    .ren   (read),
    .raddr (read_address),
    .rdata (read_data[63:0])
  );

  regfile_64x64 u_ram_hi (
    .wclk  (clk),
    .wen   (write),
    .waddr (write_count[5:0]),
    .wdata (word[127:64]),
    .rclk  (clk),
    .ren   (read),
    .raddr (read_address),
    .rdata (read_data[127:64])
  );

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n)
    !(write && read && write_count[5:0] == read_address));

endmodule
