.. ----------------------------------------------------------------------------
.. route_03.rst : both levels routed from one commit
.. ----------------------------------------------------------------------------

Lane route 03 and top route 06
==============================

1 Run
-----

``make NUM_CORES=6 ROUTE_GATE_OVERFLOW=1000 top-gds top-route-picture`` ran
on a clean export of commit 1d5b977, which built the lane from synthesis
to GDS and then the top with the four routed lanes. The RTL of this commit
is the RTL of the README's figures. The lane was then judged by a full
``signoff run signoff/lttpr_lane.toml --out build/signoff/lttpr_lane.final
-j 8`` with the testbench of commit 0363f8c, whose RTL equals that of
1d5b977. The top was not judged by ``signoff`` in this run: its figures
below are the flow's own, from extracted parasitics at SS and FF.

2 Figures
---------

The table gives the main figures of both levels.

==========================  ====================  ====================
Figure                      Lane (sign-off)       Top (flow)
==========================  ====================  ====================
Setup WNS, func SS          +106.3 ps             +78.0 ps
Setup WNS, shift SS         +509.9 ps             not timed
Worst hold                  +10.2 ps (shift FF)   +10.3 ps (FF)
Clock skew, latency         27.3 ps, 302.0 ps     see top_route_04
Cells (synthesized, final)  8,652, 11,500         7,467, 14,408
Cell area                   2,098.6 um2           1,955.0 um2
Hold buffers                6.5% of cell area     9.2% of cell area
Global-route overflow       0                     831 tracks
Router violations           0                     0
Power, workload             2.96 mW               not computed
Static IR drop              0.235% (limit 0.5%)   not computed
Lines, branches covered     99.2%, 98.9%          not run
Mutants caught              96.7%, 95.0% control  not run
==========================  ====================  ====================

3 Lane sign-off
---------------

The lane's run ended::

  SIGNOFF FAIL lttpr_lane (not signed off): 22 passed; failed: gatesim, power, ir; open: record

Power and IR drop failed only because the pending list still held rows for
them, which the run asked to remove (``nothing fails under the pending row
lttpr_lane:power: remove the row``); both rows are gone. The real miss is
gatesim::

  fail synth/test=workload: fails from seed2: BENCH FAIL at 400000.000 ns: watchdog: run workload still going after 400000 ns
  fail final/test=full: fails from seed1, seed2: BENCH FAIL at 10202.793 ns: symbol 9282 took 124995 ps from the latest RX port to TX, bound 77162 ps

From the second random start every run hangs before the lanes come up, on
the synthesized and on the routed netlist, while the RTL runs and the other
starts pass. The latency of ``test=full`` on the routed netlist exceeds its
bound from two starts. A later probe of the repeated runs found both causes. The
testbench holds ``rst_n`` and ``cfg_rst_n`` low from time 0 without a
falling edge, so the clear of the clk_cfg reset synchronizer never acts in
simulation, its flops keep their random start, and an AXI write issued
while the clk_cfg reset releases and asserts again is lost. On the routed
netlist, lane 1's elastic-buffer writer started in WAIT_LOW and reached RUN
without passing CLEAR, so its write pointer kept its random value and the
lane ran 26 words behind the others. The writer's state machine must start
in FREEZE on a local reset, as the specification says. Both stand in
signoff/pending. The record check is open because runs/signoff.csv does not
exist yet.

4 Not run
---------

The top's sign-off and flat timing were not repeated on this commit; the
figures of ``top_route_04`` stand for them.
