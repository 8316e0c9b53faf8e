// ----------------------------------------------------------------------------
// restart_probe.sv : count of TX FIFO restarts in a sweep run
// ----------------------------------------------------------------------------
// A second top beside the bench, for the sweep's figures only: the bench
// judges the run at the ports. The start state can show a restart in the
// first clk_tx cycles, before the reset has acted, so counting begins at
// the release of the resets.
module restart_probe;
  int restarts = 0;

  always @(posedge lttpr_tb.clk_tx) begin
    if (lttpr_tb.released_once && lttpr_tb.dut.u_tx_start.restart === 1'b1) restarts++;
  end

  final $display("FIGURE restarts %0d", restarts);
endmodule
