.. ---------------------------------------------------------------------
.. spec.rst: Styrax-PSE block specification and physical plan
.. ---------------------------------------------------------------------

===================================
Styrax-PSE block specification
===================================

1 Design
========

Styrax-PSE is the replay-protected page swap engine of a confidential-computing
GPU. It encrypts 4 KB pages evicted from GPU memory with AES-256-GCM, writes
them to a 256 MB host swap window, and decrypts and verifies them when they
return. Replay is prevented by a version tree. Each page has a 28-bit version.
Sixteen versions and a 64-bit MAC form a 64-byte leaf block in host memory,
and a 32-bit counter for each of the 4,096 leaf blocks is kept on chip.

The engine is built in ASAP7 for a 1.0625 GHz core clock and has two levels.
``pse_lane`` is a hardened partition placed four times (``u_lane0`` to
``u_lane3``), each lane working on one page at a time. ``pse_top`` holds the
version-tree updater, both AXI4 masters, the command, completion, key and
register ports, and the switch between the lanes and the masters. Everything
seen at the ports and registers is given in the interface specification
(``interface.rst``) and is not repeated here.

2 Units
=======

The units of both levels are listed below.

=====  ===================  =====================================================
Level  Unit                 Function
=====  ===================  =====================================================
lane   ``aes_round``        one AES-256 round a cycle, key expanded on the fly
lane   ``ghash``            digit-serial multiply by H, w = 16 bits a cycle
lane   page buffers         two ``fakeram_256x128``, one page each
lane   ``tag_check``        duplicated compares, encoded decision (section 7)
lane   ``lane_ctrl``        jobs, lane bus, E(J0), a key and H for each slot
top    dispatcher           decode, order-table entry, lane assignment
top    order table          32 entries (section 3.2)
top    counter store        eight ``fakeram_256x64``, leaf L in bank L[2:0],
                            word L[10:3], half L[11]
top    in-flight store      one ``fakeram7_64x256``, entry e in words 2e, 2e+1
top    lane switch          each lane's ``rx`` and ``tx`` to either master
top    queues, key slots    8 commands, 8 completions, four 256-bit keys
top    register block       reached from ``reg_clk`` by a four-phase crossing
=====  ===================  =====================================================

Each lane bus carries a 128-bit stream in each direction, one 16-byte block a
beat, which is about 15 times what a lane consumes. Every lane port is
registered inside the lane next to its edge.

3 Swap flow and ordering
========================

3.1 Normal operation
--------------------

A command is entered in the order table and admitted when no older entry holds
its leaf and a page buffer is free. A swap that waits stays in the table while
later commands for other leaves pass it. An admitted swap reads its counter,
fetches its leaf block into its entry's words of the in-flight store, and sends
the header, any new key, the leaf block, the stored tag (swap-in) and the page
to its lane. The lane checks the leaf MAC against the counter and returns a
status and its data.

A swap-out writes the ciphertext and tag to the host and, once both have an
OKAY response, the new leaf block. After the leaf write's OKAY the new counter
is written by a two-cycle read-modify-write of its word, because the macros
have no write mask. A swap-in writes the released plaintext to local memory.
The completion is queued, and the entry freed, only after every write
response of the swap and, for a swap-out, after the counter write-back. The
next swap of the leaf therefore always reads the committed counter. Errors,
wrap, never-written leaves and requests that meet have the outcomes of the
interface specification, sections 3.3 and 8.

3.2 Order table
---------------

Each entry holds the fields below. Those marked B serve only stepping B, but
are built in stepping A so that B changes just the admit decision and the
source select (section 13).

===================  ======  ================================================
Field                Bits    Use
===================  ======  ================================================
leaf index           12      admission compare
slot                 4       page[15:12] (B)
operation            2       swap-out or swap-in (B)
counter              32      read from the store, then the lane's new counter
verified             1       copy and counter final (B)
source index         5       entry whose copy and counter this swap reads
lane and buffer      3       page buffer given at admission
state, age           other   progress, and command order within one leaf
===================  ======  ================================================

In stepping A the source index always names the entry itself, and every read of
a leaf copy or counter (for the lane bus and for write retries) goes through
it. An entry is verified from the time its lane has returned ``OK`` and, for a
swap-out, the new leaf block and counter are in its copy and counter field,
until the entry is freed. The copy and counter do not change in that time. An entry and its copy stay unchanged,
and in stepping A the entry is not freed, while any read through a source
index that names it is pending.

This ordering is model-checked in Murphi, in a message-level model and a
cycle-level model with a switch for stepping B (``protocol.rst``).

4 Memories
==========

The 17 macros are ASAP7 fakeram views with one typical Liberty file. Their
timing is derated 10%, and every figure that depends on them is an estimate.
They are listed below.

======================  =====  =====  ==============  ==========  ==========
Macro                   Count  Level  Size (um)       Area (um2)  Power (mW)
======================  =====  =====  ==============  ==========  ==========
``fakeram_256x128``     8      lane   16.72 x 84.0    1,404.5     2.0
``fakeram_256x64``      8      top    16.72 x 42.0    702.2       1.2
``fakeram7_64x256``     1      top    33.25 x 46.8    1,556.1     1.5
======================  =====  =====  ==============  ==========  ==========

Every macro has its pins on the left edge in M4, 218 ps from clock to output,
and 50 ps of setup and hold on every input. They are placed R0 or MY only,
with the pin edge toward the logic that uses them, and each is instantiated
only in its own wrapper. ``fakeram7_64x256`` ships no simulation model, so
the project writes one.

5 Clocks and resets
===================

``clk`` (1.0625 GHz, 941.2 ps) drives the top and the lanes. ``reg_clk``
(100 MHz, asynchronous) drives only the register-port side of its crossing.
Each domain has an active-low reset, asserted asynchronously and released by a
two-flop synchronizer. All other flops reset synchronously, because no ASAP7
scan flop has an asynchronous reset. The lanes take ``rst_n`` from the top's
synchronizer. The core reset has five whole synchronizers, one for the hub
and one beside each lane's pin, all fed by ``rst_n``. They release in the
same cycle in simulation; in silicon a release that meets a ``clk`` edge can
leave one a cycle after another. The engine allows that, because nothing
crosses between the hub and a lane in the first cycles after a release: a
lane in reset holds ``rx_ready``, ``tx_valid`` and ``fault`` at 0 and holds
no job once released (interface specification, section 10.1), and the hub
sends a lane no beat before the counter store's clear of 256 cycles has
ended, since ``cmd_ready`` and ``key_ready`` stay 0 until then (interface
specification, section 2.2). Crossings use two-flop synchronizers behind one wrapper. Clock
gates are ICG cells behind one wrapper, with the test enable driven by
``scan_en`` or ``test_mode``. Reset lengths and what each reset clears are
given in the interface specification, section 2.

6 Test and scan
===============

The engine is fully scanned, with separate chains for each clock domain and at
most 320 flops a chain. Each lane's sixteen chains pass through the top to
``scan_in[63:0]`` and ``scan_out[63:0]``. The top has 46 more on bits 109 to
64, the last holding the ``reg_clk`` flops alone. The lane's 4,653 flops give
about 291 a chain (lane run 10), and no top chain holds more than 317. At
100 MHz in the ``shift`` mode a full load takes 3.2 us. No chain
ends on the first stage of a synchronizer. The chain nearest the ECO area holds
at most 317 flops in stepping A, keeping room for stepping B's three.

Key-dependent data sits in many ordinary flops (AES state, round keys, GHASH
state, the key port register and every lane bus stage). A rising edge of
``test_mode`` therefore starts a test entry that clears all of them for 16
cycles once the edge has passed the two-flop synchronizer, and holds every
``scan_out`` bit at 0 until 19 cycles after the edge (interface
specification, section 9).
Afterwards they shift and capture like any other flop, so they stay testable.
Keys are loaded again after test.

7 Tag-compare redundancy
========================

Each compare is duplicated after the simple duplication with comparison of
"Trivium Stream Cipher Countermeasures Against Fault Injection Attacks and
DFA", section III-A. The second copy samples the same operands one cycle
after the first, while they hold their values, so that a disturbance of the
compare logic that lasts one cycle cannot hit both copies. The page-tag
compare and the leaf-MAC compare are both built this way.

The release decision is held in the 1-of-4 dynamic encoding with alternating
parity of "Dynamic encoding, a lightweight combined countermeasure against
hardware attacks", section II. The parity toggles every cycle and the decoder
accepts only the two codes of the current parity, which are listed below.

=============  ==========  ==========
Decision       Parity 0    Parity 1
=============  ==========  ==========
release        1000        0100
withhold       0010        0001
=============  ==========  ==========

A page is released, and a swap-out's leaf block and counter are committed,
only when every compare of the job agrees with its copy and matches, and the
decision decodes to release. A disagreement or any other code ends the job
with ``FAULT``, withholds the page and raises the lane's ``fault`` output. The
copies are separate instances with their hierarchy kept, so that synthesis
never merges them.

8 Throughput
============

AES-256 takes 14 rounds at one a cycle and one cycle to load the state and key
register, so a lane takes a block every max(15, 128/w) cycles. A page takes 256
data blocks and at most three overhead blocks (E(J0) of the page, of the old
leaf MAC and of the new one), 259 x 15 = 3,885 cycles. H is computed only when
a key is loaded and is not counted. Four lanes then move 4 x 4,096 bytes every
3,885 cycles, which at 1.0625 GHz is 4,480 MB/s (1 MB = 10^6 bytes). The
requirement of 4,400 MB/s allows 3,956 cycles a page, so 71 cycles (1.8%) are
spare.

The digit width w must divide 128 and keep the block time at 15 cycles, which
leaves 16 and 32 of the accepted range. The plan uses 16. At w = 8 a block
takes 16 cycles, which breaks ``block_cycles`` and gives 259 x 16 cycles a
page, only 4,201 MB/s. GHASH is not the limit at w = 16. A swap-out needs 257
multiplies for the page (256 blocks and the length block) and five for each
leaf MAC, 267 x 8 = 2,136 cycles. At w = 8 they would take 4,272 cycles, more
than the AES work.

A lane takes its next job into its free page buffer while the current one
runs, so the next counter read, leaf fetch and page transfer hide behind the
3,885 cycles. With the host link of the interface specification (section 11),
a swap holds transaction slots for 8 x (512 + 16) + (512 + 1) + (512 + 2) =
5,251 slot-cycles (eight page bursts, the tag and the leaf block). Four lanes
keep on average 4 x 5,251 / 3,885 = 5.4 of each master's 8 slots busy in one
direction. Local memory, at 128 cycles, needs 1.2.

9 Timing budget
===============

9.1 Core paths
--------------

The period is 941.2 ps, and setup uncertainty (28 ps) leaves 913.2 ps. With
the 5% late derate on every cell and net of the data path, the nominal delay
may be 913.2 / 1.05 = 869.7 ps. The derate on the parts of the launch and
capture clocks that are not common costs a few picoseconds more, so about
865 ps remain for clock-to-output, logic and setup at SS, 0.63 V, 100 C.

The SRAM paths, with the macros' 10% derate, have the budgets listed below.

=============================================  ============  ============
Path                                           Derated (ps)  Nominal (ps)
=============================================  ============  ============
SRAM read (218 x 1.1 = 239.8) to a flop        673.4         641.3
flop to SRAM input (setup 50 x 1.1 = 55)       858.2         817.3
counter read to write-back data                618.4         588.9
compare to counter-store enable, stepping A    764.1         727.7
=============================================  ============  ============

The compare-to-enable path runs from the leaf compare through the admit
decision to ``ce_in`` of the counter banks. Stepping B adds its gates there,
so in stepping A it keeps 10% of the period (94.1 ps) as setup slack.

The lane's round loop (S-box, MixColumns, key addition and final-round
select) and its key expansion loop are fixed at one round a cycle and get the
full 865 ps. A timing fix in the RTL must stay cycle-exact against the
reference model at the lane and engine ports, and each one is recorded in
``runs/`` with its slack before and after.

9.2 Ports
---------

Every top port is registered next to its pin. The external delays count from
the mean clock arrival at the port registers, so those registers stay close to
the mean. The time left inside the engine for the buffer, wire and register is
listed below, derated and nominal.

=====================  ======  ============  ============  ============
Interface              Edge    Outside (ps)  Derated (ps)  Nominal (ps)
=====================  ======  ============  ============  ============
``host_*``             west    510           403.2         384.0
``lmem_*``             south   380           533.2         507.8
``cmd_*``, ``cpl_*``   north   420           493.2         469.7
``key_*``              notch   330           583.2         555.4
``reg_*``              north   4,000         5,972         5,688
=====================  ======  ============  ============  ============

The ``reg_*`` budget binds the register port's data signals. ``reg_clk`` is a
clock source and ``reg_rst_n`` an asynchronous input, so only the driver and
load apply to them. Every input has a minimum external delay of 0.

9.3 Hold and the lane edge
--------------------------

Hold is met at SS and at FF with 8 ps of uncertainty. An SRAM input needs
50 ps of hold, 63 ps with the derate and uncertainty, while the FF Liberty
gives a scan flop (``SDFHx1``) about 50 ps from clock to output at a light
load. With the macro's clock pin balanced to its flops, about one delay cell
(``HB1xp67``, 38 ps at FF) is therefore needed on each SRAM input. The top has
8 x 74 + 264 = 856 SRAM inputs and each lane 2 x 138 = 276. These cells are
not in the synthesis estimates and are counted in the placed cell count. The
SRAM clock pins hang on the register tree, not on a separate macro tree, to
keep this to one cell an input.

A lane bus hop, from the lane's edge register to the hub's entry register,
gets one full cycle. For hold, the top's tree is balanced
to the lane's clock insertion taken from the lane's routed views, each view
written in a session of its own corner. The lane keeps at least 10 ps of hold
slack on its edge registers at its own level, because hold inside a block
reads a few picoseconds worse in flat timing than alone. A project script
times the flat hierarchy at both corners.

9.4 Clock budget
----------------

Both levels build their trees to one budget for the whole hierarchy, listed
below at SS unless a corner is named. The lane's tree is built first and
enters the top through the insertion delay of its routed timing views. The
top then feeds each lane pin by a chain of its own from the clock port, so
that the lanes' registers arrive with the top's.

=============================================  ==========================
Item                                           Budget
=============================================  ==========================
insertion to any register, flat                about 500 ps, at most 600
lane tree, pin to register                     about 200 ps
register skew within a level                   at most 60 ps
level skew, flat                               at most 80 ps
port registers against their mean              35 ps at SS, 47 ps at TT and FF
clock gate ahead of its sinks                  at most 100 ps
clock-pin slew                                 68 ps at SS, 56 ps at TT
leaf buffers in the ECO area                   at most 50 ps at TT
counter banks to the compare's launch flops    about 10 ps of skew
=============================================  ==========================

The insertion bound comes from the die. The farthest lane pin is about
515 um of wire from the clock port, which a chain of BUFx12 cells on the
upper clock layers crosses in about 200 ps, and the top's own tree spans the
hub and the west column, about 310 x 370 um, in about ten levels of 30 to
35 ps. With a lane tree of
about 200 ps both sides meet near 500 ps. Beyond 600 ps the derate on the
uncommon part of the launch and capture clocks grows past 10 ps a path and
the insertion delays of FF and SS drift apart by more than the hold
uncertainty.

The skew bounds follow from the core budget of section 9.1. Register skew
within a level counts against the 865 ps of a core path and, at FF, against
hold, where every picosecond takes delay cells. The level skew between a
lane's edge registers and the hub's entry registers adds to the lane bus
hop, which gets one cycle, and to its hold. Sign-off holds the registers on
port paths within 5% of the period (47 ps) of their mean at every corner.
Wire delay does not shrink at FF while buffer delay does, so the port
registers farthest from the clock port drift about 24 ps later against the
mean at FF, while the part of their skew that comes from buffers shrinks by
about 40%. Built to 35 ps at SS, they stay within 47 ps at FF.

A clock gate is clocked ahead of its sinks by the depth of the branch
below it, and its enable loses that time. With at most 100 ps the enable
paths keep 765 ps. Each gate is placed at the centre of its sinks and every
gated branch is buffered, while the wide routing rule stays on the trunks.

Sign-off's clock-pin slew limit is 60 ps at TT. The flow loads only SS and
FF, so the tree is built to 68 ps at SS, about 56 ps at TT, and the project's
clock report reads TT as well. The three stepping-B flops add about 3 fF to
a leaf in the ECO area, which takes a 55 ps leaf to 60.7 ps, so the leaf
buffers there stay at or below 50 ps at TT. The compare-to-enable reserve of
section 9.1 is measured after hold repair, and the counter banks and the
compare's launch flops hang on one branch, because the delay cell on each
SRAM input and the derate below the common clock point would otherwise take
most of the 94.1 ps.

10 Area and outline
===================

Utilization is cell area plus macro area over core area, with the lanes
counted as macros at the top and the notch left out of the top's core. The
plan's estimates were replaced by the first synthesis (run record
``first_synthesis``), and the outline was derived again from the cell areas
of the frozen RTL. The plan's figures and those of the frozen RTL are listed
below.

==================================  ===========  ===========  ===========  ===========
Item                                Lane, plan   Lane         Top, plan    Top
==================================  ===========  ===========  ===========  ===========
cells (um2)                         3,200        5,145        3,500        7,590
SRAM (um2)                          2,809        2,809        7,174        7,174
lanes as macros (um2)               none         none         52,224       71,539
starting utilization                46%          46%          54%          54%
core needed (um2)                   13,063       17,291       116,478      159,821
==================================  ===========  ===========  ===========  ===========

The frozen outline is listed below. It is built from the areas above by
``flow/pse_lane/floorplan.tcl`` and ``flow/pse_top/floorplan.tcl``, and its
figures are read from the floorplan databases of both levels.

=======================  ================================  ===========
Outline                  Size or position (um)             Area (um2)
=======================  ================================  ===========
lane die                 104.976 x 170.370                 17,884.8
lane core                102.816 x 168.210, inset 1.080    17,294.7
top die, bounding box    514.944 x 369.630                 190,338.8
notch                    205.956 x 129.330                 26,636.3
notch corner             (308.988, 240.300)                --
top core                 inset 2.160 on every edge         159,899.8 without the notch
=======================  ================================  ===========

The die areas are held to the specification's goals of at most 17,885 um2
for the lane and 190,340 um2 for the top's bounding box.

The lane's core height is that of its two stacked page buffers (168 um)
rounded up to whole rows, and its width gives 46%. A square top die would be
436.1 um wide. The lane row (four lanes and three 12 um channels, 455.9 um),
the 54.7 um column of the 698 local-memory pins and the margins need
514.9 um, which the 0.432 um grid rounds up to 514.944 um. The height that
then gives 54% without the notch, rounded up to whole rows, is 369.630 um.
The notch takes 40.0% of the width and 35.0% of the height, with its corner
on the site and row grid, and the core stands 2.16 um inside every edge of
the die, the notch's included. The first outline, derived from the first
synthesis, had a 508.896 um top die and 103.464 um lanes.

Sign-off's own utilization counts the notch, so
``scripts/check_floorplan.tcl`` measures it without the notch.

11 Floorplan
============

11.1 Regions
------------

The top's outline is a rectangle whose northeast corner is cut out for the
security processor and kept free of cells, wires and pins on every layer. The
lanes form a row along the south edge and the hub fills the northwest. The
regions are listed below, in die coordinates (um) from the southwest corner.
They follow from the outline of section 10 as
``flow/pse_top/floorplan_geometry.tcl`` computes them. Every region but the
notch is bounded by the core, and the notch by the die's outline.

=============  ==================  ==================  =========================================
Region         x                   y                   Contents
=============  ==================  ==================  =========================================
west column    2.160 to 57.888     2.160 to 172.530    local-memory port slice, stage to the hub
lane row       57.888 to 512.784   2.160 to 172.530    four lanes, 11.664 um apart
corner strip   306.828 to 512.784  172.530 to 238.140  bus trunks of ``u_lane2`` and ``u_lane3``
hub            2.160 to 306.828    172.530 to 367.470  the rest of the top, ECO area
notch          308.988 to 514.944  240.300 to 369.630  empty
=============  ==================  ==================  =========================================

Command, completion and register pins, clocks, resets, ``engine_id`` and test
ports are on the hub's north edge. Host AXI pins are on the west edge beside
the hub, and local-memory pins on the south edge at the southwest corner.
Key pins sit on the notch's west edge, beside the key slots. Every pin is
placed on its edge's tracks in bit order by ``flow/pse_top/pins.tcl``.

11.2 Hub
--------

The eight counter banks stand in four facing pairs, each an MY bank and an R0
bank with their pin edges toward one logic channel. The pairs form two rows of
two around the leaf compare, admit decision and counter update. The in-flight
store faces the order table. Each lane bus has one register stage where it
enters the hub, so every lane sees the same bus depth and the lanes stay
identical in the cycle-exact model.

The ECO area is 20 x 20 um beside the compare-to-enable logic and the counter
banks, held at a placement density of at most 50%. That leaves about 200 um2
free for about 13 um2 of ECO cells (120 gates at about 0.1 um2 and three scan
flops at 0.36 um2), so that legalization moves few existing cells.

The stepping-B patch, as synthesized, joins the order table's admission
logic, which the placer put 60 to 90 um west of the ECO area. Placed inside
the area, its nets crossed that distance unbuffered and setup missed by
4.4 ns, so its cells are placed beside the order-table cells that they
connect to instead (section 13.2, ``runs/stepb_01_eco.rst``).

11.3 Lanes and the corner strip
-------------------------------

Each lane has both page buffers stacked along its east edge in R0
(2 x 84 = 168 um of its 168.210 um core) with their pins facing the logic.
All four instances are placed R0 with the bus pins on their north edges,
flush with the top's core on the south and east. The lane pitch is the
lane's width and a 12 um channel rounded down to the 0.432 um grid that the
sites and the lanes' M5 pin tracks share, 116.640 um, so every channel is
11.664 um wide. The row then spans 454.896 um from x = 57.888 um and leaves
the west column 55.728 um of core, in which the 698 local-memory pins take
x = 5.04 to 55.85 um of the south edge. Lanes route on M1 to M6. The top
routes on M1 to M7 and crosses the lanes only on M7.

The buses of ``u_lane2`` and ``u_lane3`` run west in the corner strip on M4
and M6 and turn north into the hub at the notch's corner. They carry
2 x 266 = 532 bus wires and the other lane signals (scan, fault, reset and
strap). The strip is 65.610 um tall, from the lanes' north edges to the
core's edge below the notch, and 205.956 um wide. In the first outline's
62.6 um strip, the top's global route at placement (``top_02``) put 536
wires across the busiest cut at the notch's corner (233 on M2, 271 on M4,
32 on M6), 14% of the strip's M4 and M6 tracks, with no overflow. The frozen
strip is 3.0 um taller, so it keeps at least that room.

12 Power grid
=============

The lanes have M1 and M2 rails and M5 and M6 straps, with their supply pins on
M6. The top has the same lower grid in its own regions and a mesh on M7, M8
and M9, whose M7 straps cross the lanes and connect to their M6 pins. The mesh
is fed at bump positions on M9, which the power-grid script gives to sign-off
as sources. The static drop limit of 3% per rail is split between the levels,
because their drops add. The lane is allowed 1.0% from its M6 pins and the top
2.0% from the bumps, 7 mV and 14 mV at the typical 0.7 V. With the SRAM powers
of section 4 a lane's macros draw 5.7 mA and the top's 15.9 mA. The lanes
enter the top's analysis with the power of their own runs.

13 Stepping B
=============

13.1 Function
-------------

Stepping A stalls every swap whose leaf has an older entry. Stepping B admits
a swap-in while an older swap-out of its leaf is in flight, and the swap-in
then reads that entry's copy and counter instead of the counter store and the
host. It is admitted this way only when all of the following hold:

* The swap-out's entry is the only older entry that holds the leaf.
* That entry is verified (section 3.2).
* The swap-in's slot differs from that entry's slot.

A swap-out lends from the issue of its leaf write until it is freed, unless
that write fails twice. Any number of swap-outs can lend at once. While the
service sequencer is idle its index steps through the entries, one entry
every second cycle, so the swap-in behind each lender is found within about
64 idle cycles. The
swap-in is admitted ahead of other swaps as soon as a lane has a free page
buffer, and a lend that meets a lane result is tried again later. The
swap-in takes the lender's counter, and the launcher reads the lender's copy
for it. No other swap is
admitted until that read is done. Only an admitted job writes an entry's
words of the in-flight store, so the copy cannot change even if the lender
is freed first. The swap-in completes after the lender, so a swap
behind it still reads the committed counter. It completes on the copy
whatever the swap-out's later outcome, because the swap-out changes only its
own slot. A leaf that the swap-out marks dead after the admission therefore
does not fail it. Swap-outs still stall.

The first condition stops a swap-in from passing an older waiting swap-out of
its own page, whose data it would otherwise miss (``design_review.rst``, R15).

13.2 ECO rules
--------------

Stepping B is one functional ECO, a script on the routed stepping-A database
after netlist freeze. Its RTL change is a patch in ``eco/`` that make applies
to a copy, so the frozen RTL and scripts still rebuild that database. It has
its own sign-off configuration with the same limits, a ``[frozen]`` table and
its own targets. The change was planned at about 120 gates and three flops
on the compare-to-enable path. On stepping A's synthesized netlist the
present patch adds 284 cells, four of them flops (``admit_borrow``,
``lend_found``, ``lend_seen``, ``lend_phase``). The ECO adds a buffer after
each new flop and buffers for the new loads of reset nets and of old
drivers, up to 300 cells in all. It keeps to the
following rules:

* The lanes and the top's clock tree stay frozen.
* At most 300 top instances are inserted or displaced.
* The new cells are placed next to the cells that they connect to, and the
  other cells stay where they are. The ECO area of section 11.2 takes a new
  cell that has no connection to an old one.
* New gates take the drive that their load needs, and cells on paths that
  then miss setup take their SLVT twin on the same footprint, which counts as
  a resized cell and not as an inserted or displaced one.
* The new flops hang on existing clock-tree leaf buffers, which keep room for
  three more loads each, and are stitched into a chain right after a nearby
  chain flop, one on the same leaf buffer where there is one.

Both steppings are delivered, and each must sign off.

14 Targets
==========

The targets of the requirements and the goals locked with the outline are
listed below with the place where each is measured.

==========================  =====  =================================  ==============
Target                      Level  Value                              Measured by
==========================  =====  =================================  ==============
setup and hold              both   met at SS, 0.63 V, 100 C, 5% OCV   sign-off
hold                        both   also met at FF                     sign-off
SLVT cells                  each   at most 28%                        project script
static IR drop, each rail   both   1.0% lane, 2.0% top, 3% in all     sign-off
SRAM power                  both   2.0, 1.2 and 1.5 mW (section 4)    sign-off input
block interval              lane   at most 15 cycles                  lane bench
sustained swap rate         top    at least 4,400 MB/s                top bench
starting utilization        each   46% lane, 54% top                  project script
routing layers              each   M6 lane, M7 top                    sign-off
channels between lanes      top    at most 12 um                      project script
scan chain length           each   at most 320 flops                  project script
compare-to-enable slack     top    at least 94.1 ps in stepping A     project script
die area                    lane   at most 17,885 um2                 sign-off goal
die bounding box            top    at most 190,340 um2                sign-off goal
synthesized cells           each   at most 61,500 lane, 75,000 top    sign-off
==========================  =====  =================================  ==============

The planned sizes are 41,000 cells for a lane and 50,000 cells for the top's
own logic, with the lanes and SRAMs counted as macros. They are taken from
the first synthesis at full size (run record ``first_synthesis``), which
gave 40,818 cells for a lane at w = 16 and 49,745 for the top once its ports
were registered. These sizes are the ``cells`` entries of the sign-off
limits. Sign-off counts the synthesized cells without buffers and ties, and
its size bar of 61,500 and 75,000 cells is 1.5 times the planned size.
