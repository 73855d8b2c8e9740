.. ---------------------------------------------------------------------
.. stepb_05_eco.rst: stepping B's ECO with the registered search
.. ---------------------------------------------------------------------

=============================================
Stepping B's ECO with the registered search
=============================================

1 Change
========

In ECO route 4 the worst setup path ran from ``u_order_table.leaf_entry[4]``
(``service_index``) through the 32 ``pred`` compares, their OR tree and
the lender select back into ``leaf_entry[1]``, since the index stepped on
the search's result in the same cycle. The patch of commit 92cbb97
registers the whole search in ``lend_found`` and adds ``lend_seen``, set
after an idle cycle in which the index held. The index steps on
``lend_seen && !lend_found`` or a refused lend, one entry every second idle
cycle. A job's last cycle does not count as a search, since a leaf write's
acknowledge makes the job's own entry a lender: without that rule
``b_copy_source_reused``, ``b_lend_during_update`` and ``b_source_dies``
failed on the bench (not lent).

The ECO script was changed in two places. The new loads of the reset root
(``core_rst_n``) and of its inverter are buffered ahead of other old
drivers, and an old driver resized in place must gain drive and keeps its
SLVT flavour, since route 4 had moved the reset root's ``OA21x2`` from SLVT
to LVT at the same drive.

2 ECO route 5
=============

``make STEPB_A_STAGE=eco STEPB_ECO_CORES=12 pse_top_b-eco`` on top run 20's
ECO stage, with the files of commit 92cbb97. The script reports:

.. code-block:: text

   stepb_eco.tcl: 283 cells and 3 flops from the patch
   stepb_eco.tcl: 235 old drivers short of their new loads, 77 resized in place, 15 behind new buffers, 143 left
   worst slack max -416.25   (placement estimate, before the SLVT swaps)
   stepb_eco.tcl: 3668 cells swapped to SLVT
   worst slack max -24.79    worst slack min -140.74
   stepb_eco.tcl: 300 cells added (3 flops), 0 moved, 5 removed, 297 outside the ECO area

The reset root's first buffer took 20 new loads. The detailed route read
46,397 violations after its first pass and 0 at its last, in 1 h 35 min at
12 threads (peak 37.6 GB), against 63 min for route 4. The routed netlist
passes the patch search's check (15,991 endpoints, ABC cec), and the
compare-to-enable path keeps +258.7 ps (``make own-compare-enable-b``).
The picture is ``stepb_05_units.png``.

3 Sign-off
==========

Sign-off read the route with every check but drc, coverage, mutants and
gatesim, with ``--record`` (``stepb_05_signoff.txt``). The figures of the
three layouts are listed below.

========================  ======================  ======================  ======================
Figure                    Stepping A, top run 20  Stepping B, route 4     Stepping B, route 5
========================  ======================  ======================  ======================
setup, func SS            -53.4 ps (105)          -355.7 ps (535)         -481.4 ps (909)
setup TNS, func SS        -1.64 ns                -48.3 ns                -109.7 ns
setup, func TT            met                     -53.8 ps (40)           -176.4 ps (109)
setup, shift SS           -134.0 ps (334)         -229.1 ps (733)         -304.7 ps (855)
hold, func FF             -101.6 ps (557)         -108.1 ps (633)         -106.4 ps (645)
slew pins, SS             192                     123                     294
========================  ======================  ======================  ======================

The search's own path is gone: no failing path now runs from
``leaf_entry`` through the compares into ``leaf_entry``. Setup is worse
all the same, and the endpoints that miss fall in three groups by their
start.

* 153 paths start at ``blocked[i]``. Each ``blocked`` flop (SDFHx1) takes
  two new loads, ``lend_vec`` and the ``copy_pending`` term of ``done_vec``,
  and ``blocked[10]`` drives 38.6 fF at 500 ps of slew. Through A's job
  selection the path reaches ``leaf_entry`` (-359.2 ps), ``admit_last``
  (-278.4 ps) and, through ``service_start_a`` in ``lend_keep``,
  ``lend_found`` (-481.4 ps) and ``lend_seen`` (-362.8 ps).
* 113 paths start at ``admit_borrow``, a new flop (SDFHx1, 42 loads,
  38.0 fF, 184 ps), whose read-index mux (``lend_read ? admit_last :
  admit_index``) stands in stepping A's read path into ``rp_counter``. A
  keeps +2.1 ps there, route 4 read -314.6 ps and route 5 -479.6 ps.
* 307 paths start at the core reset's second stage and run through the
  reset root's inverter (43.8 fF, 295 ps at SS), which takes three new
  loads at the order table that the script did not count as short. Every
  signal net is routed again from its guide, and the reset tree's wires
  came out longer than in route 4, whose worst such path read -66.2 ps.

The script placed 15 driver buffers against 235 short old drivers, because
the patch's 283 cells leave 17 of the 300 allowed. New flops are not sized
and get no buffer. The placement estimate (-24.8 ps after the SLVT swaps)
did not foresee any of this, so it cannot judge an ECO route here.

4 Next
======

The mend of the search stands. What the next route needs, from the paths
above:

* The lender's read takes the existing read path. ``admit_index`` and
  ``admit_last`` swap their values for the read in ``AdData`` and swap back
  for ``AdLend``, so that no mux stands between ``admit_index`` and the
  read decode.
* ``lend_found`` and ``lend_seen`` take no term of A's job-start decision.
* The new flops' loads and every new load of a reset net go behind
  buffers, whatever the load estimate says.
* The patch shrinks, so that buffers fit under the 300 cells: the 32 terms
  of ``copy_pending_b`` and the 32 of ``counter_read_b`` are a fifth of it.

The ECO script of commit 92cbb97 also refused RVT-to-LVT resizes at the
same drive, which route 4 had made; the following commit allows them again.
None of this was routed.
