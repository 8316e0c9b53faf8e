// ----------------------------------------------------------------------------
// event_hold.sv : clk_core event held for one clk_cfg edge
// ----------------------------------------------------------------------------
module event_hold (
  input  logic clk_core,
  input  logic core_rst,
  input  logic band_phase,
  input  logic event_pulse,
  output logic event_held
);

  // The held flag changes only at core edges between clk_cfg edges, so every
  // clk_cfg edge sees it steady and takes each event exactly once.
  logic pending_q;
  logic held_q;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      pending_q <= 1'b0;
      held_q    <= 1'b0;
    end else if (band_phase) begin
      pending_q <= pending_q | event_pulse;
    end else begin
      pending_q <= 1'b0;
      held_q    <= pending_q | event_pulse;
    end
  end

  assign event_held = held_q;

endmodule
