.. ---------------------------------------------------------------------
.. top_06_pass2.rst: pse_top second pass, placement and clock tree
.. ---------------------------------------------------------------------

=====================================================
Top runs 11 and 12: placement, clock tree and closure
=====================================================

1 Runs
======

Both runs carry the settings of the second pass: soft blockages over the
lane channels and a 1.08 um gap between the counter-bank rows
(``flow/pse_top/macros.tcl``), the routed lane's abstract from the
floorplan on, a placement density of 0.65, repair over every failing
endpoint after the tree and at global route (``SKIP_INCREMENTAL_REPAIR``
and ``TNS_END_PERCENT`` removed), copies of every clock gate with more than
24 sinks, a buffer at each clock pin, and a clustered tree for the internal
scan enable. Top run 11 was the trial of these settings on the synthesis of
top run 10. It was stopped during hold repair at global route, once its
figures there were read. Top run 12 adds the synthesis that maps the order
table's entry arrays to flops (``SYNTH_MAP_ARRAYS``) and the lane views of
lane run 10, and is the run carried to the end. Both ran on twelve
threads; run 12 ran in a build folder of its own while run 11 finished.

The first placement of run 11 stopped in detailed placement (DPL-0036): a
repeater that repair had put on ``u_lane0``, 45 um from a free row, lay
beyond the legalizer's default reach of 27 um. ``DETAIL_PLACEMENT_ARGS``
now gives it 108 um. The synthesis and floorplan of that attempt were kept,
since neither reads the setting; their stage records were written again.

2 Placement
===========

With the channels blocked and the density at 0.65, the hub's logic stays
next to its macros and pins, and the channels between the lanes hold no
cell (floorplan check: channels 11.664 um, notch empty, ECO area 1.9%
used). The placement repair of run 11 left WNS at -7.4 ps and TNS at
-129 ps with ideal clocks.

3 Clock tree
============

cts_pre.tcl split 166 clock gates into 426 copies, each at the centre of at
most 24 of its sinks, and the scan enable's 14,159 pins got 1,364 buffers
in five levels in place of the 28-buffer chain of run 10. The clock port
buffer took 80 ps off every register: in run 12 the registers' mean arrival
fell from 845.1 to 764.9 ps when it went in.

=====================================  ==========  ==========  ==========
Item (SS, flow's placement estimate)   Run 10      Run 11      Run 12
=====================================  ==========  ==========  ==========
lane insertion (Liberty view)          357.1 ps    351.3 ps    435.7 ps
lane clock pins                        431 to 448  440 to 457  404 to 420
mean register arrival                  797.2 ps    725.2 ps    764.9 ps
worst setup before repair              -299.4 ps   -437.6 ps   -309.2 ps
after repair: WNS                      -100.3 ps   -77.1 ps    -106.6 ps
after repair: TNS                      -67.9 ns    -13.3 ns    -14.7 ns
after repair: worst hold               +2.7 ps     -28.9 ps    -13.5 ps
placement: WNS, ideal clocks           --          -7.4 ps     -48.0 ps
=====================================  ==========  ==========  ==========

The lane pins' arrival is the chain from the clock port (up to 515 um to
``u_lane3``) plus the delay cells that balance it. With the lane's tree at
323 to 436 ps, the lanes' registers, and with them the top's, arrive near
765 ps at SS. The budget of the specification's section 9.4 (about 500 ps,
at most 600) is not met: the lane's tree would have to fall to about
200 ps. Lane run 10's tree is no shorter than run 9's, because the tree
builder delays its free registers by about 200 ps to match the gated
branches (eight delay buffers at the root), and a trial with
``-no_insertion_delay`` (lane, clock-tree stage only) gave a mean of
335 ps but a tail to 482 ps.

The worst setup paths after the tree, grouped by start and end:

=======================================================================  ========
Group (run 11, after repair at the tree)                                  WNS (ps)
=======================================================================  ========
counter bank ``rd_out`` to its own ``wd_in`` (read, increment, write)    -80.7
``host_wready`` to ``u_tx_path.u_host_w.out_data``                        -75.3
``host_awready``, ``host_arready`` to their skid buffers' main registers -71.5
``u_lmem_w.skid_valid`` to ``u_lmem_w.out_data``                         -66.1
counter-store state to the order table's state                            -59.6
launcher key to the receive lane-bus stages                               -57.6
transmit lane-bus stages, valid to data                                   -57.2
order table state to the key slots' clock-gate enables                    -46.9
=======================================================================  ========

Run 10's worst group, the ``lmem_owner`` select into ``lmem_low``
(-494.5 ps), no longer appears: its net had detoured round the lane row
from a cell in a channel.

4 Global route
==============

Run 11 converged with no overflow after 17 extra iterations, and run 12
after 21. At the busiest cut through the corner strip (x = 311.8 um) the
global route of run 12's placement put 525 wires, 17% of the strip's M4 and
M6 tracks (``flow/pse_top/strip_congestion.tcl``); the channels between the
lanes hold no cell. Repair at global route first buffered 352 (run 11) and
370 (run 12) nets over the slew limit, then repaired setup over every
failing endpoint.

==========================  ===========  ===========  ===========
Global route (SS)           Run 10       Run 11       Run 12
==========================  ===========  ===========  ===========
overflow                    0            0            0
wire length                 1.305 m      1.287 m      1.297 m
WNS before repair           -553.0 ps    -129.3 ps    -259.5 ps
WNS after repair            no repair    -122.6 ps    -130.7 ps
TNS after repair            no repair    -25.5 ns     -33.5 ns
endpoints under 0           4,047        3,108        3,080
hold before its repair      --           -99.6 ps     -128.6 ps
==========================  ===========  ===========  ===========

Hold repair at global route ran for 40 minutes in run 12 and stood at
-90.2 ps (``u_tx_path.u_host_w.skid_data[33]/SI``) with TNS -32.0 ns when it
was stopped. Both runs were stopped there, so neither saved a global-route
database; the figures above are the flow's log lines.

5 Diagnosis and next step
=========================

The worst endpoint after repair in both runs is a port input into a skid
buffer's main register: ``host_wready`` selects the load of all 256 bits of
``u_tx_path.u_host_w.out_data``, inside the 403 ps that the host port's
budget leaves (specification, section 9.2), and repair stalls on it at
-130.7 ps. The other groups of section 3 follow, between -30 and -80 ps
after the tree. None of them comes from wire detours any more: they are
logic depth and fan-out, which repair and an ECO cannot recover by 130 ps.

Detailed routing was therefore not started (the flow's rule: start it only
with no overflow and timing nearly met). The next step is at the causes: the
port ready inputs into the skid buffers' load selects, the counter banks'
read-increment-write, the lane-bus stage loads and the key slots' gate
enables, each by an RTL change shown cycle-exact at the ports or by a
placement constraint, judged again at global route.

A trial placement from run 12's floorplan held the host W buffer's cells
(525, the main and skid registers) in a 6 x 83 um strip beside their pins
on the west edge through global placement (``PLACE_PORT_SKIDS`` in
``flow/pse_top/place_stages.tcl``). Measured at placement with the same
script on both databases:

=========================  ===========  ===========
Placement (SS)             Run 12       Trial
=========================  ===========  ===========
from ``host_wready``       -48.0 ps     +73.5 ps
from ``host_awready``      +79.8 ps     +72.7 ps
from ``host_arready``      +69.3 ps     +82.3 ps
WNS                        -48.0 ps     -46.3 ps
TNS                        -1.25 ns     -0.97 ns
=========================  ===========  ===========

The setting is in the top's configuration for the next run. Strips for the
AW and AR buffers ran out of rows between the tap cells and are not used.

6 Not run
=========

No detailed route, GDS or sign-off run of the top came from this pass. The
top's sign-off items that wait for a layout (structure and crossings with
their new entries, rtl after the array mapping, lvs and macros with the
routed lane's abstract, routing with the bank gap, levels) were not read.
