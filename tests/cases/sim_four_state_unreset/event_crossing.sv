// Single-event crossing by a toggle in the source domain and edge detection in the destination.
module event_crossing (
  input  logic clk_source,
  input  logic source_flush,
  input  logic event_in,
  input  logic clk_dest,
  input  logic dest_enable,
  output logic event_out
);

  logic toggle;
  logic toggle_sync;
  logic toggle_seen;

  // SOURCE TOGGLE
  always_ff @(posedge clk_source) begin
    if (event_in) begin
      toggle <= !toggle;
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_toggle_sync (
    .clk (clk_dest),
    .d   (toggle),
    .q   (toggle_sync)
  );

  // EDGE DETECT
  // The seen copy follows the synchronizer even while disabled, so a flushed toggle never counts.
  always_ff @(posedge clk_dest) begin
    toggle_seen <= toggle_sync;
  end

  assign event_out = dest_enable && (toggle_sync != toggle_seen);

endmodule
