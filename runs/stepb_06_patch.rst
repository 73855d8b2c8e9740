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
the same survivors as on the patch of commit 92cbb97.

4 Not run
=========

No ECO route and no sign-off of these files has run. Route 6 starts from
top run 20's ECO database once that is rebuilt (``make pse_top-eco``).
