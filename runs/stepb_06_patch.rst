.. ---------------------------------------------------------------------
.. stepb_06_patch.rst: stepping B's patch and ECO script for route 6
.. ---------------------------------------------------------------------

==============================================
Stepping B's patch and ECO script for route 6
==============================================

1 Change
========

ECO route 5 missed setup by 481.4 ps at SS on paths that the patch puts
through stepping A's logic (``stepb_05_eco.rst``, section 3). The files of
this record change the four things that section 4 there names.

* ``lend_found`` and ``lend_seen`` no longer take the sequencer's job
  start (``service_start_a``). A job that starts moves the index one cycle
  after the search, so a lent admission now waits while the sequencer is in
  ``SvInfo``.
* The lender's word is read in a second ``AdInfo`` (new flop
  ``lend_phase``), with ``admit_index`` and ``admit_last`` swapped in
  ``AdData`` and swapped back in that ``AdInfo``. Stepping A's read request
  and read index take no new input, so the read-index mux and the OR on
  ``rp_req[0]`` are gone from A's path into ``rp_counter``. A lend takes one
  cycle more than before.
* The ECO script puts every load of a new flop behind a buffer beside it,
  and every new load of a reset net behind a buffer, whatever the load
  estimate says. Old drivers may be resized in place to a larger scan flop
  (the ``blocked`` flops), new gates are sized for 1.25 times their
  estimated load, and a new flop is stitched into a chain right after a
  chain flop on its own leaf buffer instead of last on the chain, so that
  no scan tail crosses the die.
* The patch did not shrink. The 32 terms of ``copy_pending_b`` and of
  ``counter_read_b`` cannot be moved onto existing cells: no net of
  stepping A's netlist holds ``copy_pending | blocked`` or a decode of an
  entry's state below ``Ready`` that the search could share. Offering
  ``blocked`` and ``swap_out`` in their inverted polarity gave 296 and 318
  cells. The scan tail buffers are no longer needed, which frees two
  cells.

2 Patch search
==============

The routed database of top run 20 had to be rebuilt, so the patch search
was run on stepping A's synthesized netlist instead, made by the top's own
synthesis settings from the files of this record in a work folder, with the
lane read from views written at the lane's floorplan stage (synthesis reads
the lane as a black box). The search reports:

.. code-block:: text

   patch: 481 input bits, 103 output bits, 6 nets redriven
   patch: 58 inverters of the database reused
   patch: 285 cells added (4 flops), 106 pins moved
   check: 15992 common endpoints, 0 differ on 2048 random words
   check: abc: Networks are equivalent.  Time =    78.85 sec
   patch: PASS

Route 5's patch had 283 cells on the routed database. Its count there is
not known until the patch search runs on it.

3 Bench
=======

``make stepb-bench`` on the new patch passes design (14 of 14) and bench
(16 of 16 items, ``swap_mbps`` 4,492, ``swap_meet_mbps`` 3,336, the same as
before). The runs took 72 s on a loaded machine. ``make stepb-bad-inputs``
catches all eight bad inputs with the same first failures as before, after
the RTL patches of ``tests/cases/stepb/`` were written again for the new
line numbers and the correction's patch for its new context. ``make
stepb-mutants`` catches 22 of 30 (26 needed) and 17 of 20 in control, with
the same survivors as on the patch of commit 92cbb97, and ``signoff run
signoff/pse_top_b.toml --only design,bench,coverage`` passes with lines at
99.41% (1,852 of 1,863) and branches at 98.45% (1,079 of 1,096).

4 Trial of the ECO script
=========================

The new script was run through placement (``STEPB_SKIP_ROUTE=1``) on a
tree-stage database of the top, made in a work folder from the same files
with the lane views of the lane's floorplan stage, the tree built without
its repair and no extraction, so its timing means nothing. The patch
search on that netlist first gave 309 cells, where the synthesized netlist
gave 285: three inputs found in the other polarity (``status_valid``, a
bit of ``rp_status`` and one of ``launch_entry``) moved ABC's mapping from
339 to 364 cells. The patch search now maps the correction with four
scripts and keeps the smallest, which gave 286 cells there (345 mapped) and
285 on the synthesized netlist. The script then reported:

.. code-block:: text

   stepb_eco.tcl: 286 cells and 4 flops from the patch
   stepb_eco.tcl: u_order_table.admit_borrow... drives 42 loads through eco_b_flop_buffer_0 (BUFx10_ASAP7_75t_L)
   stepb_eco.tcl: u_order_table.lend_found... on chain 16 after u_order_table.second[18] (2.1 um, the same leaf), 304 flops
   stepb_eco.tcl: u_core_reset.g_copy[0].u_stage/_8_ (OA21x2_ASAP7_75t_L, 24.8 fF) drives 15 new loads through eco_b_drive_0
   stepb_eco.tcl: 239 old drivers short of their new loads, 135 resized in place, 10 behind new buffers, 94 left
   stepb_eco.tcl: 300 cells added (4 flops), 0 moved, 6 removed, 297 outside the ECO area

Three new flops went into a chain beside a flop of their own leaf, and
``admit_borrow`` beside one of another leaf 48.7 um away, since its leaf
holds no chain flop. 49 of the 135 cells resized in place were scan flops,
22 of them ``blocked`` flops, and ``blocked[10]`` took a buffer. The first
run of the trial stopped at the final placement check: with no new buffer
the legalizer had not run after the resizes, and the fillers overlapped
the wider cells. The legalizer now runs in any case.

5 Not run
=========

No ECO route and no sign-off of these files has run. Route 6 starts from
top run 20's ECO database once that is rebuilt (``make pse_top-eco``).
