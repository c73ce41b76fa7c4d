// Status outputs, registered next to the south pins.
module status (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [11:4]     status_select,     // block and register group of STATUS_SELECT
  input  logic [31:0]     register_value,    // top register at status_select
  input  logic [3:0][31:0] partition_value,  // sts_rdata of each partition
  input  logic [3:0]      locked,
  input  logic            aligned,
  input  logic            error_any,
  output logic [31:0]     st_data,
  output logic [3:0]      st_lock,
  output logic            st_aligned,
  output logic            st_error
);

  logic [3:0]  block;
  logic [31:0] selected;

  // BLOCK SELECT
  // Partition registers need address bits 7:4 at 0, and every other address reads 0.
  assign block = status_select[11:8];

  always_comb begin
    if (block == 4'd0) begin
      selected = register_value;
    end else if (block <= 4'd4 && status_select[7:4] == 4'd0) begin
      selected = partition_value[block[1:0] - 2'd1];
    end else begin
      selected = 32'd0;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_data <= 32'd0;
      st_lock <= 4'd0;
      st_aligned <= 1'b0;
      st_error <= 1'b0;
    end else begin
      st_data <= selected;
      st_lock <= locked;
      st_aligned <= aligned;
      st_error <= error_any;
    end
  end

endmodule
