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
