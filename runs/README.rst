.. ---------------------------------------------------------------------
.. README.rst: table of the implementation runs
.. ---------------------------------------------------------------------

===================
Implementation runs
===================

Every run that decided something has a record in this folder, failed runs
too. Setup slack is at SS (0.63 V, 100 C) and hold at FF, both with the 5%
derates, the SRAMs' 10%, scan flops and clock gates. Before the clock tree
the clocks are ideal. Area is the placed standard-cell area without taps and
fillers. Every figure that involves an SRAM rests on the typical-only
``fakeram`` views and is an estimate.

The runs are listed below.

=====  ========  =========  ========  ========  ========  ========  =====  ==========  ===================================
Run    Level     Stage      WNS (ps)  TNS (ps)  Hold(ps)  Overflow  DRC    Area (um2)  Record
=====  ========  =========  ========  ========  ========  ========  =====  ==========  ===================================
1      lane      placement  -14.9     -50.0     +1.0      --        --     5,435       ``lane_01_first_place.rst``
2      lane      placement  0         0         +3.0      --        --     5,317       ``lane_02_registers_kept.rst``
3      lane      placement  -40.3     -334.5    +0.4      --        --     5,388       ``lane_03_slvt_out_of_mapping.rst``
4      lane      placement  0         0         +0.4      --        --     5,388       ``lane_04_place_repair.rst``
5      top       floorplan  --        --        --        --        --     --          ``top_01_floorplan_trials.rst``
6      top       placement  -309.8    -410,327  --        0         --     8,404       ``top_02_first_place.rst``
7      top       placement  +10.2     0         --        --        --     --          ``top_03_rtl_timing.rst``
8      lane      global rt  -23.9     -709.6    +10.0     0         --     6,083       ``lane_05_first_tree.rst``
9      lane      global rt  -11.7     -39.8     +10.0     0         --     6,056       ``lane_06_tree_balance.rst``
10     lane      sign-off   -20.7     -260.2    -26.1     --        1      6,011       ``lane_07_first_gds.rst``
11     lane      sign-off   +4.7      0         +0.35     --        0      6,022       ``lane_08_signoff.rst``
12     top       global rt  -980.8    -688,428  --        0         --     --          ``top_04_clock_tree.rst``
13     lane      sign-off   -3.0      -3.0      -11.0     --        0      6,097       ``lane_09_rebuild.rst``
14     lane      sign-off   +2.1      0         +0.77     --        0      6,097       ``lane_09_rebuild.rst``
15     top       global rt  -553.0    -336,643  --        0         --     --          ``top_05_first_gds.rst``
16     top       global rt  -271.4    -326,980  --        0         --     --          ``top_05_first_gds.rst``
17     top       sign-off   -494.5    -334,200  -79.3     --        0      11,489      ``top_05_first_gds.rst``
18     top       global rt  -122.6    -25,512   -99.6     0         --     --          ``top_06_pass2.rst``
19     top       global rt  -130.7    -33,549   -90.2     0         --     --          ``top_06_pass2.rst``
20     top       placement  -46.3     -966      --        --        --     --          ``top_06_pass2.rst``
21     lane      sign-off   +3.8      0         +9.2      --        0      6,155       ``lane_10_rebuild.rst``
22     lane      sign-off   +1.3      0         +9.1      --        0      6,155       ``lane_10_rebuild.rst``
23     lane      sign-off   +3.6      0         +7.6      --        0      6,156       ``lane_11_port_skew.rst``
24     lane      sign-off   +0.6      0         -1.3      --        0      6,157       ``lane_11_port_skew.rst``
25     top       tree       -84.6     -21,128   -52.8     --        --     --          ``top_07_pass3.rst``
26     top       global rt  -212.5    -251,205  -116.8    0         --     --          ``top_07_pass3.rst``
27     top       sign-off   -259.2    -322,700  -122.9    --        --     11,971      ``top_07_pass3.rst``
28     lane      sign-off   -17.3     -22.7     -6.0      --        0      6,168       ``lane_14_port_sources.rst``
29     lane      sign-off   -21.0     -33.1     +3.1      --        0      6,167       ``lane_14_port_sources.rst``
30     top       tree       -116.6    -78,581   --        --        --     --          ``top_08_clock_wires.rst``
31     top       tree       -180.6    -152,289  -140.7    --        --     --          ``top_08_clock_wires.rst``
32     top       global rt  -176.8    -47,013   --        0         --     --          ``top_08_clock_wires.rst``
33     lane      sign-off   +4.0      0         +3.1      --        --     6,167       ``lane_14_port_sources.rst``
34     lane      sign-off   +4.0      0         +3.1      --        0      6,167       ``lane_14_port_sources.rst``
35     top       tree       -47.5     -3,752    -142.5    --        --     --          ``top_09_balance.rst``
36     top       global rt  -72.0     -16,850   --        0         --     --          ``top_09_balance.rst``
37     top       sign-off   -205.2    -86,980   -76.9     --        0      12,245      ``top_09_balance.rst``
38     top       tree       -115.4    -18,365   -80.2     --        --     --          ``top_10_frozen_outline.rst``
39     top       global rt  -126.6    -52,165   -72.8     0         --     --          ``top_10_frozen_outline.rst``
40     top       sign-off   -153.0    -51,620   -78.1     --        0      12,266      ``top_10_frozen_outline.rst``
41     top       sign-off   -86.0     -5,190    -81.5     --        0      12,266      ``top_11_footprint_eco.rst``
42     top       sign-off   -141.5    -12,120   -126.7    --        0      12,265      ``top_11_footprint_eco.rst``
43     top       tree       -115.4    -18,365   -80.2     --        --     --          ``top_12_grt_hold.rst``
44     top       global rt  -465.9    -63,149   -30.8     0         --     --          ``top_12_grt_hold.rst``
45     top B     ECO route  --        --        --        --        1,734  --          ``stepb_01_eco.rst``
46     top B     ECO route  -350.5    -62,532   --        --        2,396  --          ``stepb_02_eco.rst``
47     top B     ECO route  --        --        --        --        7,426  --          ``stepb_02_eco.rst``
48     top B     ECO route  --        --        --        --        --     --          ``stepb_03_eco.rst``
49     top B     sign-off   -242.9    -35,650   -84.5     --        0      12,296      ``stepb_03_eco.rst``
50     top B     sign-off   -248.6    -14,160   -88.0     --        0      --          ``stepb_03_eco.rst``
51     lane      sign-off   +3.97     0         +3.07     --        0      6,167       ``lane_18_rebuild.rst``
52     top       tree       -116.6    -12,493   -124.5    --        --     --          ``top_13_port_mends.rst``
53     top       global rt  -93.8     -24,802   --        0         --     --          ``top_13_port_mends.rst``
54     top       sign-off   -53.4     -1,640    -101.6    --        --     12,216      ``top_13_port_mends.rst``
55     top B     sign-off   -355.7    -48,320   -108.1    --        0      12,252      ``stepb_04_eco.rst``
56     top B     sign-off   -481.4    -109,710  -106.4    --        0      12,252      ``stepb_05_eco.rst``
57     top B     placement  --        --        --        --        --     --          ``stepb_06_patch.rst``
58     lane      sign-off   +3.97     0         +3.07     --        0      6,167       ``lane_19_rebuild.rst``
=====  ========  =========  ========  ========  ========  ========  =====  ==========  ===================================

Run 41 is top run 17's final stage after the footprint-only ECO, read by
sign-off without drc, mutants, coverage and gatesim (``SIGNOFF FAIL``), and
run 42 top run 18 after the same ECO. Runs 43 and 44 are top run 19 after
the tree's repair and at the end of its global-route stage, with hold
repaired there (flow; hold at FF); it was not routed. Run 51 is lane run 18, the lane's flow and ECO rebuilt from an empty
build folder, read by sign-off (``SIGNOFF PASS``, the figures of lane run
17). Run 52 is top run 20, the top with the port mends of commit 0b4ced1,
at the end of its tree stage (flow; hold at SS). Run 58 is lane run 19,
the lane rebuilt again from an empty build folder and read by sign-off
(``SIGNOFF PASS``, the figures of lane runs 17 and 18).

Run 45 is stepping
B's ECO on run 41's database; its DRC figure is the router's markers, and
it was not timed. Runs 46 and 47 are the same ECO with the new cells placed
at the order-table cells that they join: run 46 routed the changed nets
with their neighbours' (setup from the extracted final report), run 47 the
changed nets alone and was stopped at the router's 28th iteration.
Run 48 removed every signal net's wires before the incremental global
route and was stopped there after 33 minutes. Runs 49 and 50 are ECO
routes 3 and 4, every signal net routed again from its guide, read by
sign-off (run 50 for slack and electrical only); their DRC figure is the
router's markers. Runs 55 and 56 are ECO routes 4 and 5 on top run 20's
ECO stage, read by sign-off; route 5 registers the lending search. Run 57
is a placement-only trial of stepping B's ECO script for route 6 on a
tree-stage top made in a work folder with views of the lane's floorplan
stage, whose timing was not read.

Runs 38 to 40 are top run 17, the first with the frozen outline held by
the floorplan script and a whole synchronizer for each core reset copy:
after the tree's repair (flow; its hold is the SS figure), at global
route after the clock balance and setup repair read afresh in a session
of its own (hold at SS, not repaired there), and its final stage read by
sign-off without drc, mutants, coverage and gatesim (``SIGNOFF FAIL``);
its router left 0 violations.

Runs 35 and 36 are top run 16 after the tree's repair and at global
route after the clock balance and setup repair (flow, hold not repaired
there). Run 37 is top run 16's final stage read by sign-off without drc,
mutants, coverage and gatesim (``SIGNOFF FAIL``); its router left 0
violations.

Runs 28 and 29 are lane runs 14 and 15, ECOs of lane run 10's final
database read by sign-off (``SIGNOFF FAIL``); run 29 meets the port skew
and the clock-pin slew and misses setup on three SRAM address inputs. Runs
30 and 31 are top runs 14 and 15 after the tree, read by the flow with the
platform's clock-wire estimate; run 30 was stopped in the tree stage's
repair, at the figure given. Run 32 is top run 15 at global route after
setup repair (flow, hold not repaired there). Run 33 is lane run 16 read
by sign-off: timing passes, routing, DRC and LVS fail on wires lost when
the ECO wrote its database after an extraction. Run 34 is lane run 17,
``SIGNOFF PASS pse_lane``.

Runs 23 and 24 are lane runs 11 and 12, two ECOs of lane run 10's final
database, read by sign-off (``SIGNOFF FAIL``). Runs 25 to 27 are top run
13 after the tree (flow, placement parasitics), at global route after
setup repair (flow, hold not repaired there) and at its final stage read
by sign-off without drc, mutants, coverage and gatesim; its router left 0
markers.

Runs 18 and 19 are top runs 11 and 12 at global route after repair, read
by the flow; their hold is the SS figure at which hold repair stood when it
was stopped. Run 20 is a trial placement from run 19's floorplan with the
host W buffer held beside its pins. Run 21 is lane run 10 after its first
ECO, read by sign-off (``SIGNOFF FAIL`` on slew and port skew), and run 22
after its last ECO (``SIGNOFF OPEN``, port skew open).

Runs 10 and 11 are read by sign-off after routing, run 11 after the ECO
stage; run 11 is the lane's ``SIGNOFF PASS``. Runs 13 and 14 are lane run 9
after its first and fourth ECO; run 14 is its ``SIGNOFF PASS``. Run 15 is
top run 10 at global route, run 16 a trial from its floorplan with
placement blockages over the lane channels, and run 17 top run 10's final
stage read by sign-off (no ECO). Run 12 is read by the flow with
global-route parasitics and no repair at that stage; its hold was not
reported there (-81.9 ps after the tree, on placement parasitics).

The WNS and TNS of runs 6 and 7 are those of the top's own paths. Its paths into
the lanes read -594.0 ps against a lane timing view written before the
lane's clock tree, and are not judged there. The first synthesis and the
derived outlines are in ``first_synthesis.rst``.
