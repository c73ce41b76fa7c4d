// Rate-match FIFO of one lane, with its own copies of the shared write and read addresses.
module rate_fifo (
  input  logic        write_clock,
  input  logic        emit,
  input  logic        write_enable,
  input  logic        write_clear,
  input  logic [63:0] write_data,
  input  logic        read_clock,
  input  logic        read_grant,
  input  logic        read_clear,
  output logic [63:0] read_data
);

  logic       write;
  logic [6:0] write_address;
  logic [6:0] read_address;

  // ADDRESS COPIES
  // The addresses follow the shared pointers in the FIFO control and are cleared by its reset handshake.
  assign write = emit && write_enable;

  always_ff @(posedge write_clock) begin
    if (write_clear) begin
      write_address <= 7'd0;
    end else if (write) begin
      write_address <= write_address + 7'd1;
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_clear) begin
      read_address <= 7'd0;
    end else if (read_grant) begin
      read_address <= read_address + 7'd1;
    end
  end

  // MACRO
  regfile_128x64 u_ram (
    .wclk  (write_clock),
    .wen   (write),
    .waddr (write_address),
    .wdata (write_data),
    .rclk  (read_clock),
    .ren   (read_grant),
    .raddr (read_address),
    .rdata (read_data)
  );

endmodule
