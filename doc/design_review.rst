.. ---------------------------------------------------------------------
.. design_review.rst: review findings against the plan and their fixes
.. ---------------------------------------------------------------------

=================================
Styrax-PSE design review
=================================

1 Findings
==========

The plan was reviewed before any design work by readers who had no part in
it. They worked concrete cases through it and reported only faults they could
show. R1 to R14 came from the first reading, and R15 to R20 from a second
reading of the fixed plan. R21 to R25 came from a reading of the clock budget
(spec section 9.4), which also found the outline out of date. Every fix below
is in the specification (``spec.rst``) or the interface specification
(``interface.rst``). Runs marked planned or not yet run do not exist yet, and
the entry says what they must show.

The findings are listed below. Bench runs are named by their ``+test`` value
on the lane bench or the top bench.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With the leaf taken from page[15:4], consecutive pages 0x0100 to
       0x010F fall in one leaf. They run one at a time, and the engine moves
       4,096 B x 1.0625 GHz / 3,915 cycles = 1,112 MB/s.
     - high
     - Leaf is page[11:0] and slot page[15:12], so pages of one leaf are
       16 MB apart.
     - Top bench ``workload``: consecutive pages 0x0100 to 0x010F out and
       back in, ``swap_mbps`` of at least 4,400.
   * - R2
     - A swap waiting for its leaf sat at the head of the command queue and
       held up commands for other leaves.
     - high
     - Waiting swaps stay in the order table, ordered by age within a leaf,
       and later commands pass them.
     - Top bench ``order_pass``: two swaps on one leaf, then swaps on other
       leaves that complete first. Top bench ``table_full``: the order table
       filled with waiting swaps. Deadlock freedom in both Murphi models.
   * - R3
     - The counter SRAM powers up with any value (all ones in gate
       simulation). The first swap-out reads a counter about to wrap, and no
       leaf MAC in the host can match.
     - high
     - The counters are cleared in 256 cycles after ``rst_n`` with
       ``cmd_ready`` low. A counter of 0 means a leaf never written.
     - Top bench ``regs``: a first swap-out and a refused swap-in straight
       after reset, and counter store addressing. Gate simulation from
       all-ones memories in sign-off.
   * - R4
     - A host that replays an old leaf block with its old page and tag passes
       both page-tag compares, so one fault in a single leaf-MAC compare
       defeats replay protection.
     - high
     - The leaf-MAC compare is duplicated like the page-tag compare, and
       release and commit need every compare.
     - Lane bench ``checks`` (replay of the first leaf, page and tag against
       the current counter). Top bench ``replay`` with the page withheld.
       Mutants in both compare copies. Lane fault runs ``+test=faults`` on
       five job kinds, outside sign-off (verification section 8): each
       compare copy, the decision code and the release gate forced in each
       cycle of the check (``make own-lane-faults``). All 1,650 jobs pass,
       and no bad job is released. Before the two RTL fixes that these runs
       called for, 34 jobs failed on a wrong status or on ``FAULT`` without
       ``fault``.
   * - R5
     - With the counter already incremented, a leaf write that gets SLVERR
       leaves all 16 pages of the leaf unverifiable. Rolling the version back
       instead reuses an IV.
     - high
     - The counter is written only after the leaf write's OKAY, versions
       never roll back, and one retry is made from the in-flight copy. A leaf
       that still fails is marked dead and raises the alarm.
     - Top bench ``errors``: SLVERR then OKAY, and SLVERR twice ending in
       ``LEAF_DEAD``. Top bench ``page_write_fails_twice``: a failed page or
       tag write still uses up its version.
   * - R6
     - Under stepping B, a swap-in of page 0x0123 while its own swap-out waits
       for write responses is admitted on the old copy, and the superseded
       page can be released. Adding the slot field in the ECO costs 128 flops
       against three.
     - high
     - Stepping A stores slot and operation in every entry, and B admits only
       swap-ins to another slot.
     - Cycle-level Murphi model with the stepping-B switch. Stepping-B bench
       ``b_swapin_same_page`` (planned).
   * - R7
     - With 256 bits each way, the buses of the two lanes under the notch and
       the key wires need about 1,304 horizontal tracks in the corner strip,
       76% of its 1,720 on M4 and M6 before the straps (spec section 11.3).
     - high
     - Each lane bus is 128 bits each way. Key pins sit at the notch's west
       edge, local-memory pins at the southwest corner, and each bus has one
       register stage where it enters the hub (spec section 11).
     - Global route of the top in the first full pass, with overflow and
       congestion map in ``runs/`` (planned).
   * - R8
     - Five overhead blocks made a page 3,915 cycles against 3,956 allowed,
       leaving 41 cycles to hide the host latency, and dispatch waited for an
       idle lane.
     - medium
     - H is kept for each key (three overhead blocks, 3,885 cycles,
       4,480 MB/s), and a lane takes its next job into its free page buffer.
     - Top bench ``workload`` with the latencies of interface section 11,
       printing ``swap_mbps`` in 10^6 bytes a second.
   * - R9
     - At w = 8 a block takes 16 cycles, which fails ``block_cycles`` and
       gives 4,201 MB/s with three overhead blocks.
     - medium
     - w is 16 or 32. If neither brings the lane near 27,000 cells, the
       planned size is corrected.
     - Lane bench ``workload`` (``block_cycles``) and ``slots`` (back-to-back
       spacing). First-synthesis cell count table in ``runs/`` (planned).
   * - R10
     - One page key loaded into two of the chip's four engines gives the same
       IV (page 0, version 1) in both, which reuses keystream and reveals H.
     - medium
     - A static ``engine_id`` strap enters both IVs, and new keys are required
       after every reset.
     - Lane bench ``swaps``, ``checks`` and ``keys`` against model vectors
       with ``engine_id`` 1, 2 and 3.
   * - R11
     - The top's units need about 7,500 flops (2,700 um2 as scan flops)
       against 2,000 um2 planned for all its cells, and a lane needs at least
       2,500 flops and mostly XOR logic.
     - medium
     - The estimates are 3,500 um2 (top) and 3,200 um2 (lane), and the outline
       is derived again from the first synthesis.
     - First-synthesis area table in ``runs/`` (planned) and spec section 10.
   * - R12
     - The locked cell counts are twice each level's planned size.
     - medium
     - Not adopted. The locked count is a ceiling, because synthesis settings
       alone move the count by about half. The planned sizes are held by the
       project's own count and by the choice of w.
     - First-synthesis cell count against 27,000 and 16,000 (planned).
   * - R13
     - Load slot 1, set ``test_mode`` and ``scan_en`` and shift 320 clocks.
       The key slots, the lanes' keys and their H and E(J0) values appear on
       ``scan_out``.
     - high
     - Replaced by the test entry of R16.
     - Scan shift simulation of every chain (planned, as R16).
   * - R14
     - Under stepping B a swap-in admitted on entry E0's copy waits for the
       single-port store. E0's last write response frees it, E0 goes to
       another leaf, and its fetch overwrites the copy, so an honest page
       fails and raises the alarm.
     - medium
     - The cycle-level model includes the single-port store. An entry and its
       copy stay unchanged until pending reads of it finish (R17 replaces the
       read in the admit cycle).
     - Cycle-level Murphi model with the stepping-B switch. Stepping-B bench
       ``b_copy_source_reused`` (planned).
   * - R15
     - Pages 0x0005 and 0x1005 belong to leaf 0x005. A swap-out of 0x0005 is
       in flight and verified and a swap-out of 0x1005 waits. Stepping B
       admits a younger swap-in of 0x1005 on the first copy and returns data
       older than the waiting swap-out.
     - high
     - B admits a swap-in only if the in-flight swap-out is the only older
       entry that holds the leaf (spec section 13.1). Not built yet, since it
       is part of the ECO.
     - Cycle-level Murphi model with the stepping-B switch. Stepping-B bench
       ``b_swapin_behind_waiting_swapout`` (planned).
   * - R16
     - Key-dependent data also sits on ordinary chains (AES state, key port
       register, lane bus stages). A clear held for as long as ``test_mode``
       is 1 leaves the protected flops untestable.
     - high
     - A rising edge of ``test_mode`` starts a 16-cycle entry that ignores
       ``scan_en``, holds ``scan_out`` at 0 and clears every flop that can
       hold key-dependent data. Afterwards they shift and capture normally
       (interface section 9).
     - Scan shift simulation of every chain: load a key, raise
       ``test_mode``, shift every chain, find no key bit on ``scan_out``, then
       shift and capture through the cleared flops (planned). Lane bench
       ``reset``: ``scan_out`` held at 0 through a test entry.
   * - R17
     - Stepping B cannot read the 512-bit leaf copy in one admit cycle from
       the single-port 256-bit store, and three flops cannot hold it.
     - high
     - In stepping A every leaf read goes through a stored source-entry index,
       and an entry and its copy stay unchanged until pending reads of it
       finish. B then only selects another index (spec section 3.2).
     - Cycle-level Murphi model with the single-port store and the stepping-B
       switch. Stepping-B bench ``b_copy_source_reused`` (planned).
   * - R18
     - A swap-out from frame F and a later swap-in of another leaf to F may
       run in either order, so the swap-out can encrypt what the swap-in
       wrote.
     - medium
     - No hardware order, because tracking frames would hold back unrelated
       swaps. Swaps of different leaves are unordered, software waits for
       completions before reusing a frame, and a completion comes only after
       the last write response (interface section 8).
     - Top bench ``frame_reuse``: frames reused as soon as their swaps
       complete, with write responses delayed. Every top run checks that no
       completion comes before the last write response of its swap.
   * - R19
     - A key load while commands of its slot are in flight reaches the lanes
       between their jobs, so a swap accepted before the load can run partly
       or wholly under the new key.
     - medium
     - A key load holds ``key_ready`` and ``cmd_ready`` low until every
       earlier command using the slot has completed, slot 0 counting as used
       by every swap (interface section 4).
     - Lane bench ``keys``. Top bench ``keys``: a page-key and a tree-key load
       during traffic, each command checked against the key of its
       acceptance.
   * - R20
     - A swap-out's entry was freed at its last write response, before the
       counter write-back. A waiting swap of the same leaf then read the old
       counter, and its leaf MAC reused an IV under the tree key.
     - high
     - An entry is freed only after all its write responses and its counter
       write-back (spec section 3.1, interface section 8).
     - Both Murphi models. Top bench ``free_after_writeback``: two swap-outs
       of one page while the write-backs of three other leaves of its counter
       bank meet it, versions 1 and 2 under counters 1 and 2.
   * - R21
     - Each SRAM input's hold is mended by a delay cell (39 ps at FF, 56 to
       84 ps at SS with its load), which also sits on the compare-to-enable
       setup path. The 5% derate below the common clock point adds 8 to
       35 ps. Together they take 67 to 123 ps of the 94.1 ps that stepping A
       keeps for stepping B, before any skew.
     - high
     - The reserve is measured after hold repair, and the counter banks and
       the compare's launch flops hang on one clock branch with about 10 ps
       of skew (spec sections 9.1 and 9.4).
     - The project's compare-to-enable script (``scripts/compare_enable.sh``)
       on the routed top after hold repair, at least 94.1 ps (not yet run).
   * - R22
     - The clock-pin slew was budgeted at 60 ps at TT, which is sign-off's
       bar, at a corner that the flow does not load (it loads SS and FF).
       Three stepping-B flops (about 3 fF) take a 55 ps leaf to 60.7 ps, and
       the frozen clock tree cannot be repaired.
     - high
     - The tree is built to about 68 ps at SS (about 56 ps at TT), the
       project's clock report reads TT, and the leaf buffers in the ECO area
       are held to 50 ps at TT (spec section 9.4).
     - The project's clock report (``scripts/clock_report.sh``) at TT on the
       routed stepping-A top, and
       ``signoff run signoff/pse_top_b.toml`` on stepping B (neither run
       yet, and the stepping-B configuration is not written yet).
   * - R23
     - The added flops fail the check of the frozen clock tree, and
       separate goals on inserted and on displaced instances would allow 600
       of them against the 300 of the ECO rules.
     - medium
     - The added flops are excepted from the frozen tree by name, with a
       reason. One goal holds ``cells_added + cells_moved`` to at most 300,
       the clock cells are locked during the ECO's legalization, and the
       lanes are held by the floorplan.
     - ``signoff run signoff/pse_top_b.toml`` on stepping B, with its
       ``[frozen]`` table and goals (not yet run).
   * - R24
     - Port-register skew that is met at SS fails at FF. Wire delay does not
       shrink at FF while buffers speed up, so the port registers farthest
       from the clock port drift about 24 ps later against the mean.
     - medium
     - Those registers are built to about 35 ps at SS, and the 47 ps bar is
       checked at SS, TT and FF (spec section 9.4).
     - Sign-off's port-register skew at SS, TT and FF on a top built to this
       budget (not yet run).
   * - R25
     - The outline in spec sections 10 and 11 was the first one (a
       508.896 um top die and 103.464 um lanes), while the frozen RTL gives a
       514.944 x 369.630 um die and 104.976 um lanes.
     - low
     - The frozen outline is stated once in spec section 10, and the region
       table of section 11.1 and the lane and strip figures of section 11.3
       are derived from it, with the figures read from the floorplan
       databases.
     - The project's floorplan check (``scripts/check_floorplan.tcl``) on the
       placed top of top run 10, which has the frozen outline: passes, with
       the notch of 206.0 x 129.3 um empty and channels of 11.664 um. The
       check reads the outline from the database and holds no outline
       figures of its own.

2 Lesser doubts
===============

Some doubts were raised without a failing case. How the specification settles
each is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Doubt
     - Settlement
     - Where
   * - Loaded keys reaching ``scan_out`` in test mode
     - The test entry of R16 clears every key-dependent flop before any
       shift.
     - interface 9, spec 6
   * - Reloading the tree key invalidates every leaf block in the host
     - The tree key is reloaded only after a reset, which clears the counters
       and so every leaf block anyway.
     - interface 4
   * - 64-bit base registers written as two words
     - Base registers take writes only while ``CTRL.ENABLE`` and
       ``STATUS.BUSY`` are 0, so no swap sees half a base.
     - interface 5.2
   * - Swap-out from a local frame followed by a swap-in to it
     - Unordered across leaves. Software waits for the completion (R18).
     - interface 8
   * - ``rst_n`` in the middle of an AXI burst
     - The masters abandon their transactions, hold every valid at 0 and every
       ready at 1, and the interconnect returns nothing of them 4 cycles after
       the release. The fabric ports facing the engine are reset with it.
     - interface 2.2, integration 1
   * - Clock insertion at the lane edge against hold
     - The top's tree is balanced to the lane's routed views, the lane keeps
       10 ps of hold slack at its edge, and flat timing checks both corners.
     - spec 9.3
   * - Hold buffers on the top's SRAM inputs
     - The top has 8 x 74 + 264 = 856 SRAM inputs, each needing about one
       delay cell. They are counted in the placed cell count, not in the
       synthesis estimate.
     - spec 9.3
