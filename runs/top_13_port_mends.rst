.. ---------------------------------------------------------------------
.. top_13_port_mends.rst: top run 20, the top with the port mends
.. ---------------------------------------------------------------------

======================================
Top run 20: the top with the port mends
======================================

1 Cause
=======

Three mends at the top's ports change stepping A's RTL (commit 0b4ced1):
the local-memory R pin register drops beats until the counter clear ends,
the command port counts queued commands by key slot for a pending key
load, and the register port decodes its start from flops. Top run 17 and
stepping B's ECO routes on it were made from the RTL before them, so the
top is built again from an empty build folder with ``make pse_top-eco`` at
12 threads, on lane run 18's views (``lane_18_rebuild.rst``).

2 Synthesis to the clock tree
=============================

The run started at synthesis. The flow's figures up to the clock tree are
listed below beside top run 17's.

==========================================  ====================  ====================
Figure (flow)                               Top run 17            Top run 20
==========================================  ====================  ====================
synthesized cells (flow's count)            52,833                52,826
setup after detailed placement, SS          --                    -168.2 ps, -119.5 ns
registers' mean after the tree, SS          818.0 ps              827.2 ps
setup after the tree, before its repair     --                    -286.7 ps
setup after the tree's setup repair         --                    -41.7 ps, -8.9 ns
hold endpoints before the tree's hold       --                    9,302
repair
setup at the end of the tree stage          -115.4 ps, -18.4 ns   -116.6 ps, -12.5 ns
hold at the end of the tree stage, SS       -80.2 ps              -124.5 ps
==========================================  ====================  ====================

The setup repair after the tree ended at -41.7 ps on
``u_rx_path.u_cg_host_r.u_icg_copy14/ENA`` (236 buffers, 2,599 cells
resized, 20 cloned). The hold repair that followed in the same call (41
minutes for both) inserted one hold buffer and stopped with "Unable to repair all
hold checks within margin", and the stage ended at -116.6 ps of setup and
-124.5 ps of hold. The loss comes from the detailed placement after that
call, which legalized the setup repair's 236 buffers and 555 upsized cells
(26,836 um of displacement in all, at most 19.2 um for one cell, wirelength
up 3%), not from the single hold buffer. The hold repair itself resized
101 cells and took the worst hold from -227.5 to -125.6 ps before it gave up.

The tree differs from top run 17's, so this run does not repeat it.

3 Route, ECO and sign-off
=========================

The run went on from its saved tree-stage database, whose recorded inputs
(RTL, settings, constraints and hooks) were checked unchanged by hash, with
``make -o build/pse_top/cts.odb -o build/pse_top/.cts.sha pse_top-eco`` at 12
threads. Global route (61 minutes) ended with no overflow and its setup
repair at -93.8 ps (TNS -24.8 ns, 2,385 endpoints). Detailed routing took 58
minutes to 0 violations. The final stage read -137.1 ps of setup
(TNS -55.95 ns) and the footprint-only ECO, on its own extraction, took
setup from -58.9 to -53.4 ps with 24 cells swapped to SLVT, and left hold at
-101.7 ps.

Sign-off read the ECO stage with every check but drc, mutants, coverage
and gatesim (``signoff run signoff/pse_top.toml --only ... -j 8``, output in
``top_20_signoff.txt``). Its figures are listed below beside top run 17's.

==========================================  ====================  ====================
Figure (sign-off)                           Top run 17, ECO       Top run 20, ECO
==========================================  ====================  ====================
setup, func, SS                             -86.0 ps (238)        -53.4 ps (105)
setup TNS, func, SS                         -5.19 ns              -1.64 ns
setup, shift, SS                            -23.7 ps (4)          -134.0 ps (334)
hold, func, FF                              -81.5 ps (752)        -101.6 ps (557)
hold, func, SS                              -54.4 ps              -78.0 ps (66)
slew pins over the limit at SS              110                   192
clock-pin slew at TT                        336.0 ps (303 pins)   239.5 ps (202 pins)
port-register skew at SS                    65.6 ps (13)          82.4 ps (16)
power, bench workload                       155.75 mW             156.4 mW
compare-to-enable slack (own script)        +121.2 ps             +254.8 ps
==========================================  ====================  ====================

Lock, design, bench, size, equivalence, RTL comparison, structure,
crossings, placement, macros, grid, routing, power, IR, LVS, corners,
parasitics, SDC, constrained, exceptions, levels and goals pass (22). The
record check failed because ``runs/signoff.csv`` held top run 17's figures
and now holds this run's. Slack, clocks and electrical stay open. The worst
hold path is the host read data input ``host_rdata[145]`` into
``u_rx_path.store_data[145]``, the worst shift setup ``rst_n`` into
``u_tx_path.tx_state`` through the test-mode reset bypass, and the worst
func setup runs from ``u_rx_path.host_r_id`` into a column stage. These
paths were not traced further. The drc deck, mutants on the layout,
coverage and gatesim were not run. Stepping B's ECO on this database was
not run.
