.. ---------------------------------------------------------------------
.. stepb_04_eco.rst: stepping B's ECO on top run 20
.. ---------------------------------------------------------------------

==================================
Stepping B's ECO on top run 20
==================================

1 Change
========

The earlier patch held one lender, armed when the service sequencer took a
swap-out's first leaf write. A swap-in behind a second verified swap-out
waited for the write-back, which ``b_lend_two_leaves`` shows:

.. code-block:: text

   [cycle 241505] ERROR swap-in 84 page 70c1: 0 of 9 tag and page reads and 0 leaf reads
                  issued while the leaf write of swap-out 82 was outstanding

The patch of commit f31df73 lets every verified swap-out lend from the
issue of its leaf write until it is freed. The idle sequencer steps
``service_index`` through the entries, and stepping A's ``pred`` compares
against it find each waiting swap-in (top microarchitecture, section 3.7).
Three forms were sized by the patch search on top run 20's ECO netlist
before one was routed.

=================================================  =======  =====  ==============
Form                                               Cells    Flops  swap_meet_mbps
=================================================  =======  =====  ==============
lender checked in the search, ``lend_ready`` kept  309      3      3,336
lender checked on the read port in ``AdData``      320      2      3,034
lender checked in the search, a lane result in     291      2      3,336
``AdLend`` refuses the lend (routed)
the same, correction mapped by two ``amap`` passes 280      2      3,336
=================================================  =======  =====  ==============

The second form lets the search try entries that do not lend yet, and the
refused tries cost the admission its cycles.

2 ECO route 4
=============

``make STEPB_A_STAGE=eco pse_top_b-eco`` on top run 20's ECO stage, 12
threads. The script reports:

.. code-block:: text

   stepb_eco.tcl: 280 cells and 2 flops from the patch
   stepb_eco.tcl: 239 old drivers short of their new loads, 80 resized in place, 18 behind new buffers, 141 left
   stepb_eco.tcl: 3748 cells swapped to SLVT
   stepb_eco.tcl: 300 cells added (2 flops), 0 moved, 5 removed, 294 outside the ECO area
   stepb_eco.tcl: 300 cells inserted or displaced, limit 300

The detailed route started from 43,195 violations and ended with 0 after
ten iterations, in 62 min 47 s and 37.9 GB at its peak. ``make
pse_top_b-eco-check`` passes on the routed netlist (15,990 endpoints, ABC
cec). The compare-to-enable path keeps +258.8 ps (``make
own-compare-enable-b``). The picture is ``stepb_04_units.png``.

3 Sign-off
==========

Sign-off read the route with every check but drc, coverage, mutants and
gatesim (``stepb_04_signoff.txt``): ``SIGNOFF FAIL``, 23 passed, frozen
(300 inserted, 0 moved) and goals among them. Open are slack, clocks and
electrical, and record errs for want of a row in ``signoff.csv``.

========================  ======================  ======================
Figure                    Stepping A, top run 20  Stepping B, route 4
========================  ======================  ======================
setup, func SS            -53.4 ps (105)          -355.7 ps (535)
setup, shift SS           -134.0 ps (334)         -229.1 ps (733)
hold, func FF             -101.6 ps (557)         -108.1 ps (633)
slew pins, SS             192                     123
clock-pin slew, TT        239.5 ps (202)          252.3 ps (202)
power                     156.4 mW                156.75 mW
========================  ======================  ======================

The worst setup path runs from ``u_order_table.leaf_entry[4]`` to
``leaf_entry[1]``: the index's next state waits on the 32 ``pred``
compares, their OR tree and the hold decision in one cycle, and the new
cells stand among fixed ones. Registering the step decision, so that the
index moves one cycle after a search that found nothing, is the next
change. It was not made, because it changes the patch and needs another
route. Hold, slew and clock misses are stepping A's.
