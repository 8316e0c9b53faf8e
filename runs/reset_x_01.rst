.. ----------------------------------------------------------------------------
.. reset_x_01.rst : four-state reset simulation of the RTL top
.. ----------------------------------------------------------------------------

Reset X 01
==========

1 Run
-----

``make reset-x-check reset-x-ungated`` ran on a clean export of commit
c28b207. The bench reads the RTL files of ``design.json``, the SRAM model
``tb/models/fakeram_32x46.sv`` and the cell models of ``tests/unit/models``,
and starts every register at X.

rst_n is low from time 0 and is released at 200.123 ns. After 2 us of
running it falls again for 100 ns and the block then runs 2 us more. The
other resets stay high, every clock runs at its period, the AXI inputs are
idle, test_mode and scan_en are low, and each lane receives frames of a BS,
an SR and D10.2 fill, so that the lanes lock and the TX ports carry data
when the second reset falls. From one core period after time 0 to the end,
the check looks at s_axi_awready, s_axi_wready, s_axi_bvalid,
s_axi_arready, s_axi_rvalid, irq, aux_tx_en, aux_tx, cfg_phase and
tx0_data to tx3_data on every change, as DR-02 in
``doc/design_review.rst`` asks: none may be X or Z, and each must be low
from one core period after rst_n falls until release.

2 Results
---------

::

  reset X check: PASS, 13 outputs known from 0.941 ns, low in both resets from one core period on, known for 2000 ns after each release
  reset X check: 7 outputs active when the second reset fell, cfg_phase rose 2120 times, TX words changed 124 times

The two ungated copies, made in the build folder with the reset gate of the
AXI handshake outputs or of the TX ports tied open, both failed:

::

  reset X check: s_axi_awready = 0000X unknown at 0.941 ns
  reset X check: FAIL, 51 faults
  reset X check: tx0_data = xxxxx unknown at 0.941 ns
  reset X check: tx0_data = aaaaa active in reset at 2201.064 ns
  reset X check: FAIL, 8 faults

``reset-x-check`` took 0.6 s and ``reset-x-ungated`` 1.5 s for both copies.

3 Limits
--------

Only rst_n is exercised: cfg_rst_n, rx0_rst_n to rx3_rst_n and tx_rst_n
alone are not. No AXI or AUX traffic is driven, so the AXI and AUX outputs
are seen only in their idle states. s_axi_rdata, the response codes and
scan_out are not checked. The result did not change when rst_n was first
set low without a falling edge. The netlists are not simulated in this way.
