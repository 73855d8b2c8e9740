.. ---------------------------------------------------------------------
.. integration.rst: notes for placing Styrax-PSE in the chip
.. ---------------------------------------------------------------------

=================================
Styrax-PSE integration notes
=================================

Styrax-PSE is delivered as one hard block, ``pse_top``, with its four lanes
already inside. The chip places four engines. Each needs the clocks, resets,
strap and connections below, and its ports behave as the interface
specification (``interface.rst``) states.

1 Clocks and resets
===================

``clk`` must be 1.0625 GHz and ``reg_clk`` 100 MHz, with no phase relation
between them, so the chip constraints treat them as asynchronous. In the
``shift`` mode both run at 100 MHz. ``rst_n`` is asserted asynchronously and
must stay low for at least 32 ``clk`` cycles while ``clk`` runs.
``reg_rst_n`` must stay low for at least 4 ``reg_clk`` cycles. The two may be
applied in any order (interface section 2).

A reset abandons the engine's outstanding AXI4 transactions, even in the
middle of a burst. The interconnect ports facing ``host_`` and ``lmem_`` must
therefore be reset with ``rst_n``, or must drop the engine's transactions, so
that no response of a transaction from before the reset arrives once
``rst_n`` has been released for 4 cycles.

2 Engine number
===============

``engine_id[1:0]`` is tied to a constant that differs for each of the chip's
four engines. It enters every IV, so two engines with the same value and the
same key would reuse keystream. Boot software can read it in ``STATUS[5:4]``.

3 Keys and the security processor
=================================

After every ``rst_n`` the security processor waits for ``STATUS.READY``,
loads the tree key into slot 0 and the page keys it needs into slots 1 to 3,
writes the base registers, and then sets ``CTRL.ENABLE``. Every key loaded
after a reset must be new, because the counters and versions restart at 0 and
the IVs would repeat under an old key. Pages swapped out before the reset
cannot be swapped in again.

The tree key is loaded only after a reset. A page key may be replaced during
traffic. The load then holds ``key_ready`` and ``cmd_ready`` low until every
earlier command of its slot has completed (interface section 4).

4 AXI4 masters
==============

Both masters keep at most 8 reads and 8 writes outstanding, use the lane
number as ID (0 to 3) and expect responses of one ID in order. The engine's
write order rests on each write response coming from the final memory. The
AXI4 signals that the engine does not drive are tied at integration to the
values listed below.

===========================  ==========  ===============================================
Signals                      Value       Meaning
===========================  ==========  ===============================================
``AWCACHE``, ``ARCACHE``     ``0010``    normal, non-cacheable, non-bufferable
``AWPROT``, ``ARPROT``       ``010``     unprivileged, non-secure, data
``AWLOCK``, ``ARLOCK``       ``0``       normal access, no exclusive
``AWQOS``, ``ARQOS``         ``0000``    no priority
``AWREGION``, ``ARREGION``   ``0000``    single region
user signals                 0           none used
===========================  ==========  ===============================================

5 Outline and the security processor
====================================

The block is a rectangle with its northeast corner, 40% of the width by 35% of
the height, cut out. The frozen outline is a die of 514.944 x 369.630 um with
a 205.956 x 129.330 um notch, whose corner stands at (308.988, 240.300) um
from the die's origin (``spec.rst``, section 10). The notch holds no cells, wires or pins of the
engine on any layer, so the security processor is placed in it. The key port
pins are on the notch's west edge.

The engine routes signals on M1 to M7 and its supply mesh on M7 to M9, so no
chip wire crosses the block outside the notch. The mesh is fed at bump
positions on M9. The chip's bump map must supply those positions, because
the engine's static drop budget (2.0% at the top, 1.0% in the lanes) starts
there.

6 Test
======

The ``scan_in`` and ``scan_out`` bits are listed below.

===========  ========================================================
Bits         Chains
===========  ========================================================
[63:0]       lanes, sixteen each, lane *k* at bits 16k to 16k+15
[108:64]     top, ``clk`` domain (the key port on bits 64 to 68)
[109]        top, ``reg_clk`` domain alone
===========  ========================================================

No chain is longer than 320 flops. In the ``shift`` mode ``test_mode`` is 1
and both clocks run at 100 MHz. A rising edge of ``test_mode`` starts the
test entry, which clears every flop that can hold key-dependent data. The
tester must wait at least 20 ``clk`` cycles after raising ``test_mode`` before
it shifts, because the entry ends 19 ``clk`` cycles after that edge. ``scan_out`` reads 0 and ``scan_en`` is ignored until
then. After test, the chip applies ``rst_n`` and loads the keys again.

7 Hand-off views
================

Make builds the views below from a clean checkout, once for stepping A and
once for stepping B: GDS, LEF abstract, Liberty at the slow, fast and typical
corners, gate-level netlist, SPEF and the SDC of each mode (``func`` and
``shift``). The SRAMs have typical views only, so the timing views carry
their 10% derate and every figure resting on them is an estimate. The record
of each cycle-exact RTL change made for the lane's round loop, with its slack
before and after, is kept in ``runs/``.

8 Ties and constraints
======================

What the chip must tie or constrain at each engine is listed below. The
external delays count from the mean clock arrival at the engine's port
registers, as the engine's Liberty view gives it.

=============================  ================================================
Port                           Tie or constraint
=============================  ================================================
``engine_id[1:0]``             constant, different in each engine
``test_mode``, ``scan_en``     0 in functional mode
``scan_in[69:0]``              chip scan network, or 0 if not stitched
unlisted AXI4 signals          section 4
``host_*``                     at most 510 ps outside, west edge
``lmem_*``                     at most 380 ps outside, south and west edges
``cmd_*``, ``cpl_*``           at most 420 ps outside, north edge
``key_*``                      at most 330 ps outside, notch's west edge
``reg_*``                      at most 4 ns outside, north edge
``rst_n``, ``reg_rst_n``       asynchronous, minimum lengths of section 1
``reg_alarm``                  synchronous to ``reg_clk``
=============================  ================================================
