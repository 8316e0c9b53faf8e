.. ----------------------------------------------------------------------------
.. signoff_02.rst : the clean make signoff of both levels
.. ----------------------------------------------------------------------------

Clean Sign-off Runs 01 and 02
=============================

1 Runs
------

Each run cloned the repository at one commit into a new folder, linked
build/ to an empty folder, and ran ``make NUM_CORES=8 signoff`` once, whole,
in the background. The make target rebuilds the lane and the top from
synthesis to GDS, the top's ECO included, runs ``signoff`` on the lane and
then on the top, and then every check of the project's own.

=============  =======  ========================  =========  ====================================
Run            Commit   Started (UTC)             Wall time  Result
=============  =======  ========================  =========  ====================================
signoff_01     a86f513  2026-12-20 19:34:40       63 min     both SIGNOFF PASS, read-back failed
signoff_02     79fe4a1  2026-12-20 20:41:39       60 min     both SIGNOFF PASS, every part passed
=============  =======  ========================  =========  ====================================

Run signoff_01 gave ``SIGNOFF_RECORD=--record``, since the new floorplan and
the power window had moved the recorded figures, so its ``record`` check
wrote runs/signoff.csv instead of comparing, and its clone's tree became
dirty with that file. Its read-back of the hand-off views failed on one
figure::

    readback: SS func setup lane port clk_core: -26.7 ps, over 10 ps and the 14.3 ps shift of the budget reference

The path runs from lane 3's ``scan_out[2]`` to the top's ``scan_out[26]``.
The lane's views gave 229.2 ps of slack and flat timing 255.9 ps. A lane's
clock-to-output arc holds its clock insertion, which the 5% late derate
raises as data, where flat timing takes the lane's tree as clock with its
early derate, so the views can only be the more pessimistic, by up to 10%
of the lane's insertion limit. Commit 79fe4a1 explains such a difference
within that bound, and commit 9d35b59 holds the figures that signoff_01
recorded. Run signoff_02 compared its figures with them (``record``
passed at both levels) and gave the same figures as signoff_01 in every
check.

2 Sign-off
----------

Both levels ended as below::

    SIGNOFF PASS lttpr_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS lttpr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check has nothing to compare in a clone outside the project's
own folder; ``signoff lock`` in the project folder gave LOCK PASS. The main
figures are listed below.

==========================  ===================  ===================
Figure                      lttpr_lane           lttpr
==========================  ===================  ===================
Setup, worst (SS)           +76.5 ps (func)      +27.0 ps (shift)
Setup, func SS              +76.5 ps             +42.7 ps
Hold, worst (FF)            +13.6 ps             +10.9 ps
Static IR drop, VDD / VSS   0.211% / 0.191%      1.227% / 1.368%
Lines / branches covered    99.2% / 98.7%        98.2% / 96.9%
Mutants, all / control      100% / 95%           90% / 90%
Power at TT, window         3.07 mW              33.1 mW (estimate)
Cells, synthesized/placed   8,633 / 11,725       7,425 / 12,746
Die area                    3,312.0 um2          21,444.7 um2
==========================  ===================  ===================

3 Own checks
------------

Every own check passed. Their results are listed below.

=======================  ===================================================================
Check                    Result
=======================  ===================================================================
scan-shift-routed        lane 8 chains, 4,256 bits; top 39 chains, 21,957 bits; none wrong
reset-x-check            13 outputs known from 0.941 ns, low in both resets
lane-clock-balance       skew 26.3 ps SS, 16.8 ps FF; insertion at most 306.4 ps
top-clock-plan           no miss in the final or the ECO's level report
flat-timing              worst hold +10.9 ps (FF, scan segment), no class negative
clock-targets            every target met at SS and FF
targets                  0 targets missed or not measured
handoff-readback         153 figures, every one agreeing or explained
handoff                  28 files with their manifest
=======================  ===================================================================

The flat hold table of the run, worst hold slack in ps by corner, mode and
path class, is given below. In shift hold at D is left out on every scan
flop whose SE is held at 1 (16,306 of 16,306), so the crossings there have
no path within the sweep's 200 ps.

======  =====  ===============  ========  ============  ==============  =====
Corner  Mode   domain_crossing  sram_pin  scan_segment  partition_port  all
======  =====  ===============  ========  ============  ==============  =====
SS      func   72.1             97.8      37.1          62.2            37.1
SS      shift  over 200         97.8      37.1          101.0           37.1
TT      func   37.5             50.4      23.2          34.0            23.2
TT      shift  over 200         50.4      23.2          70.0            23.2
FF      func   15.7             22.0      10.9          18.9            10.9
FF      shift  over 200         22.0      10.9          27.9            10.9
======  =====  ===============  ========  ============  ==============  =====

The clock plan of the routed top, from the final and the ECO's level
reports, is given below.

===================================  =======================  =======================
Rule                                 SS                       FF
===================================  =======================  =======================
clk_test at the partition pins       15.7 ps                  17.4 ps
SRAM clock leads                     51.3 to 59.4 ps          30.4 to 34.3 ps
clk_cfg band from clk_core band      18.6 ps                  4.8 ps
clk_cfg band from clk_core in shift  -16.8 ps                 14.6 ps
===================================  =======================  =======================

The global route ended with no track over the router's reserve, and the
gate allows none::

    top_grt_gate: overflow 0 tracks, setup 28.7 ps, hold 8.2 ps

4 Release runs
--------------

``signoff run signoff/lttpr_lane.toml --release`` and then the same for
``signoff/lttpr.toml`` ran in the clone of run signoff_02, each with an
output folder of its own, from 21:41:51 to 21:55:51 and to 22:12:00 UTC::

    SIGNOFF PASS lttpr_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS lttpr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both reports mark the release bars as met, and their figures equal those
of signoff_02. Commit 79fe4a1 is release 1.0.

5 Not checked
-------------

The bench case ``test=reset_top +reset_case=running_tx`` (design review
DR-19) is not among the twelve runs that ``signoff`` makes, and fails on
the RTL; it stays in signoff/pending. The lane's mutants of the control
draw left one survivor (19 of 20). The top's timing views were written and
handed off, but the read-back compares the functional mode only. The
sign-off DRC deck ran on 47 of the top's 234 windows, which ``signoff``
draws; other seeds were not run.
