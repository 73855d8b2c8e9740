.. ---------------------------------------------------------------------
.. lane_09_rebuild.rst: pse_lane rebuilt with the cleared page tags
.. ---------------------------------------------------------------------

==========================================
Lane run 9: rebuild with the cleared tags
==========================================

1 Run
=====

Lane run 9 rebuilt the lane from synthesis with the RTL change that the key
test called for: the test entry now clears both page tags held for the
unload (``u_ctrl.ctx_tag_q``). It also ran the shared scan and clock-tree
scripts of the top's run 9, and the flow on eight threads. ``make
pse_lane-final``, then the ECO stage, the views at the ECO stage and
``signoff run signoff/pse_lane.toml --record``.

2 Stages
========

The page-tag clear added about 820 cells, so the lane's outline at the
starting utilization of 46% grew from 103.464 to 104.976 um in width. The
router went from 16,279 markers to 2,806, 2,272, 52, 4, 4 and 0 in 43
minutes on eight threads, with a peak of 17.9 GB.

==========================  ============  ===========
Item                        Global route  Final
==========================  ============  ===========
WNS at SS (ps)              -7.2          -11.4
TNS at SS (ps)              --            -44.9
router markers              --            0
mean register arrival (SS)  409.3         --
==========================  ============  ===========

3 First sign-off and its causes
===============================

The ECO of the first attempt swapped 219 cells to SLVT and found no hold
miss. ``signoff run`` then gave ``SIGNOFF FAIL`` with 26 checks passed and
two failed.

=====================  ============  ==========================================
Check                  Figure        Where
=====================  ============  ==========================================
setup, func, SS        -3.0 ps       ``rx_valid`` to a clock gate's enable
hold, func/shift, SS   -11.0 ps      ``scan_in[8]`` to ``u_ctrl.result_q[34]/SI``
hold, func/shift, TT   -2.5 ps       the same path
clock-pin slew, TT     60.6 ps       ``engine_id_q[1]/CLK`` (limit 60 ps)
=====================  ============  ==========================================

Both timing misses are on input ports. The port budgets refer to the clock
arrival of a register that the SDC picks when it is read. The ECO read the
SDC before the extraction and so picked another register, whose later
arrival hid both misses (the ECO read +1.9 ps of hold on that path, sign-off
-11.0). Read after the extraction, the ECO saw -11.03 ps, as sign-off did.
``flow/common/eco.tcl`` now reads the extraction first. The flow loads no
typical corner, so the clock-pin slew, which sign-off limits at typical,
was not seen: the ECO now swaps a clock buffer that drives a pin above
70 ps at SS (73.7 ps here) to SLVT.

The ECO's hold buffers then stopped the incremental detailed route twice
with DRT-1231 (no access point) on the scan inputs of two neighbouring
flops, ``u_ctrl.ctx_tag_q[1][20]`` and ``u_ctrl.ctx_slot_q[0][0]``, with
about 400 markers left. The first attempt also upsized the clock buffer,
the second swapped it to SLVT and rerouted the nets of every cell within
2 um of a new one. The ECO now keeps eight sites free beside each new cell
and, if the route still stops on such a pin, removes the wires of that
cell's nets and routes once more.

The third attempt swapped the SLVT clock buffer as before and mended the
hold miss with no new cell: the port buffer of ``scan_in[8]`` went from LVT
to RVT on the same footprint, which the ECO read as +1.77 ps (-11.03 before),
and the ECO's hold margin went from 2 ps to 1 ps, since on this path its
reading and sign-off's agreed to 0.01 ps. Nothing was routed again. Its
sign-off run gave ``SIGNOFF FAIL`` on one figure: setup at SS of -3.1 ps
from ``rx_valid`` to the enable of clock gate ``_76811_``, whose path
cells were all SLVT already and whose gate the ECO did not swap. The ECO now
also swaps a clock gate that ends a failing path to its SLVT twin.

4 Sign-off
==========

The fourth ECO swapped 166 cells to SLVT (the gate among them), two cells to
a slower flavour for hold and one clock buffer to SLVT. ``signoff run
signoff/pse_lane.toml --record`` then gave ``SIGNOFF PASS pse_lane`` with 28
checks passed (``lane_09_signoff.txt``). It ran in a copy of the checkout
with the ECO script of this record, from the same final database.

========================  ======================================
Figure                    Value
========================  ======================================
setup, func, SS           +2.06 ps
setup, func, TT / FF      +71.8 ps / +103.8 ps
hold, func, SS / TT / FF  +0.77 ps / +3.57 ps / +3.53 ps
setup, shift, SS          +4,572 ps
clock-pin slew, TT        58.0 ps (limit 60)
clock latency, skew (SS)  366.2 ps, 52.7 ps
IR drop                   0.28% (1.97 mV), limit 1.0%
power, bench workload     23.17 mW, 10.08 mW of it in the SRAMs
DRC, router markers       0, 0 (13,120 markers of stock rules)
cells                     41,639 synthesized, 46,608 placed
cell area                 6,097.4 um2, 51.9% of the core
========================  ======================================

The project's own checks (``scripts/level_checks.sh pse_lane`` on the same
database) passed: 16 chains traced, shift through every chain, the key test
at its default entry point and with the entry in the tag unload
(``SCAN_KEY_DELAY=3960``, which had shown 33 tag bits on lane run 8), and
the key test's bad input failed as it must.

The top's run 10 read the views and GDS of the third ECO, which differ from
these only in that gate's flavour.
