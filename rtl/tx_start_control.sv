// ----------------------------------------------------------------------------
// tx_start_control.sv : common TX FIFO release and start
// ----------------------------------------------------------------------------
module tx_start_control (
  input  logic       clk_tx,
  input  logic       tx_rst,

  // Lane ports, bit i = lane i
  input  logic [3:0] sts_tx_ready,
  input  logic [3:0] sts_tx_fill,
  input  logic [3:0] sts_tx_underflow,
  output logic       tx_start,

  // To clk_core and clk_cfg through synchronizers
  output logic       ready_all,
  output logic       underflow_toggle,
  output logic       fill_room
);

  // ==========================================================================
  // Band input registers
  // ==========================================================================
  logic [3:0] ready_q;
  logic [3:0] fill_q;
  logic [3:0] underflow_q;

  always_ff @(posedge clk_tx) begin
    if (tx_rst) begin
      ready_q     <= '0;
      fill_q      <= '0;
      underflow_q <= '0;
    end else begin
      ready_q     <= sts_tx_ready;
      fill_q      <= sts_tx_fill;
      underflow_q <= sts_tx_underflow;
    end
  end

  // ==========================================================================
  // Release and start
  // ==========================================================================
  // An underflow stops every lane's reader, and the start re-arms once all
  // four FIFOs have refilled, so that the lanes restart in one cycle.
  logic ready_all_q;
  logic tx_start_q;
  logic underflow_toggle_q;
  logic any_underflow;

  assign any_underflow = |underflow_q;

  always_ff @(posedge clk_tx) begin
    if (tx_rst) begin
      ready_all_q        <= 1'b0;
      tx_start_q         <= 1'b0;
      underflow_toggle_q <= 1'b0;
    end else begin
      ready_all_q        <= &ready_q;
      tx_start_q         <= ~any_underflow & (tx_start_q | &fill_q);
      underflow_toggle_q <= underflow_toggle_q ^ (tx_start_q & any_underflow);
    end
  end

  // Room for fill symbols while no FIFO has reached its start level
  logic fill_room_q;

  always_ff @(posedge clk_tx) begin
    if (tx_rst) begin
      fill_room_q <= 1'b0;
    end else begin
      fill_room_q <= ~|fill_q;
    end
  end

  assign ready_all        = ready_all_q;
  assign tx_start         = tx_start_q;
  assign underflow_toggle = underflow_toggle_q;
  assign fill_room        = fill_room_q;

endmodule
