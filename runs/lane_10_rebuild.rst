.. ---------------------------------------------------------------------
.. lane_10_rebuild.rst: pse_lane rebuilt with the fault-injection fixes
.. ---------------------------------------------------------------------

===================================================
Lane run 10: rebuild after the fault-injection runs
===================================================

1 Run
=====

Lane run 10 rebuilt the lane from synthesis with the two RTL fixes that the
fault-injection runs called for (``doc/verification.rst``, section 8): the
tag check compares its two copies again in the decision cycle, and the
lane raises its fault output on every ``FAULT`` status. It also carries the
clock-tree changes of the second pass: a buffer at the clock pin and copies
of every clock gate with more than 24 sinks (39 gates, 221 copies). The
ECO keeps 10 ps of hold, so that the lane's hold survives flat timing. The
run was ``make pse_lane-eco`` on eight threads, then the views at the ECO
stage, while top runs 11 and 12 used the rest of the machine.

A first attempt was stopped in placement when the fault-injection runs
found the two faults, and restarted from synthesis with the fix.

2 Stages
========

=================================  ============  ============
Item                               Lane run 9    Lane run 10
=================================  ============  ============
cells after synthesis              41,639        41,115
flops                              4,653         4,653
hold buffers after the tree        --            2,427
WNS after the tree (flow, SS)      --            +25.1 ps
global-route overflow              0             0
wire length                        --            0.415 m
router markers, first pass         16,279        --
detailed route                     43 min        68 min
WNS at the final stage (SS)        -11.4 ps      -46.5 ps
TNS at the final stage (SS)        -44.9 ps      -173.4 ps
=================================  ============  ============

The detailed route took 68 minutes because it shared the machine with the
top's clock-tree and global-route stages.

3 Clock tree
============

The routed lane's timing view gives a clock-tree path of 323.1 to
435.7 ps at SS (run 9: up to 357.1 ps). The gate copies took the worst gate
lead from 191.9 ps (run 9, own clock report) down, but the tree builder
balanced the free registers against the gated branches with eight delay
buffers at its root, so the insertion did not fall. A trial of the clock
tree with ``-no_insertion_delay`` on the same placement (clock-tree stage
only) gave registers at 297 to 482 ps against 369 to 453 ps in the run, on
placement parasitics, and was not taken.

4 First ECO and sign-off
========================

The ECO swapped 114 cells to SLVT for setup and 56 to a slower flavour for
hold, added 31 hold buffers in three rounds and routed 3,970 nets again; the
router took 35 minutes from 12,055 markers to 0. The flow's final report then
read WNS +3.85 ps and TNS 0. ``signoff run signoff/pse_lane.toml`` gave
``SIGNOFF FAIL pse_lane`` with 26 checks passed:

=============  ==========================================================
Check          Figure
=============  ==========================================================
setup, hold    +3.846 ps, +9.221 ps (pass)
electrical     98 pins over the 320 ps slew limit at SS, the worst
               ``u_ctrl.g_hash_key[3].u_clock_gate.u_icg_copy2/SE`` at 741 ps
clocks         port skew 51.35 ps at SS against 47.06 ps
               (``engine_id_q[0]/CLK`` at 409.4 ps, mean 357.7 ps; 2 of 571)
record         power 24.23 mW and 24,724 timed endpoints against the figures
               recorded for lane run 9
=============  ==========================================================

The slew misses are the clock-gate copies' test enables. The copies are made
at the tree and join the test-enable net, which func holds constant, so no
repair after the scan stage buffered it. The port skew is on the strap and
test-mode input registers, whose leaf is among the latest of the tree.

5 Last ECO and sign-off
=======================

The ECO now frees the test enables for one ``repair_design`` (three buffers
on two nets) and moves a port register more than 41 ps late onto the input
of its leaf buffer. The last found no such register by its own count of the
port registers, which reaches only registers fed from a port through at
most one buffer; sign-off counts 571. With 33 hold buffers, 4,629 nets were
routed again, from 14,023 markers to 0. ``signoff run
signoff/pse_lane.toml --record`` then gave ``SIGNOFF OPEN pse_lane``: 27
checks passed and ``clocks`` open on its pending row.

=========================  ==================  ==================
Sign-off                   First ECO           Last ECO
=========================  ==================  ==================
setup, worst corner        +3.846 ps           +1.256 ps
hold, worst corner         +9.221 ps           +9.134 ps
slew at SS                 98 pins over        0
port skew at SS            51.35 ps            51.77 ps (limit 47.06)
cell area                  6,154.7 um2         6,155.3 um2
power                      24.23 mW            24.23 mW
DRC, LVS                   pass                pass
=========================  ==================  ==================

The lane keeps 9.1 ps of hold for flat timing, against the 4 to 6 ps that
sign-off's notes measured, and gives up setup margin for it (+1.256 ps).
The port skew stays open: ``engine_id_q[0]`` and the test-mode
synchronizer arrive about 52 ps after the port registers' mean of
357.7 ps. The next attempt is a port-register search by timing paths
(``all_fanout`` from the ports) in the ECO, or a balancing step for port
registers after the tree.

6 Own checks
============

``scripts/level_checks.sh pse_lane eco`` on the last ECO's netlist and
extraction: the 16 chains shift, the key test passes at its default entry
and with the entry in the tag unload, and fails on its bad input; SLVT is
1.55% of 46,385 cells. The clock report fails the budget of the
specification's section 9.4:

=============================  ===========  ===========  ===========  ===============
Figure, func (ps)              SS           TT           FF           Budget
=============================  ===========  ===========  ===========  ===============
lane tree, min to max          337.6-409.4  251.2-303.5  202.2-244.8  about 200 at SS
register skew                  71.8         52.4         42.6         60 at SS
port registers to their mean   51.8         36.2         29.0         35 SS, 47
clock gate ahead of its sinks  185.1        134.5        106.0        100 at SS
clock-pin slew, every pin      79.9         69.0         65.4         68 SS, 56 TT
=============================  ===========  ===========  ===========  ===============

The gate furthest ahead is ``u_ghash.u_clock_gate.u_icg`` with 92 sinks,
which the copying step did not split: its sinks hang on a buffer of the
gated net, so the step saw one sink. The worst clock-pin slew is on the
SRAM clock pins and a leaf buffer's input, which sign-off's slew check (on
register clock pins, passed) does not count.
