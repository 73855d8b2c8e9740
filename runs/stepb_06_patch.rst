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

5 Completion hold
=================

The patch above still stood on stepping A's job selection in one place. A
lent swap-in must not complete before its source is freed, or the swap
behind it is admitted on the counter before the source's write-back, and
the patch held it with a ``!blocked[i]`` term in ``done_vec[i]``. That put
an OR cell (``copy_pending | blocked``) and a new load of each ``blocked``
flop on the path from the entries' states through the sequencer's
priority pick into ``service_index`` and ``leaf_entry``.

The term is gone. ``copy_pending`` is now set while an entry is blocked and
cleared with ``blocked`` when its predecessor is freed, so a lent swap-in
reaches ``Done`` with ``copy_pending`` set and waits as for an unread copy.
``done_vec`` is stepping A's own. Only blocked entries change, and in
stepping A a blocked entry is always in ``Wait``, where ``copy_pending`` is
read by nothing. The next blocked bit is written once in the per-entry
logic (``blocked_next``) for both registers. In the correction this is
``blocked_d | (~blocked & copy_pending_d)`` on each ``copy_pending`` D
input, one AO21 on the flop's inverted output. It sits after stepping A's
next-state logic of ``copy_pending``, a path from registers that ends at
that flop, and loads each ``blocked`` flop's D net and output once.

Two other forms were tried on the same netlist first. A select of
``blocked_d`` or ``copy_pending_d`` by ``blocked`` needs both polarities
of ``blocked``, which the database does not hold for 21 entries, and gave
306 cells. Setting ``copy_pending`` only at a lent classification, through
the loads of ``admit_fresh``, failed the check: three of those loads also
reach the launcher's queue and ``admit_state``, so they keep stepping A's
value. The patch search on stepping A's synthesized netlist, made as in
section 2, then reports:

.. code-block:: text

   patch: 545 input bits, 103 output bits, 6 nets redriven
   patch: 53 inverters of the database reused
   patch: 286 cells added (4 flops), 105 pins moved
   check: 15992 common endpoints, 0 differ on 2048 random words
   check: abc: Networks are equivalent.  Time =    48.97 sec
   patch: PASS

The select of ``counter_bus`` by ``admit_borrow`` stays. It stands between
``u_counter_store.read_data``, a clock-gated register, and the entries'
``counter_q`` inputs, and moving it to ``read_data``'s D input would put it
on the SRAM read path instead, with a change of that register's clock
gate. Whether it meets timing is for the route to show.

On the new patch ``make stepb-bench`` passes design (14 of 14) and bench (16
of 16 items, ``swap_mbps`` 4,492, ``swap_meet_mbps`` 3,336, 48 s of
simulation). ``bad_done.patch`` now leaves out the hold on ``copy_pending``,
and ``make stepb-bad-inputs`` catches all eight bad inputs, that one with
"leaf 00000065 read after swap 1 had its update" in
``b_swap_behind_borrower`` as before. ``make pse_top_b-patch-bad`` refuses
the wrong correction on the same netlist.

A source can be freed in the very cycle in which a borrow reads its word
(the second ``AdInfo``), when its counter write-back ends just as the
borrow starts. Its swap-in's ``blocked`` bit has then fallen before
``AdLend``, and the lend goes on with ``copy_pending`` clear, which is right
since nothing is left to wait for. A form that set ``copy_pending`` at a
lent classification instead would leave it set for good. The new bench case
``b_lend_source_freed`` sweeps a swap-in's issue over ten cycles around its
source's leaf-write answer. Built with ``LEND_RACE_PROBE``, which counts
the order table's cycles with ``admit_borrow``, ``lend_phase`` and
``free_valid`` in ``AdInfo``, it saw 4 such cycles and passed, with 7 of 10
swap-ins lent. On ``bad_freed.patch``, which sets ``copy_pending`` at a
lent classification, it fails with "swap-in 14 page 10b9 still open three
page times after its source completed".

6 Hold paths
============

Four of stepping A's registers took B's value through a select after A's
own next-state logic. For ``service_index`` (``leaf_entry``) that select
read the sequencer's job start (``service_start_a``), so the index's next
state was decided through A's job selection in the same cycle, and the
index's D input took a new mux behind A's priority pick. For
``admit_index``, ``admit_last`` and ``admit_lane`` the select came from
registers, but the mux still stood behind A's admission pick.

A loads each of these registers only when its own job or admission starts,
and B changes them only in cycles where A holds them: the index steps only
while the sequencer is idle, where A's start then overrides the step, and a
borrow starts or swaps indices only where A's admission start is held off.
The correction now drives the hold inputs of their enable muxes instead
(the loads of each register's output that reach its own D input alone), so
A's pick and start reach the D inputs as in stepping A, and the job start
is no longer an input of the correction. The patch search reports:

.. code-block:: text

   patch: 529 input bits, 103 output bits, 6 nets redriven
   patch: 57 inverters of the database reused
   patch: 284 cells added (4 flops), 105 pins moved
   check: 15992 common endpoints, 0 differ on 2048 random words
   check: abc: Networks are equivalent.  Time =    38.67 sec
   patch: PASS

The RTL patch did not change, so the bench and bad-input runs of section 5
stand. ``make pse_top_b-patch-bad`` still refuses the wrong correction.
``make stepb-mutants -j 3`` on this RTL catches 22 of 30 (26 needed) and 17
of 20 in control, with the survivors of the earlier patch (4, 6, 12, 15,
17, 19, 24 and 26, and 93, 100 and 104 in control).

The other selects that B adds after A's logic have selects from registers
and stand where A's value is not held: ``admit_state`` (``AdData`` and the
second ``AdInfo``), ``admit_leaf`` (``AdData``), ``rp_src`` (the
launcher's read of the lent swap-in) and ``counter_bus``. ``rp_src``'s
select stands behind the read port's 32-way select, the path on which
stepping A keeps +2.1 ps into ``rp_counter`` at TT and FF in route 5.

7 Not run
=========

No ECO route and no sign-off of these files has run. Route 6 starts from
top run 20's ECO database once that is rebuilt (``make pse_top-eco``).
