// Lane transmit slots with marker, data and idle blocks, registered at the lane pins.
module pcs_tx #(
  parameter logic [7:0] LANE = 8'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        grant,          // the FIFO read in this slot returns a data block
  input  logic [63:0] read_data,
  output logic [63:0] lane_data,
  output logic [1:0]  lane_header
);

  localparam logic [1:0]  HEADER_DATA = 2'b01;
  localparam logic [1:0]  HEADER_CONTROL = 2'b10;
  localparam logic [63:0] IDLE_BLOCK = 64'h0000_0000_0000_001E;
  localparam logic [63:0] MARKER_BLOCK = {48'hB53A_5CA3_C59D, LANE, 8'h4B};

  typedef enum logic [1:0] {
    BLOCK_IDLE,
    BLOCK_MARKER,
    BLOCK_DATA
  } block_kind_t;

  logic [4:0]  slot;
  block_kind_t kind;    // block chosen in the previous slot, while its data is read

  // SLOT COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 5'd0;
    end else begin
      slot <= slot + 5'd1;
    end
  end

  // BLOCK CHOICE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind <= BLOCK_IDLE;
    end else if (slot == 5'd0) begin
      kind <= BLOCK_MARKER;
    end else if (grant) begin
      kind <= BLOCK_DATA;
    end else begin
      kind <= BLOCK_IDLE;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_header <= HEADER_CONTROL;
      lane_data <= IDLE_BLOCK;
    end else begin
      case (kind)
        BLOCK_DATA: begin
          lane_header <= HEADER_DATA;
          lane_data <= read_data;
        end
        BLOCK_MARKER: begin
          lane_header <= HEADER_CONTROL;
          lane_data <= MARKER_BLOCK;
        end
        default: begin
          lane_header <= HEADER_CONTROL;
          lane_data <= IDLE_BLOCK;
        end
      endcase
    end
  end

endmodule
