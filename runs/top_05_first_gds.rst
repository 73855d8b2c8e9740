.. ---------------------------------------------------------------------
.. top_05_first_gds.rst: pse_top from the new RTL to its first GDS
.. ---------------------------------------------------------------------

=====================================
Top run 10: first detailed route, GDS
=====================================

1 Run
=====

Top run 10 is the first to carry the RTL changes that run 9 called for:
the key port registers its clear, and the skid buffers' main registers
load through their data path with no clock gate. It also frees the HB
delay cells for hold repair after the tree (``CTS_HOLD_CELLS``). The top
was built with ``make pse_top-scan`` and ``make pse_top-grt`` on twelve
threads, with the lane views of lane run 9's placement up to the scan
stage and those of its final database from the clock tree on.

The first global route did not converge (section 4). The fix added a
global-route hook to the top's configuration, which changes every stage
record of the top, so the stages from global route on were run by the
stage commands of ``flow/flow.mk`` directly, from the saved clock-tree
database, and not by make. The final report then stopped at the notch's
reserved obstructions, and the GDS merge at the lane's missing layout
(section 6). Both were fixed in the top's configuration and rerun from the
final stage. No timing ECO ran on the top in this pass.

2 Clock tree and repair
=======================

The tree fed each lane through a chain of its own and balanced the chains
against the lane's Liberty insertion, as in run 9. Repair after the tree
inserted 4,202 hold buffers for 9,294 endpoints, where run 9 needed 13,886,
because the delay cells mend an SRAM input's 50 ps hold requirement with
one cell.

==================================  =============  =============
Item (SS, flow's estimate)          Run 9          Run 10
==================================  =============  =============
lane clock pins                     420 to 444 ps  431 to 448 ps
lane insertion (Liberty)            346 ps         357 ps
mean register arrival               778 ps         797 ps
worst setup before repair           -360.6 ps      -299.4 ps
after repair: WNS                   -195.6 ps      -100.3 ps
after repair: TNS                   -59.5 ns       -67.9 ns
after repair: worst hold            -81.9 ps       +2.7 ps
hold buffers                        13,886         4,202
cells after the tree                74,511         75,087
==================================  =============  =============

The worst path before repair still ends at a key slot's gate enable
(``u_key_port.g_slot[1].u_cg_slot.u_icg``), now from the order table's
state through ``slot_busy`` and the pending load's effect, and no longer
from the reset.

3 Gate copies, tried and dropped
================================

A trial on the stitched database split every clock gate with more than
24 sinks into copies placed at their sinks' centres (166 gates, 426
copies), so that each gated branch would stay shallow. The tree builder
put all 700 gates on its macro tree and balanced the registers against it,
which took the mean register arrival to 1,635 ps. The copies were dropped.
That trial used the lane's placement views, whose insertion (1,145 ps, no
tree) also spoiled its lane balancing.

4 Global route
==============

The first global route ran its 30 extra iterations several times over and
disabled the double-spacing rule on one gated clock net after another
(GRT-0273). After 25 iterations its overflow sat in nine gcells west of
counter bank 0, around (55, 254) um, where the root nets of the 32 order
table entries' gated branches crossed on the horizontal clock layer (207
demand against 21). ``flow/pse_top/route_global_pre.tcl`` now takes the rule
off the root nets of gated branches (575 nets) and keeps it on the clock
ports' own trees (12 nets). The second global route converged after 19
extra iterations.

======  ===========  ===========  ===========
Layer   Resource     Demand       Usage
======  ===========  ===========  ===========
M2      2,350,666    478,149      20.3%
M3      3,010,924    604,906      20.1%
M4      2,309,188    403,350      17.5%
M5      2,293,744    231,298      10.1%
M6      1,536,574    242,647      15.8%
M7      1,542,571    35,986       2.3%
======  ===========  ===========  ===========

Overflow was 0 on every layer, and the wire length 1.305 m (run 9: 1.240).
Setup at global route read -553.0 ps with a TNS of -336.6 ns (run 9:
-980.8 ps and -688.4 ns), with no repair at that stage.

5 Diagnosis of setup at global route
====================================

The worst path runs from ``u_rx_path.u_lmem_column.out_valid`` to the load
select of bit 9 of that skid buffer's main register. A repeater in the
west column drives 64.7 fF to an AOI21 placed in the 12 um channel between
``u_lane0`` and ``u_lane1``, with 423 ps of wire delay and a slew of
1,267 ps. The lanes block M2 to M6 and the top routes no horizontal layer
above them, so a net between the west column and a channel cell detours
round the lane row. During the first global route 10,000 gcells over
``u_lane0`` overflowed for the same reason before the router found those
detours.

The global placer had put logic into the channels between lanes.
``flow/pse_top/macros.tcl`` now adds a soft placement blockage over each
channel. A trial with it (floorplan to global route in a build folder of its
own, on three threads) gave the figures below. Run 10 itself was placed
without it.

===============================  ===========  ===========
Global route                     Run 10       Trial
===============================  ===========  ===========
WNS at SS                        -553.0 ps    -271.4 ps
TNS at SS                        -336.6 ns    -327.0 ns
total demand (gcell tracks)      1,996,336    1,930,171
overflow                         0            0
===============================  ===========  ===========

The trial's worst path runs from the transmit state to the order table's
read pointer. TNS stays high in both, because global route repairs nothing
(``SKIP_INCREMENTAL_REPAIR``), a setting made when run 9 missed the clock
by a nanosecond and that the next pass can drop.

6 Detailed route and final stage
================================

Detailed routing ran on twelve threads in 52 minutes, with a peak of
34.3 GB.

=========  ========
Pass       Markers
=========  ========
0          30,230
1          4,663
2          3,736
3          130
4          5
5 to 63    4
=========  ========

The four markers that remain are M4 spacing faults at the seam between the
two rows of counter banks, one at each upper bank's ``rdata[0]`` pin, which
lies on the bank's south edge against the lower bank's obstruction. The
rows abut, so no route can mend them. For the next pass ``macros.tcl``
leaves 1.08 um between the rows. It was not used for run 10.

The final report stopped with ODB-1111 when it deleted the obstructions
that the polygonal floorplan reserves for the notch. ``final_rc.tcl`` now
keeps those. The GDS merge then stopped because the top named no layout
for ``pse_lane``; the configuration now gives the lane's GDS as
``ADDITIONAL_GDS``. The flow's own drop analysis of the final database
read 3.40% (21.4 mV), with the flow's own feed points, not the bumps.

7 Sign-off
==========

``signoff run signoff/pse_top.toml -D stage=final --record`` read the final
stage with the views that ``flow/common/views.tcl`` wrote from it, one
corner a session, and with the lane's views and GDS of lane run 9's third
ECO. It gave ``SIGNOFF FAIL pse_top`` with 17 checks passed, 11 failed and
``mutants`` open, in 1 h 53 min on four threads (``top_05_signoff.txt``).
Every failure has a row in ``signoff/pending``.

===========  ========  ==================================================
Check        Verdict   Figure
===========  ========  ==================================================
slack        FAIL      setup func SS -494.5 ps (4,047 endpoints, TNS
                       -334 ns); hold SS -66.3 ps, FF -79.3 ps (1,624
                       endpoints); setup shift SS -1,616 ps
electrical   FAIL      1,078 pins over the 320 ps slew limit at SS
clocks       FAIL      clock-pin slew at TT 412 ps (588 pins over 60 ps);
                       port skew 124 ps at SS (limit 47 ps)
size         FAIL      48,756 cells (at most 48,000)
structure    FAIL      120 constant outputs, 2 unread inputs with no entry
crossings    FAIL      452 clk to reg_clk crossings with no entry
rtl          FAIL      8,127 of 12,999 registers' next states differ
lvs          FAIL      one short of four nets
macros       FAIL      the lane abstract differs from the routed lane's
ir           PASS      1.44% (10.1 mV) on VDD, 1.13% on VSS, limit 2.0%
power        PASS      reported
equiv        PASS      --
bench        PASS      ``swap_mbps`` 4,492
coverage     PASS      --
gatesim      PASS      24 items, the bench on the routed netlist
drc          PASS      385 of 1,924 windows, 281,177 markers of stock rules
routing      FAIL      the four M4 markers at the bank seams
levels       FAIL      the lane's sign-off run read was the third ECO's
mutants      OPEN      23 of 30 (pending)
===========  ========  ==================================================

The slew failures and most of the setup misses sit on the detoured nets of
section 5. The clock-pin slew of 412 ps is on the order table's gated
branches west of the counter banks (``u_order_table.cs_back_value[5]``),
the area of the first global route's overflow. The ``rtl`` comparison runs
with scan disabled and compares each register's next state with the RTL's;
its failure is not diagnosed yet. The bench passes on the RTL, and the
equivalence check between the synthesized and the routed netlists passes.

8 Own checks
============

``scripts/level_checks.sh pse_top final`` passed on the final netlist, with
the lane's final netlist inside: the 46 top chains and the lanes' chains
traced from ``scan_in`` to ``scan_out``, the shift test through every
chain, the key test, the clock report and the SLVT share (5.37% of 75,087
cells). The clock report read the registers at 671.0 to 870.3 ps at SS
(mean 725.5 ps, skew 199.4 ps, the order table's gated branches latest)
and 398.9 to 561.4 ps at FF (skew 162.5 ps), and the ``reg_clk`` flops
with a skew of 16.2 ps.

``make own-flat-timing`` read both levels' sign-off netlists and SPEF, the
lanes by ``read_spef -path``. Each of its four sessions failed, because
2,485 drivers had no parasitics, which is not diagnosed yet. With those
drivers unannotated it read the figures below.

=======  ======  ============  ===========
Mode     Corner  Setup WNS     Hold WNS
=======  ======  ============  ===========
func     SS      -494.5 ps     -85.4 ps
func     FF      -123.3 ps     -94.1 ps
shift    SS      -1,615.8 ps   -85.4 ps
shift    FF      -689.1 ps     -94.1 ps
=======  ======  ============  ===========

The flat clock report (``scripts/clock_report.sh --flat`` on the same
netlists and SPEF, with the lane of the fourth ECO, one clock gate's flavour
apart from the merged one) timed 32,004 registers in each mode.

==========  ==================  =============  ==================
Corner      Insertion (ps)      Level skew     Lane mean to top's
==========  ==================  =============  ==================
SS          630.7 to 870.3      239.6 ps       -51.0 ps
FF          373.3 to 561.4      188.1 ps       -31.2 ps
==========  ==================  =============  ==================

The latest register is again ``u_order_table.cs_back_value[5]``, whose
clock-pin slew (438 ps at SS) is the worst of the 50,420 clock network pins.
