.. ---------------------------------------------------------------------
.. top_10_frozen_outline.rst: top run 16's ECO trial and top run 17
.. ---------------------------------------------------------------------

==============================================
Top run 16's ECO trial and top run 17
==============================================

1 Inputs
========

Top run 17 is the first top with the frozen outline taken as given
(``flow/pse_top/floorplan.tcl``, commit 75f08b3) and with a whole two-flop
synchronizer for each copy of the core reset (``rtl/common/reset_sync.sv``,
proved against the frozen synchronizer by ``scripts/rtl_equiv.sh
reset_sync``, which fails on ``tests/cases/rtl_equiv/reset_sync.sv``). Its
global-route stage also moves each delay chain of the clock balance to the
centre of the registers it drives, and puts a chain behind ``reg_clk``'s
port buffer that brings that clock's registers to ``clk``'s mean (commits
75f08b3, c2d659f and 65294dc). The lane is lane run 17, unchanged, with its
views written one corner a session.

The floorplan stage of top run 17 reported the frozen die, 514.944 x
369.630 um with the notch's corner at (308.988, 240.300), and 54.0% of the
core without the notch (7,647 um2 of cells and 78,713 um2 of macros after
synthesis).

2 ECO trial on top run 16
=========================

The routed database's ECO (``make pse_top-eco`` as of 75f08b3) ran on a
copy of top run 16's final stage, with the reroute reach at the top cut to
the cells that touch a changed one (``ECO_REROUTE_REACH_UM`` 0). Its
figures are listed below.

==========================================  ==============================
Step                                        Result
==========================================  ==============================
hold cells stepped down                     173
cells to SLVT for setup                     6,251
cells to a slower flavour for hold          843
clock buffers to SLVT, upsized for slew     35, 53
repair_design on the test enables' nets     593 buffers, 210 resized
hold buffers (three rounds)                 904, 552, 305
new or resized cells                        2,868
nets routed again                           13,884 (55,736 at a 2 um reach)
detailed route                              70 min at 6 threads, 0 violations
ECO's reading before extraction             setup -42.0 ps, hold -71.3 ps
ECO's reading after extraction              setup -1,253.0 ps, hold -438.1 ps
final report (ORFS extraction)              setup -849.0 ps, TNS -787.3 ns
==========================================  ==============================

The trial was not read by sign-off. Two causes were read from its worst
paths (``diag`` sessions on its database and extraction, not kept):

* ORFS's loader sets no dont-use list, and ``eco.tcl`` set none, so
  repair_design buffered long wires with HB1xp67 delay cells (257 in the
  netlist); one drove 77.0 fF at 968 ps of slew into the rx path's lane
  stage 0. Lane run 17's ECO, which ran the same way, left 27 HB1xp67 cells
  in the lane; its sign-off passed, and its record stands as it ran.
* The incremental global route gave the new nets long detours around the
  routed ones: a BUFx3 of the reset tree drove 76.5 fF of wire to three
  loads at most 45 um away (``u_core_reset.g_copy[0]`` to
  ``u_tx_path.lmem_b_valid``, -783.8 ps).

The ECO now sets the flow's dont-use list at the top and routes every
signal net again at the top, globally and in detail, with the clock nets'
wires kept (``ECO_DONT_USE``, ``ECO_FULL_REROUTE`` in ``flow/eco.mk``). A
full global route of top run 16's final database with the clock wires kept
gave zero overflow, the busiest layer M3 at 20.4% (trial session, not
kept).

3 Flat timing of top run 16
===========================

``make own-flat-timing`` on top run 16's sign-off run and lane run 17's,
with the top sign-off's own constraints for each mode and corner (commit
ea02d0b), gave the figures below. Read with the flow's SDC afresh, the
input ports' hold read 32 ps worse (host_rdata[180]: -86.8 against
-55.0 ps at FF), because the port budgets then referred to the mean over
the lanes' registers too.

=====  ======  ===========  ===========
Mode   Corner  Setup (ps)   Hold (ps)
=====  ======  ===========  ===========
func   SS      -205.2       -90.0
func   FF      +79.0        -76.9
shift  SS      -106.4       -124.7
shift  FF      +188.1       -142.1
=====  ======  ===========  ===========

These equal the top's own sign-off figures, so the worst flat paths are
the top's own. Whether a path inside a lane reads below zero flat is hidden
behind them; the sessions report only the five worst paths of each group.

4 Top run 17 to global route
============================

Top run 17 ran from synthesis with the files of commit 65294dc (its
synthesis to tree stages ran from 75f08b3, whose later commits change
only the global-route stage's clock script and the ECO, which act after
the tree). Its global-route stage stopped twice in the clock balance's
new code (a buffer looked up by the name given, which the tool extends
with a number, and a bracket error; fixed in c2d659f and 65294dc), and
was run a third time.

==========================================  ======================  ======================
Item (flow, placement or route estimate)    Top run 16              Top run 17
==========================================  ======================  ======================
registers' mean after the tree, SS          --                      818.0 ps
setup after the tree's repair               -47.5 ps, -3.75 ns      -115.4 ps, -18.37 ns
hold after the tree's repair, SS            -142.5 ps               -80.2 ps
registers before the balance, 1st-99th      718.1 to 961.1 ps       753.3 to 886.9 ps
registers after three rounds, 1st-99th      811.2 to 937.8 ps       800.1 to 884.1 ps
reg_clk registers' mean, before and after   --                      716.4, 819.6 ps (5 buffers)
setup endpoints before repair at GRT        --                      3,628
setup after repair at GRT (flow)            -72.0 ps, -16.85 ns     -96.8 ps, -21.88 ns
setup at GRT, read afresh                   -194.4 ps               -126.6 ps, -52.16 ns
hold at GRT, read afresh, SS                --                      -72.8 ps
overflow                                    0                       0
==========================================  ======================  ======================

Read afresh (the flow's constraints, global-route parasitics, a session
of its own), the worst groups at global route were the host read ID into
the rx lane stages (471 endpoints, -126.6 ps) and into the tx lane stages
(300, -89.1 ps), the order table's state into the key slots' clock-gate
enables (-122.3 ps), the host W owner into the W data register
(-108.1 ps) and the local-memory read data into its pin register
(-107.5 ps). The host read ID is one two-bit register that selects the
descriptor, phase and ready state of its lane for every beat; a one-hot
copy of it for the lane selects, loaded with it, is the next RTL change
to try (not made).

5 Top run 17 routed and read by sign-off
========================================

The route stage took 51 minutes at 12 threads and left 0 router
violations; the final report (ORFS's extraction) read -153.0 ps, TNS
-53.4 ns. ``signoff run signoff/pse_top.toml -D stage=final`` ran with
every check but drc, mutants, coverage and gatesim
(``build/signoff/pse_top17_final``) and ended ``SIGNOFF FAIL pse_top``,
19 passed. Its readings are listed below next to top run 16's.

==============================  ======================  ======================
Item (sign-off)                 Top run 16              Top run 17
==============================  ======================  ======================
setup func SS                   -205.2 ps, 2,210 ends   -153.0 ps, 1,730 ends
setup func SS, TNS              -87.0 ns                -51.6 ns
hold func FF                    -76.9 ps, 983 ends      -78.1 ps, 865 ends
hold func SS                    -90.0 ps, 355 ends      -72.6 ps, 224 ends
setup shift SS                  -106.4 ps               -94.8 ps
hold shift FF                   -142.1 ps, 1,191 ends   -78.1 ps, 1,040 ends
slew over the limit at SS       141 pins                114 pins
capacitance                     1 output over           met
port-register skew SS, TT, FF   101.6, 99.6, 95.8 ps    64.0, 56.6, 51.7 ps
port registers over 47.06 ps    102 of 1,811 (SS)       4 of 1,815 (SS)
clock-pin slew at TT            307.2 ps, 347 pins      341.4 ps, 356 pins
crossings                       fail (reset/rst_n)      items pass
die_area_um2 (at most 190,340)  190,480                 190,339
power (bench workload)          156.32 mW               155.43 mW
synthesized cells               53,341                  52,833
cell area                       12,245 um2              12,266 um2
==============================  ======================  ======================

Crossings and goals failed only on their rows in ``signoff/pending``, which
the sign-off run asks to remove since nothing fails under them; both rows
are removed. Structure, equiv, RTL, LVS, routing, macros, grid, IR, power,
exceptions, constrained and sdc pass. ``levels`` fails: lane run 17's
sign-off run predates the change of ``rtl/common/reset_stage.sv`` and
``reset_sync.sv``, which the lane's file list holds although no lane module
instances them; the lane's sign-off was not run again.

The worst setup path is now the rx path's host read data into lane stage
0 (``u_rx_path.store_data`` to ``g_stage[0].u_stage.out_data``). The shift
hold misses of the register port into the core (-142.1 ps) are gone with
``reg_clk``'s delay chain; shift hold now reads the functional paths'
-78.1 ps. The clock-pin slew at TT did not improve with the balance's
delay chains placed at their registers (341.4 ps on
``u_order_table.g_entry[2].page_q[4]``). Read on the final database with
sign-off's SS extraction (a session of its own, not kept), 209 of the
register clock pins over 90 ps of slew hang on the tree stage's balancing
buffers (``clkbalance_*``, BUFx4 LVT, ``flow/common/cts_post.tcl``), 65 on
the global-route balance's BUFx4 chains (``clkroute_*``, which stand at
their registers' centre) and 34 on tree buffers.
``page_q[4]``'s buffer stands at its leaf driver, 35.8 fF of wire from its
ten registers (361.8 ps at SS); the tree stage's balancing buffers need the
placement at their registers that the global-route chains now get.

6 ECO of top run 17
===================

``make pse_top-eco`` started on top run 17's final stage, with the
flow's dont-use list and the full reroute (commit 65294dc). Before the
reroute: 214 hold cells stepped down, after which the ECO's reading showed
setup at -1,016.7 ps on a path not read yet; 4,707 cells to SLVT (TNS
-6.20 ns, worst -1,002.6 ps); 754 cells to a slower flavour for hold; 43
clock buffers to SLVT and 56 upsized for slew; 891, 379 and 131 hold
buffers; 2,658 new or resized cells; wires of 68,301 signal nets removed
for the full reroute. The full global route and the detailed route from
scratch (58 minutes at 12 threads) left 0 router violations. Read on the
ECO's own extraction of the rerouted database, setup was -321.8 ps and
hold -95.0 ps (TNS before the extraction -29.5 ns), against -153.0 and
-78.1 ps at sign-off before the ECO; its 3,586 setup swaps after the route
were dropped since hold then read -112.1 ps. The ECO therefore made the top
worse, and its database is not used. The path that read -1,016.7 ps after
the hold cells stepped down, before any other change, is the first thing
to read; sign-off did not read the ECO's database, and its final report was
still running when this record was written.

7 Balancing buffers at their registers
======================================

``flow/common/cts_post.tcl`` now moves the tree stage's balancing buffers
of each balanced leaf to the centre of the leaf's registers when
``CTS_BALANCE_AT_LOADS`` is set, which only the top sets. Applied by a
trial session to top run 17's tree database (its existing 536 buffers,
then legalized and estimated on placement wires), the register clock pins
over 90 ps of slew at SS fell from 57 to 31; the worst stayed at 274.4 ps,
on a pin that the trial did not name. No run has built a tree with it
yet. The lane leaves the setting unset, so its tree stage is unchanged and
its record was refreshed by hand.
