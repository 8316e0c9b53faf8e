.. ---------------------------------------------------------------------------
.. handoff_section.rst : hand-off folder, draft section for integration
.. ---------------------------------------------------------------------------

Hand-off Folder
===============

The routed lane ``lttpr_lane`` and the routed top ``lttpr`` are handed to
chip integration as one folder, ``build/handoff``, written by ``make
handoff``. It is written after the sign-off runs of both levels, flat
timing and the read-back below, since its netlists, parasitics and reports
come from them. Each level has a folder of its own name, and every file in
it is named after the level. ``RUN_NAME`` names the run and defaults to
the short commit.

The files are listed below, with ``<level>`` for the level's name and
``<corner>`` for SS, TT and FF.

=================================  ===========================================  ====================================================
File                               Contents                                     Made by
=================================  ===========================================  ====================================================
``<level>/<level>.gds``            layout, the top's with the lanes merged in   the flow's GDS step on the routed level
``<level>/<level>.odb``            routed database, the top's after its ECO     the router's final step
``<level>/<level>.lef``            abstract with pins and obstructions          ``flow/write_views.tcl`` on the routed database
``<level>/<level>_<corner>.lib``   timing model in ``func``, without derate     ``flow/write_views.tcl``, one corner a session
``<level>/<level>.v``              final netlist                                sign-off, from the routed DEF
``<level>/<level>_<corner>.spef``  extracted parasitics of the corner           sign-off's extraction
``<level>/<level>.func.sdc``       constraints of functional mode               copied from ``constraints/``
``<level>/<level>.shift.sdc``      constraints of scan shift                    copied from ``constraints/``
``reports/hold_share.rst``         hold-buffer area in standard-cell area       ``flow/handoff.py``, final summaries and flat timing
``reports/hold_table.rst``         worst hold slack by corner, mode and class   ``flow/handoff.py``, flat timing tables
``reports/signoff_excerpts.rst``   verdict, figures and checks of each level    ``flow/handoff.py``, each sign-off ``report.json``
``reports/readback.rst``           top on the lane's views against flat timing  ``make handoff-readback`` (``flow/readback.py``)
``manifest.tsv``                   size, SHA-256, run and commit of each file   ``flow/handoff.py``
=================================  ===========================================  ====================================================

The commit in the reports and the manifest is ``git rev-parse HEAD`` of the
working tree, with ``-dirty`` appended if a tracked file differs from it.
The hand-off fails if a sign-off run did not read the DEF and GDS that are
handed off, if the hold-buffer shares of the final summaries and of flat
timing differ by more than 0.1 points, or if any report input is missing.

Read-back
---------

Integration times the top with the lane as its Liberty view. ``make
handoff-readback`` does the same at each corner in both modes, on sign-off's
top netlist and parasitics, and times the top and the four lanes flat as
well. It compares worst setup and hold slack by capture clock and path
class, over every path that both views hold and over the paths into or
out of a lane. The two views must agree within 10 ps. The lane's Liberty
views are characterized on the flow's parasitics, whose net capacitance in
the lane is 8.09 pF against sign-off's 7.16 pF (13% more), so a lane's
share of a boundary path is a few ps slower in the views. The margin
covers that and the interpolation in the views' tables.

Two differences are known and are explained in the table rather than
judged against the margin. Port budgets set with ``at_mean_arrival`` count
from the clock's mean register arrival, which takes in the lanes' registers
only in the flat view. A difference up to the shift of that mean is
accepted on port paths. A ``set_max_delay -ignore_clock_latency`` path
into or out of a lane leaves out the lane's clock insertion when timed
flat, while the lane's views hold it inside their arcs. A difference up to
the lane's 350 ps insertion limit is accepted on such paths. The lane's
views carry no derate, so the top's 5% derate applies to their arcs.

The lane's views are written in ``func`` alone. In ``shift`` the lane's
scan muxes take the scan path and its resets come straight from the ports,
which the views do not model, so the read-back does not agree there. In
run ``dev-readback`` (commit f477796) every ``func`` figure at SS, TT and
FF agreed within 9.5 ps or was explained, and 16 ``shift`` figures missed,
by up to 109 ps on scan port paths and up to 1.6 ns on ``set_max_delay``
paths from ``rst_n``. Flat timing in that run also found
``rst_n`` to ``tx0_data`` in ``shift`` over its 941 ps bound by 927 ps at
SS, and ``scan_in`` to the lanes' clk_rx scan flops in ``func`` over their
941 ps bound by up to 169 ps at SS, which the hierarchical view does not
show.
