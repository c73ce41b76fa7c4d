// Lane read register, hold register and self-synchronous x^58+x^39+1 scrambler.
module lane_scrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] read_data,      // the lane's half of the deskew macros' read data
  input  logic        shift,
  input  logic        emit,
  input  logic        write_enable,   // the FIFO takes blocks
  output logic [63:0] block           // scrambled block for the FIFO
);

  logic [63:0] word;      // read data of the entry being consumed, taken every cycle
  logic [63:0] hold;      // next block to leave
  logic [57:0] history;   // last 58 line bits sent, oldest at bit 0

  // LINE-ORDER SCRAMBLER
  // Bit 0 goes first on the line, so bit i depends on bits i-39 and i-58 of the same stream.
  function automatic logic [63:0] scramble(input logic [63:0] data, input logic [57:0] previous);
    logic [121:0] stream;
    stream = {64'd0, previous};
    for (int i = 0; i < 64; i++) begin
      stream[58 + i] = data[i] ^ stream[19 + i] ^ stream[i];
    end
    return stream[121:58];
  endfunction

  // READ AND HOLD REGISTERS
  always_ff @(posedge clk) begin
    word <= read_data;
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      hold <= word;
    end
  end

  // SCRAMBLER STATE
  assign block = scramble(hold, history);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= 58'd0;
    end else if (emit && write_enable) begin
      history <= block[63:6];
    end
  end

endmodule
