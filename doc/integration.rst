.. ---------------------------------------------------------------------
.. integration.rst: placing Styrax-PSE in the chip
.. ---------------------------------------------------------------------

=================================
Styrax-PSE integration notes
=================================

1 Design
========

Styrax-PSE is delivered as one hard block, ``pse_top``, which holds its four
lanes (``u_lane0`` to ``u_lane3``, cell ``pse_lane``) and 17 SRAM macros. The
chip places four engines. Two steppings of the block are delivered, A and B
(section 7). They share the outline, the pins, the port timing and the lanes,
and differ only in one admission rule of the order table. Everything seen at
the ports and registers is given in the interface specification and is not
repeated here.

The lane is signed off in lane run 17 (``SIGNOFF PASS pse_lane``, also with
``--release``). The top is not signed off. Its figures below come from top
run 17's final stage after the footprint-only ECO, the best routed top so
far, as sign-off read it (``SIGNOFF FAIL`` on slack, clocks and electrical).
Every figure names the run that made it, and a figure that has not been
measured says so.

2 Outline and pins
==================

2.1 Outline
-----------

The block is a rectangle with its northeast corner cut out for the security
processor. The frozen outline is that of the block specification, section
10, and top run 17 holds it. It is listed below in um from the die's
southwest corner.

========================  ===============================  ============
Item                      Size or position (um)            Area (um2)
========================  ===============================  ============
die, bounding box         514.944 x 369.630                190,338.8
notch                     205.956 x 129.330                26,636.3
notch corner              (308.988, 240.300)               --
core                      2.160 inside every edge          159,899.8
========================  ===============================  ============

The notch holds no cells, wires or pins of the engine on any layer, so the
security processor is placed in it. The engine routes its signals on M1 to
M7 and its supply mesh on M7 to M9, so no chip wire may cross the block
outside the notch.

2.2 Pins of pse_top
-------------------

Every signal pin is placed on the tracks of its edge in bit order by
``flow/pse_top/pins.tcl``. The groups, with the centres of their first and
last pins, are listed below as read from the routed database of top run 17
after its footprint-only ECO. North-edge pins are at y = 369.510 um,
west-edge pins at x = 0.120 um, south-edge pins at y = 0.120 um and the key
pins at x = 308.868 um on the notch's west edge.

==========  =====================================  =====  =========  ===================
Edge        Ports                                  Pins   Layer      Span (um)
==========  =====================================  =====  =========  ===================
north       ``reg_*`` (``reg_clk``, ``reg_rst_n``  78     M5         x 5.244 to 49.500
            included)
north       ``cmd_*``                              130    M5         x 54.012 to 128.124
north       ``clk``, ``rst_n``, ``engine_id``,     226    M5         x 132.636 to 261.852
            ``scan_en``, ``test_mode``,
            ``scan_in``, ``scan_out``
north       ``cpl_*``                              66     M5         x 266.364 to 303.708
west        ``host_*``                             730    M4         y 172.668 to 364.524
south       ``lmem_*``                             698    M5, M7     x 5.052 to 55.836
notch west  ``key_*``                              260    M4         y 245.532 to 364.428
==========  =====================================  =====  =========  ===================

The block has 2,188 signal pins. The supply pins are described in section 5.

2.3 Lane outline and pins
-------------------------

The lane's views are delivered with the top's, because the top's netlist
instantiates ``pse_lane``. The lane is 104.976 x 170.370 um with a core
1.080 um inside each edge. Its 305 signal pins are on the north edge on M5,
placed by ``flow/pse_lane/pins.tcl`` west of the page buffers, at
y = 170.120 um. The groups, read from the abstract of lane run 17 that the
top reads, are listed below, west to east.

=================================================  =====  ===================
Ports                                              Pins   Span (um)
=================================================  =====  ===================
``scan_en``, ``test_mode``, ``scan_in``,           34     x 1.116 to 9.036
``scan_out``
``rx_valid``, ``rx_ready``, ``rx_kind``,           133    x 9.756 to 41.436
``rx_data``
``clk``, ``rst_n``, ``engine_id``, ``fault``       5      x 42.156 to 43.116
``tx_valid``, ``tx_ready``, ``tx_kind``,           133    x 43.836 to 75.516
``tx_data``
=================================================  =====  ===================

3 Clocks and resets
===================

3.1 Clocks
----------

``clk`` must be 1.0625 GHz (941.2 ps) and ``reg_clk`` 100 MHz, with no phase
relation between them, so the chip constraints treat them as asynchronous.
In the ``shift`` mode the tester drives both from one 100 MHz source, in
phase (interface specification, section 9).

3.2 Clock latency
-----------------

The external delays of section 4 count from the mean clock arrival at the
engine's port registers, so the chip's registers that face the engine must be
clocked near that arrival. The Liberty views carry the block's clock-tree
path. The arrivals at the register clock pins, from each clock pin of the
level, are listed below. Minimum and maximum are read from sign-off's timing
tables of each run, and the mean is sign-off's own figure. The top's rows
count its own 13,419 ``clk`` and 79 ``reg_clk`` registers. The arrival at
the lanes' registers inside the top is not measured for top run 17, because
sign-off times the lanes through their Liberty views and the flat timing
script last ran on top run 16.

=========  =======  ======  ===============  =========  ==================================
Level      Pin      Corner  Min to max (ps)  Mean (ps)  Run
=========  =======  ======  ===============  =========  ==================================
pse_lane   clk      SS      331.1 to 376.1   359.5      lane run 17
pse_lane   clk      TT      244.8 to 281.5   268.7      lane run 17
pse_lane   clk      FF      196.6 to 227.2   217.0      lane run 17
pse_top    clk      SS      707.3 to 840.5   758.0      top run 17, footprint-only ECO
pse_top    clk      TT      545.1 to 662.6   587.0      top run 17, footprint-only ECO
pse_top    clk      FF      455.4 to 570.8   492.7      top run 17, footprint-only ECO
pse_top    reg_clk  SS      741.7 to 756.1   747.1      top run 17, footprint-only ECO
pse_top    reg_clk  TT      557.1 to 568.8   560.8      top run 17, footprint-only ECO
pse_top    reg_clk  FF      448.5 to 458.6   451.4      top run 17, footprint-only ECO
=========  =======  ======  ===============  =========  ==================================

The lane's Liberty views of lane run 17 give a clock-tree path of 318.1 to
409.3 ps at SS, 236.1 to 312.9 ps at TT and 190.4 to 258.8 ps at FF for the
rising edge. ``reg_clk``'s registers are brought to ``clk``'s mean by a
delay chain behind the ``reg_clk`` port. The specification's budget for the
insertion is about 500 ps and at most 600 ps (block specification, section
9.4), which the top misses at SS.

3.3 Resets
----------

Both resets are asserted asynchronously and released through two-flop
synchronizers. They may be applied in any order and may overlap. Their
minimum lengths and recovery times are listed below (interface
specification, section 2).

===============  ==================  ====================================================
Reset            Minimum length      Recovery after release
===============  ==================  ====================================================
``rst_n``        32 ``clk`` cycles,  ``STATUS.READY`` at most 264 cycles after the rise,
                 ``clk`` running     and a register access in progress acknowledged at
                                     most 330 ``clk`` and 4 ``reg_clk`` cycles after it
``reg_rst_n``    4 ``reg_clk``       a new request is taken after at most 8 ``clk`` and
                 cycles              4 ``reg_clk`` cycles
===============  ==================  ====================================================

``rst_n`` clears the queues, the order table, the key slots, the registers,
both AXI4 masters and the lanes. Each lane takes its reset from a two-flop
synchronizer of its own beside its pin, and needs 8 ``clk`` cycles of it,
which ``rst_n``'s 32 cover.

A reset abandons the engine's outstanding AXI4 transactions, even in the
middle of a burst. The interconnect ports facing ``host_`` and ``lmem_``
must therefore be reset with ``rst_n`` or drop the engine's transactions, so
that no response of a transaction from before the reset arrives once
``rst_n`` has been released for 4 cycles. Every key loaded after a reset
must be new, because the counters and versions restart at 0.

4 Port timing
=============

4.1 Interfaces
--------------

Every port other than the clocks, resets, ``engine_id`` and the test ports
is registered next to its pin. The external delays of the block's SDC count
from the mean clock arrival at the port registers (``-reference_pin`` on the
register nearest that mean). The time that the chip may use outside the
engine, and the time left inside it, are listed below from the block
specification, section 9.2.

=====================  ======  ============  ============  ============
Interface              Edge    Outside (ps)  Derated (ps)  Nominal (ps)
=====================  ======  ============  ============  ============
``host_*``             west    510           403.2         384.0
``lmem_*``             south   380           533.2         507.8
``cmd_*``, ``cpl_*``   north   420           493.2         469.7
``key_*``              notch   330           583.2         555.4
``reg_*``              north   4,000         5,972         5,688
=====================  ======  ============  ============  ============

Every input has a minimum external delay of 0, so the chip's hold budget at
each port is its own path delay. The block was timed with every input
driven by ``BUFx2_ASAP7_75t_R``, 5 fF on every output, 28 ps of setup and
8 ps of hold uncertainty and 5% derates early and late.

Sign-off holds every ``clk`` port register within 47.06 ps of the mean
arrival at each corner, and every ``reg_clk`` port register within 500 ps.
The readings are listed below.

==================  ======================  ==================  ==================  ==============================
Level and clock     SS                      TT                  FF                  Run
==================  ======================  ==================  ==================  ==============================
pse_lane, clk       16.7 ps, 0 of 571 over  13.7 ps, 0 over     11.7 ps, 0 over     lane run 17
pse_top, clk        65.6 ps, 13 of 1,815    57.6 ps, 4 over     52.4 ps, 2 over     top run 17, footprint-only ECO
                    over
pse_top, reg_clk    9.0 ps, 0 of 74 over    7.9 ps, 0 over      7.2 ps, 0 over      top run 17, footprint-only ECO
==================  ======================  ==================  ==================  ==============================

The top's ``clk`` port registers therefore do not yet meet the limit, and
the chip's port paths must allow for that skew until the top is signed off.

4.2 Test ports, strap and resets
--------------------------------

The SDC gives the ports that are not registered at the pin the budgets
below.

===============================================  ========================  ==========
Ports                                            Outside, each side        Clock
===============================================  ========================  ==========
``scan_en``, ``test_mode``, ``engine_id``,       a quarter of the period   ``clk``
``scan_in[108:0]``, ``scan_out[108:0]``          (235.3 ps in func,
                                                 2,500 ps in shift)
``scan_in[109]``, ``scan_out[109]``              2,500 ps                  ``reg_clk``
``rst_n``, ``reg_rst_n``                         941 ps of path delay to   --
                                                 the synchronizers, no
                                                 hold check
===============================================  ========================  ==========

The path from ``clk`` to ``scan_out[109]`` is a false path, because the hold
gate on that bit changes only during a test entry.

4.3 Ties
--------

``engine_id[1:0]`` is tied to a constant that differs in each of the chip's
four engines. It enters every IV, so two engines with the same value and
the same key would reuse keystream. Boot software reads it in
``STATUS[5:4]``. ``test_mode`` and ``scan_en`` are held at 0 in functional
operation.

Both AXI4 masters keep at most 8 reads and 8 writes outstanding, use the lane
number as ID (0 to 3) and expect the responses of one ID in order. The engine's
write order rests on each write response coming from the final memory. The
AXI4 signals that the engine does not drive are tied at integration to the
values below (interface specification, section 6).

===========================  ==========  ===============================================
Signals                      Value       Meaning
===========================  ==========  ===============================================
``AWCACHE``, ``ARCACHE``     ``0010``    normal, non-cacheable, non-bufferable
``AWPROT``, ``ARPROT``       ``010``     unprivileged, non-secure, data
``AWLOCK``, ``ARLOCK``       ``0``       normal access
``AWQOS``, ``ARQOS``         ``0000``    no priority
===========================  ==========  ===============================================

After every ``rst_n`` the security processor waits for ``STATUS.READY``,
loads the tree key into slot 0 and the page keys into slots 1 to 3, writes
the base registers and then sets ``CTRL.ENABLE`` (interface specification,
sections 4 and 5).

5 Supply
========

The block has one supply, ``VDD`` and ``VSS``. The top's mesh runs on M7,
M8 and M9 over the whole block outside the notch, and its M9 straps are the
block's supply pins: 64 for ``VDD`` and 64 for ``VSS``, 1.6 um wide and
running north to south, ``VDD`` and ``VSS`` alternating 4 um apart. The 26
straps of each net that lie under the notch stop at y = 239.3 um. The chip feeds them
through bumps of 16 um on a 40 um array from the die's origin, ``VDD`` and
``VSS`` in a checkerboard. The block's drop was analyzed with 50 ``VDD`` and
49 ``VSS`` bump positions, each feeding the two straps beneath it
(``signoff/pse_top.power.toml``, written by the power-grid script on the
frozen outline). The chip's bump map must provide those positions, because
the engine's budget starts there. The lanes' supply pins are M6 straps (31
``VDD`` and 32 ``VSS`` in lane run 17's abstract, 0.288 um wide, 5.4 um
apart for each net), which the top's M7 straps join.

The static drop limit of 3% per rail is split between the levels,
because their drops add (block specification, section 12). The shares and
the figures measured by sign-off are listed below.

=========  ===========================  ========================  ========================  ==============================
Level      Share of the 3%              ``VDD``                   ``VSS``                   Run
=========  ===========================  ========================  ========================  ==============================
pse_lane   1.0% (7 mV) from its M6      0.28% (1.95 mV)           0.32% (2.22 mV)           lane run 17
           pins
pse_top    2.0% (14 mV) from the bumps  1.50% (10.5 mV)           1.26% (8.81 mV)           top run 17, footprint-only ECO
=========  ===========================  ========================  ========================  ==============================

The two levels together take 1.78% on ``VDD`` and 1.58% on ``VSS``. The
analyses assume 2.0 mW for each ``fakeram_256x128``, 1.2 mW for each
``fakeram_256x64`` and 1.5 mW for the ``fakeram7_64x256``, and the top counts
each lane with the 24.25 mW of lane run 17. These SRAM powers are given
figures, not measured ones, so both drops are estimates. The chip's drop up
to the bumps is not part of the engine's 3%.

6 Test
======

6.1 Scan chains
---------------

The engine is fully scanned, with no chain longer than 320 flops and no chain
that mixes clock domains. The chains are listed below (interface
specification, section 9), with their lengths as ``scripts/scan_chains.tcl``
traced them on lane run 17's ECO database and on top run 17's database
after its footprint-only ECO. A lane's chains hold 4,645 flops and the
top's own chains 13,478.

==============  ==============================  ================================
Bits            Chains                          Flops a chain
==============  ==============================  ================================
[63:0]          lanes, sixteen each, lane *k*   283 or 284 (chains 0 to 6 of a
                at bits 16k to 16k+15           lane), 295 or 296 (7 to 15)
[68:64]         top, key port and slots         260 or 261
[108:69]        top, other ``clk`` flops        302 or 303
[109]           top, ``reg_clk`` flops alone    77
==============  ==============================  ================================

Each top chain keeps room for three more flops (at most 317), for the flops
that stepping B adds. A chain of odd length inverts, because the ASAP7 scan
flops have only an inverted output. At 100 MHz a full load of
320 flops takes 3.2 us.

6.2 Test entry
--------------

In the ``shift`` mode ``test_mode`` is 1 and both clocks run at 100 MHz. A
rising edge of ``test_mode`` starts the test entry, which clears every flop
that can hold key-dependent data: the key slots and key port register, the
lanes' key copies, H and E(J0) values, AES state and round keys, GHASH state,
tag compares, the page tags held for the unload and every lane bus register.
The entry ends 19 ``clk`` cycles after the edge. Until then ``scan_en`` is
ignored and every ``scan_out`` bit reads 0, so the tester must keep ``clk``
running and wait at least 20 ``clk`` cycles after raising ``test_mode``
before it shifts. After test, the chip applies ``rst_n`` and the security
processor loads the keys again.

7 Steppings
===========

The two steppings are listed below (block specification, section 13).

==================  ========================================  ========================================
Item                Stepping A                                Stepping B
==================  ========================================  ========================================
admission           a swap waits while an older swap of its   a swap-in to another page of the leaf is
                    leaf is unfinished                        admitted on the copy and counter of the
                                                              one verified swap-out ahead of it
ports and pins      frozen outline, pins and port timing      the same, held by the ECO
views folder        ``pse_top``                               ``pse_top_b``, cell ``pse_top``
database            top run 17's final stage after the        stepping A's routed database after the
                    footprint-only ECO                        functional ECO
sign-off            ``SIGNOFF FAIL`` (slack, clocks,          open, not yet routed
                    electrical)
==================  ========================================  ========================================

Software sees the difference only in the order and time of completions
(interface specification, section 8). Swap-outs still wait in both.

8 Hand-off views
================

``make views`` writes the views of ``pse_lane``, ``pse_top`` and
``pse_top_b``, each in a folder of its own under ``build/views``, from the
level's ECO stage (``eco.odb`` with its GDS, netlist and extraction). It
fails with the name of the missing file when a level's ECO stage has not
been built, and never starts the physical flow itself. The files of one
folder are listed below, where ``CELL`` is ``pse_lane`` or ``pse_top``.

=====================================  ===============================================
File                                   Content
=====================================  ===============================================
``CELL.gds``                           layout, the lanes merged in at the top
``CELL.lef``                           abstract with obstructions on every used layer
``CELL_slow.lib``                      timing model at SS, 0.63 V, 100 C
``CELL_typical.lib``                   timing model at TT, 0.70 V, 25 C
``CELL_fast.lib``                      timing model at FF, 0.77 V, 0 C
``CELL.v``                             gate-level netlist after the ECO
``CELL_slow.spef``                     extraction, named for SS
``CELL_typical.spef``                  extraction, named for TT
``CELL_fast.spef``                     extraction, named for FF
``CELL_func.sdc``                      functional mode constraints
``CELL_shift.sdc``                     scan shift mode constraints
``README``, ``SHA256SUMS``             source, checkout, corners, checksums
=====================================  ===============================================

Each Liberty view is written by a separate OpenROAD process, in the
``func`` mode, with the clocks propagated and without the SDC's port drivers,
because a driver would be counted into every arc. ASAP7 has one extraction
rule set, so the three SPEF files of a level are copies of one extraction.
Each mode's SDC is written by ``write_sdc`` from the block's SDC on that
extraction at SS, with its port delays referred to the register at the mean
clock arrival. The SRAMs have typical views only, which every corner derates
by 10%, so every figure that involves them is an estimate.

The lane figures of this note are read from lane run 17's abstract and
Liberty views that the top reads (``make pse_lane-views`` on the ECO stage),
and the same database feeds the lane's folder of ``make views``. The top's
folder was written from top run 17's database after its footprint-only
ECO, the best so far, which the ECO stage held for the purpose (``make
views-pse_top``, checkout c1254f6, six minutes). ``make views`` reads the
ECO stage as it stands, so that stage must hold the chosen database when
the views are written. Stepping B's views wait for a routed ECO database
without router markers (``runs/stepb_01_eco.rst``).
