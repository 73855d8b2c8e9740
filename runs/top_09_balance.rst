.. ---------------------------------------------------------------------
.. top_09_balance.rst: top run 16, tree on SLVT and leaves on routes
.. ---------------------------------------------------------------------

=======================================================
Top run 16: SLVT tree, reset bound and route balance
=======================================================

1 Changes
=========

Top run 16 starts from synthesis with the RTL of commit 10e9312, the first
layout of the tx path's request flops and W data select
(``doc/handover.rst`` section 3.8), and reads lane run 17's views, written
again from lane run 17's ECO database, one corner a session. Its other
changes, each with the reading that called for it, are listed below.

=================================  ==============================================
Change                             Reason
=================================  ==============================================
clock tree and clock-port buffers  top run 15 put the top's registers at 942.3 ps
on SLVT (``BUFx12_ASAP7_75t_SL``)  mean at SS on LVT buffers
reset input delay without the      the reference pin put the registers' mean
reference pin                      arrival (872.7 ps) into the 941 ps bound of
                                   ``rst_n``, which left 58.5 ps for the 400 um
                                   to lane 3's reset copy (top run 15's global
                                   route)
SRAM leaf reach 150 um             with the SLVT tree no free leaf stood within
                                   80 um of counter bank 3 (first attempt,
                                   stopped by ``FLW-0862`` in the tree stage)
clock leaves balanced on the       the registers' arrivals move by -149 to
global route's parasitics          +152 ps from the tree stage to global route
(``route_global_clock.tcl``)       (top run 15)
=================================  ==============================================

The reset change and the reach act only once the tree is built, so the
saved synthesis, floorplan, placement and scan databases were kept and
their input records refreshed; the tree stage and all later ones ran on
the changed files.

2 Balance on global-route wires
===============================

After global route, each leaf net whose registers arrive more than 15 ps
after their mean takes its clock from another free-tree net within 60 um
whose arrival, with 0.5 ps/um for the new wire, brings it nearest the
mean. A leaf more than 15 ps early gets up to four delay buffers, and an
early lane clock pin gets them in front of the pin. Every reading of a
round is taken before its first change, the changed nets are routed again
incrementally and the parasitics estimated again, three rounds in all.

The step was tried on a copy of top run 15's global-route database (one
corner, SS, the new reset bound), first moving every late leaf and then
only leaves on the free tree.

======================================  =================  ===================  ===================
Trial on top run 15 (SS, flow)          Before             Leaves and gates     Leaves only
======================================  =================  ===================  ===================
registers, 1st to 99th percentile       753.4-1013.3 ps    849.7-934.4 ps       853.6-955.5 ps
setup WNS                               -264.0 ps          -196.8 ps            -202.5 ps
setup TNS                               -255.5 ns          -230.5 ns            -151.7 ns
======================================  =================  ===================  ===================

Moving a clock gate with its branch clocks the gate early for its enable,
so late branches behind gates stay where they are. An early leaf that
also clocks an SRAM is left alone, since a delay buffer in front of it
drove the SRAM's clock pin 178 ps away in the first trial. Stepping the
delay cells down again after the balance gained 22.5 ps in the trial but
stopped the flow's repair in the first attempt of top run 16 (``EST-0104``:
the narrower cells' pins moved without an incremental route), and was
taken out.

3 After the tree
================

The tree stage read the following (flow, placement parasitics, SS for
setup).

=================================  ==============  ==============
Figure (flow)                      Top run 15      Top run 16
=================================  ==============  ==============
setup WNS at placement (ideal)     -7.3 ps         +10.4 ps
lanes' clock pins, SS              520.4-536.3 ps  461.8-476.1 ps
lane insertion (view)              446.1 ps        409.3 ps
setup WNS after the tree           -343.8 ps       -263.4 ps
hold WNS after the tree            -176.3 ps       -243.7 ps
setup WNS after the tree's repair  -180.6 ps       -47.5 ps
setup TNS after the tree's repair  -152.3 ns       -3.75 ns
hold WNS after the tree's repair   -140.7 ps       -142.5 ps
=================================  ==============  ==============

Hold after the tree's repair misses at FF on the local-memory port
registers in the south-west corner (``u_tx_path.u_lmem_w.out_data``,
-131.8 ps, 386 endpoints; ``u_rx_path.u_lmem_column.out_data``,
``u_lmem_ar``, ``lmem_r_*``) and on the leaf store's write data (-129.0
ps, 207 endpoints). The worst launches from a gate copy of the gate tree
at 546.5 ps and captures on a register-tree leaf at 762.0 ps, whose last
two segments take 129.0 and 81.8 ps of wire to the corner.

4 Global route
==============

Global route reached zero overflow (16.2% of the resources used, 1.373 m
of wire). The balance then ran three rounds on the global route's
parasitics, and setup repair followed.

======================================  ===================  ===================
Balance, top run 16 (flow, SS)          Before               After round 3
======================================  ===================  ===================
registers, mean                         825.1 ps             848.2 ps
registers, 1st to 99th percentile       718.1-961.1 ps       811.2-937.8 ps
lane clock pins from the mean           +0.3 to -66.7 ps     -1.6 to -20.2 ps
leaves moved to an earlier source       --                   125, 39, 43
delay buffers                           --                   903, 362, 274
late leaves behind gates, kept          --                   376, 204, 138
======================================  ===================  ===================

The late tail that remains sits behind clock gates. Setup repair on the
global route's parasitics took 75 minutes, against 17 in top run 15, and
ended as listed below.

==============================  ===============  ===============
Figure (flow, SS setup)         Top run 15       Top run 16
==============================  ===============  ===============
WNS at global route             -176.8 ps        -72.0 ps
TNS at global route             -47.0 ns         -16.8 ns
failing endpoints               4,200            1,731
worst endpoint                  ``u_tx_path.u_   ``u_cpl_port.u_cg_out
                                host_w.skid_     .u_icg_copy3/ENA``
                                data[138]``
==============================  ===============  ===============

Detailed routing was started on this database with timing not yet met,
so that the extraction shows how far the balance holds on routed clock
wires, and so that the routed database's ECO, which has not run on the top
before, can mend hold and the remaining setup on extracted wires.

5 Route and final stage
=======================

Detailed routing took 46 minutes on 12 threads and ended with 0
violations; the final stage's extraction and report took 10 minutes. The
flow's final report (OpenRCX extraction, SS) reads setup -205.2 ps with a
TNS of -85.7 ns and hold -91.4 ps, so the global route's reading in the
flow (-72.0 ps) was far too kind. A reading of the global-route database
in a session of its own, with the constraints read afresh as sign-off reads
them, gave -194.4 ps and -60.3 ns, close to the extraction; the flow's stage
reads the constraints that the tree stage wrote, whose port budgets refer
to the register that stood at the mean then.

The worst path runs from ``u_rx_path.host_r_half`` to the rx hub stages
(``u_rx_path.g_stage[*].u_stage.out_data``, 386 endpoints below zero at
global route, -194.4 ps). The half select of the host read beat is one
flop that drives the 256-bit load selects of every lane's stage: its
buffer tree spreads over 88 and 41 loads, and the wire to the last AND
gate alone takes about 210 ps. The launch clock lands at 823.9 ps and the
capture at 700.4 ps, so 123.5 ps of the miss is skew. The fix at its cause
is a copy of the select flop for each lane's stage (an RTL change that
must be proved cycle-exact, as the launcher's select flops were), which
no run has yet.

================================  ===============  ===============
Figure (flow, final report)       Top run 13       Top run 16
================================  ===============  ===============
setup WNS at SS                   -259.2 ps (s/o)  -205.2 ps
setup TNS at SS                   -322.7 ns (s/o)  -85.7 ns
hold WNS                          -122.9 ps (s/o)  -91.4 ps
router violations                 0                0
================================  ===============  ===============

Top run 13's figures are sign-off's; sign-off's reading of top run 16 is in
section 6.

6 Sign-off of the final stage
=============================

``signoff run signoff/pse_top.toml -D stage=final`` ran with every check
but drc, mutants, coverage and gatesim (``build/signoff/pse_top16_final``).
Its readings are listed below next to top run 13's.

==============================  ======================  ======================
Item (sign-off)                 Top run 13              Top run 16
==============================  ======================  ======================
setup func SS                   -259.2 ps, 4,321 ends   -205.2 ps, 2,210 ends
setup func SS, TNS              -322.7 ns               -87.0 ns
hold func FF                    -122.9 ps, 2,063 ends   -76.9 ps, 983 ends
setup shift SS                  -735.1 ps               -106.4 ps
hold shift FF                   --                      -142.1 ps
slew over the limit at SS       54 pins                 141 pins
crossings                       pass                    fail (reset/rst_n)
structure, equiv, rtl, lvs      pass                    pass
macros, grid, ir, power         pass                    pass
==============================  ======================  ======================

The reset bound from the pin takes the shift-mode reset path from -735.1
to -106.4 ps. The crossings check now fails on the core reset: its first
stage feeds the five second-stage copies that the RTL change of the core
reset added (``doc/handover.rst`` section 3.4), and sign-off wants a
synchronizer's first stage to feed one flop of its own clock alone. No top
with those copies had reached the crossings check before. A third stage
behind the first, with the copies after it, or one whole synchronizer for
each copy would meet the rule; either changes the reset's latency or the
copies' common release and needs its own proof, so neither was made.

The run ended ``SIGNOFF FAIL pse_top`` with 19 checks passed. Routing,
exceptions, constrained and sdc passed; levels passed on lane run 17's
views and GDS, so its pending row was removed. The clock and goal
readings are listed below.

==============================  ======================  ======================
Item (sign-off)                 Top run 13              Top run 16
==============================  ======================  ======================
port-register skew SS, TT, FF   204.7, 185.1, 173.4 ps  101.6, 99.6, 95.8 ps
port registers over 47.06 ps    704 of 1,810 (SS)       102 of 1,811 (SS)
clock-pin slew at TT            305.5 ps, 226 pins      307.2 ps, 347 pins
die_area_um2 (at most 190,340)  190,339                 190,480
power (bench workload)          152.44 mW               156.32 mW
==============================  ======================  ======================

The die goal fails because the floorplan script derives the die height
from the synthesized cell area, and the tx path's new flops took it from
369.630 to 369.900 um. The specification's frozen outline (section 10) is
therefore not held by the flow; the script must take it as given.

The routed database's ECO (hold, slew, port registers, setup swaps) was
started on top run 16's final stage after the sign-off run began. Its new
and resized cells put 55,736 nets into the reroute (every net of a cell
within 2 um of a changed one), and it was stopped in its detailed route
to free the machine, so no figure of it is given. On the top that rule of
the ECO script reroutes about half the design and needs a narrower reach.
