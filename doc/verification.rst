.. ---------------------------------------------------------------------
.. verification.rst: testbenches and run plan of Styrax-PSE
.. ---------------------------------------------------------------------

=======================================
Styrax-PSE verification
=======================================

1 Testbenches
=============

Styrax-PSE is verified by two self-checking testbenches written from the
interface specification (``interface.rst``), not from the RTL. The lane bench
``pse_lane_tb`` drives one ``pse_lane`` as the top would, with jobs on ``rx``
and an emulated host behind them. The top bench ``pse_top_tb`` surrounds
``pse_top`` with a host memory, a local memory, a security processor that
loads keys and software that issues commands and uses the register port.
Every result is compared bit for bit with a behavioural AES-256-GCM model
in SystemVerilog, so neither bench needs files from outside the project
apart from the published vectors below.

The bench files are listed below.

===============================  ==================================================
File                             Content
===============================  ==================================================
``tb/gcm_pkg.sv``                AES-256, GHASH and GCM, page and leaf formats
``tb/gcm_fixture_check.sv``      model against the published vectors
``tb/axi_mem_model.sv``          AXI4 memory with latency, error injection and checks
``tb/pse_lane_tb.sv``            lane bench
``tb/pse_top_tb.sv``             top bench
``tests/fixtures/*.hex``         published vectors, read with ``$readmemh``
===============================  ==================================================

1.1 Reference model
-------------------

The model follows FIPS 197 for AES-256 and NIST SP 800-38D for GHASH and GCM,
with the IV, additional data and byte orders of interface sections 7 and 10.
At the start of every run both benches check it against FIPS 197 Appendix C.3
and against test cases 13 to 16 of "The Galois/Counter Mode of Operation
(GCM)" by McGrew and Viega, Appendix B, and a run whose vectors do not match
or cannot be read fails.

The model is written as package functions and not as class methods, because
Verilator 5.046 drops stores inside loops of class methods that call other
methods. Loops that hold a whole AES round carry ``unroll_disable`` so that
the bench builds in well under a minute.

1.2 Memory models
-----------------

``axi_mem_model`` answers reads a fixed number of cycles after the address is
accepted and writes the same number of cycles after the last data beat, one
data beat a cycle. Responses of one ID keep their order, and responses of
different IDs are reordered at random in every run except the workload.
``ready`` is random in every run except the workload. A burst can be
answered with SLVERR or DECERR a given number of times, and a refused write
leaves memory unchanged. The write response of a given address can be held
until a cycle that the test chooses, so that responses meet in the cycles a
case needs. A burst can also be preceded by a stray response on its ID
bits [1:0] with bits [3:2] not 0, either one read beat of random data with
SLVERR or a write response with DECERR. Stray responses are counted and are
not passed to the scoreboard. Responses of transactions issued before a reset
are returned only until ``rst_n`` has been released for 3 cycles.

The model fails the run when a burst is not INCR with ``size`` 5, has a length
other than 1, 2 or 16 beats, is unaligned or crosses 4 KB, when ``WLAST`` is
misplaced, when more than 8 reads or 8 writes are outstanding, when a request
changes or is withdrawn before it is taken, and when a leaf block is read while
a write of it is outstanding.

1.3 Unit benches
----------------

``make unit`` runs ``tests/unit/run.sh``, which builds each unit bench with
Verilator (``--binary --timing``) and the behavioural kit cells of
``tests/unit/cell_models.sv``. With ``RTL_DIR`` set it takes the units from
another copy of ``rtl/``. The benches are listed below.

=======================  ==========================================  ==============================
Bench                    Units                                       Check
=======================  ==========================================  ==============================
``aes_round_tb``         ``aes_round``, ``aes_sbox``                 FIPS 197 C.3, two loads
``ghash_tb``             ``ghash``, W = 16 and W = 32                GCM test case 2
``reg_port_reset_tb``    two ``top_reg_port``, ``top_reg_block``     ``reg_rst_n`` skewed between
                                                                     the pin registers and the
                                                                     request flop
=======================  ==========================================  ==============================

A ``reg_rst_n`` that falls just before the ``reg_clk`` edge at which a
request starts can reach the enable of the pin registers' clock gate before
it reaches the request flop. The top bench applies a reset at one instant
and must not reach inside the design, so ``reg_port_reset_tb`` covers this
case. It runs two copies of ``top_reg_port`` on the same inputs, each behind
its own ``reset_sync`` as in ``pse_top``. The early copy gets ``reg_rst_n``
and the late copy a copy of it delayed by a fraction of a cycle. Up to the
edge in question both hold the same state, which the bench checks at every
falling edge of ``reg_clk``, so the late copy's ``request`` is the request
flop as the late reset leaves it and the early copy's pin registers are
those that the early reset lets the gate load. One ``top_reg_block`` takes
``request`` from the late copy and the pin registers from the early one.

In each case software writes ``CTRL`` = 1, ``rst_n`` clears ``ENABLE``, and
a read of ``STATUS`` is raised with ``reg_rst_n`` falling before the edge
that starts it. ``ENABLE`` must stay 0, and ``CTRL`` must read 0 after the
reset (interface specification, sections 2.3 and 2.4). The cases and their
results are listed below. The lead is the time from the early fall to the
edge and the skew the delay of the late copy.

=======  =======  ===============================================  ==========
Lead     Skew     RTL of commit 737c719                            RTL now
=======  =======  ===============================================  ==========
1.0 ns   0        pass                                             pass
0.2 ns   0.5 ns   ``ENABLE`` rises, ``CTRL`` reads 1               pass
1.0 ns   1.5 ns   ``ENABLE`` rises, ``CTRL`` reads 1               pass
4.0 ns   4.5 ns   ``ENABLE`` rises, ``CTRL`` reads 1               pass
=======  =======  ===============================================  ==========

On the RTL of commit 737c719 the start term reads ``reg_rst_n`` directly, so
the gate stays closed while the request flop is set, and the clk side
carries out the earlier write of ``CTRL`` = 1 again. The RTL now takes the
start from flops alone.

2 Checks
========

2.1 Lane bench
--------------

The bench predicts each job from the keys that the lane holds, the header and
the beats it sends, and compares every ``tx`` beat in order: STATUS with its
job, status, version, counter and reserved fields, then ciphertext, tag and
leaf block, or plaintext. Non-``OK`` results must carry no further beats and
zero version and counter. Between resets ``fault`` must stay 0. From the second
edge of a reset, ``rx_ready``, ``tx_valid`` and ``fault`` must be 0. A ``tx``
beat that is not taken must be held unchanged.

A key for a slot is sent only when no job in the lane still uses that slot,
slot 0 being used by every job. This is what the top's key-load rule of
interface section 4 produces, and the lane is not required to do more.

When a job's beats were all taken at least 1,000 cycles before the STATUS
beat of the job ahead of it, the two jobs run back to back, so in the
``slots`` run their STATUS beats must be exactly 15 cycles times the later
job's block count apart (interface section 10.5). A key that is not used,
or an H block too many, moves that spacing by 15 cycles. ``scan_out`` must be
0 throughout a test entry.

2.2 Top bench
-------------

The top bench keeps the counter of every leaf, the key of every slot and the
registers as the specification defines them. A swap's outcome is computed
when no older swap of its leaf is unfinished, from the host and local memory
contents at that time, the keys current at its acceptance and the errors
injected for its addresses. The bench then checks the following.

* Every completion, with its tag, status, operation, page and version, and
  that completions of one leaf come in command order.
* Every host write against the swap-out that owns the leaf: page bursts,
  tag bytes and strobe, leaf block, and that the leaf block is issued only
  after every page burst and the tag have been answered.
* Every local write against the swap-in that owns the frame, and that a
  refused swap-in writes nothing.
* That a completion comes in a later cycle than every write response of its
  swap, and that no write response of a swap comes after its completion.
  Pending writes are matched to responses by address and ID, because four
  tags share one beat address.
* That a swap-out of a written leaf has read its leaf block, and that the
  frame of a swap-in holds the released page when the completion arrives.
* Every use of an IV, independently of the predicted outcome. A page IV
  (page key, page, version) serves one swap-out only. The counter under which
  each leaf block written to the host was sealed is found from its MAC, one
  counter seals one leaf block, and a new leaf block never has a lower
  counter than an earlier one.
* That every read serves a swap in flight, that a swap-out of a never-written
  leaf reads no leaf block and that a swap of a dead leaf issues no AXI4
  transaction at all.
* That all transfers of one swap carry one ID from 0 to 3.
* ``cmd_ready``, ``key_ready``, ``cpl_valid``, every AXI4 valid and every
  AXI4 ready from the second edge of ``rst_n`` until 256 cycles after its
  release, and ``cmd_ready`` while ``CTRL.ENABLE`` is 0.
* That after a key load ``key_ready`` and ``cmd_ready`` stay 0 until the
  commands that use the slot have completed, and rise within 64 cycles after.
  The bench allows 8 cycles between the last such completion at the port and
  the ports becoming ready again, for the completion queue. This includes a
  command accepted one cycle before the load, which has not yet left the
  command queue, and one accepted in the same cycle, which counts as
  accepted before the load. A command refused with ``BAD_COMMAND`` counts
  for the slot in its ``key_slot`` field, and every command counts for
  slot 0.
* That every ``scan_out`` bit is 0 in the 19 cycles of a test entry, with
  ``scan_en`` raised inside them, and that registers and counters keep their
  values through it. From the rising edge of ``test_mode`` the bench's key
  slots hold 0, so a swap issued before the keys are loaded again is
  predicted with the all-zero keys.
* Register reads against the model, and that an access is acknowledged within
  5 ``reg_clk`` edges of ``reg_req`` (4 ``reg_clk`` cycles and 8 ``clk``
  cycles) while neither reset is active.
* For a read with ``rst_n`` asserted in any of its cycles, either the old
  value, acknowledged within two ``reg_clk`` cycles and one ``clk`` cycle of
  ``rst_n`` falling (the two-flop synchronizer and the port register), or 0,
  acknowledged after the counter clear and at most 330 ``clk`` cycles and 4
  ``reg_clk`` cycles after ``rst_n`` rises.
* ``reg_ack`` and ``reg_alarm`` from the second ``reg_clk`` edge of
  ``reg_rst_n``.
* That responses with ID bits [3:2] not 0 are dropped, as "pse_top
  microarchitecture", section 12 decides: every swap that they come ahead of
  completes as predicted.
* In the fault run, that the swap-in on the lane whose compare copies
  disagree completes with ``FAULT`` and version 0, writes nothing to its
  frame and commits nothing, that ``STATUS.FAULT``, ``reg_alarm`` and
  ``ERR_FAULT`` follow (interface sections 3.3 and 5.3), that the alarm holds
  through ``reg_rst_n`` and falls only with ``rst_n``, and that later jobs on
  every lane, the same pages included, complete as predicted.

3 Throughput figures
====================

``FIGURE block_cycles`` comes from the lane workload. Jobs 2 to 9 are
swap-outs of written leaves without keys, 259 blocks each, with both page
buffers kept full and ``tx_ready`` at 1. The bench checks that their STATUS
beats are exactly 3,885 cycles apart and prints the largest spacing divided
by 259, rounded up.

``FIGURE swap_mbps`` comes from the top workload, with the host answering in
512 cycles, local memory in 128 cycles and every ready at 1. It issues
swap-outs of 16 consecutive pages (0x0100 to 0x010F) and then swap-ins of the
same pages. Swap-out completions trail their lanes by the host write latency
and swap-in completions by the local one, so the figure takes each kind
alone, from its fourth completion (every lane has finished one page) to its
last. It is the page bytes completed in both windows over their summed
length, in units of 10^6 bytes per second at 1.0625 GHz. The run fails below
4,400.

4 Runs
======

Every run is one plusargs entry, to which sign-off adds ``+period_ns`` for
``clk``. ``reg_clk`` runs at 10 ns. Each run has a cycle watchdog, prints
``BENCH PASS`` or ``BENCH FAIL`` last, and uses ``engine_id`` 0 only in the
workloads. Sign-off takes at most twelve runs of a bench, so ``+then=NAME``
runs a second test in the same simulation after the first has finished.

The lane bench runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Run
     - Checks
     - Covers
   * - ``+test=workload``
     - swap-outs back to back, 15 cycles a block
     - R9, section 10.5
   * - ``+test=swaps``
     - fresh and written swap-outs, swap-ins, slot 15, a version-0 page, a
       swap-in of a never-written leaf, ``rx`` gaps, ``engine_id`` 1
     - R10, sections 10.3 and 10.4
   * - ``+test=checks``
     - corrupted MAC, version, ciphertext and tag, replay of an old leaf,
       page and tag, version and counter wrap at both edges, ``engine_id`` 2
     - R4, section 10.4
   * - ``+test=keys``
     - keys for each slot, key changes, a new tree key and page key in one
       job, ``engine_id`` 3
     - R10, section 10.3
   * - ``+test=backpressure``
     - random ``tx`` stalls and ``rx`` gaps
     - section 10.1
   * - ``+test=reset``
     - 8-cycle resets while receiving, processing and sending, a job offered
       in the first cycle after, two resets in a row, a test entry of an
       idle lane followed by a reset and both keys again
     - sections 9 and 10.1
   * - ``+test=slots``
     - every page slot in both page buffers out and back in, page keys
       behind a job without keys and the other way round, the tree key
       again with a job waiting behind it, back-to-back spacing
     - R9, sections 7.1 and 10.5

The top bench runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Run
     - Checks
     - Covers
   * - ``+test=workload``
     - consecutive pages out and back in, ``swap_mbps``
     - R1, R8, section 11
   * - ``+test=order_pass``
     - two swaps of leaf 0x234, then other leaves, which start before the
       first completes and complete before the second; one page out twice
       and back in
     - R2, R20, section 8
   * - ``+test=replay``
     - a replayed leaf, page and tag refused with the page withheld, single
       bit errors, a sealed leaf at the last version (``WRAP``), twelve
       refused swap-ins at once on every lane, then eight swaps that must
       use all four lanes
     - R4, R10, section 8
   * - ``+test=errors +then=stray_ids``
     - a leaf write refused once and twice, the dead leaf and ``reg_alarm``
       (also across ``reg_rst_n``), page burst, tag and local write errors,
       leaf, page, tag and frame read errors; then one page out twice and
       back in, with a stray response ahead of each of its frame reads, page,
       tag and leaf write responses, leaf reads into the in-flight store,
       tag and page reads and local write responses
     - R5, sections 5.3 and 8, microarchitecture section 12
   * - ``+test=keys``
     - page-key and tree-key loads during traffic, ``STATUS.KEY_PENDING``, a
       page key accepted in the cycle after a command of its slot, which
       still runs under the old key
     - R19, section 4
   * - ``+test=regs +then=tree_key_order``
     - register reset values and map, the first swap-out and a refused
       swap-in after reset, counter store addressing (one leaf written in
       each bank, the 72 leaves one word or half bit away refused as never
       written), base-register rules, every kind of ``BAD_COMMAND``; then
       two core resets, each followed by the first tree-key load, accepted
       with a swap-out of a fresh leaf (0580) and in the cycle after one
       (0590) while the order table is empty; each swap-out seals its leaf
       under the zero key, a swap-in of its page is refused with
       ``LEAF_MAC`` and a swap-out of the next leaf seals under the new key
     - R3, sections 3.1, 4 and 5.2
   * - ``+test=reset_core +verilator+rand+reset+2 +verilator+seed+7
       +then=reset_drain``
     - ``rst_n`` of 32 cycles in mid-traffic with a key, a command and a
       register write waiting, ``rst_n`` in each of 48 cycles of a register
       read, both resets in either order, a random start, an unloaded slot
       with the zero key; then ``rst_n`` with eight frame reads and the
       reads of two swap-ins outstanding, all answered after 400 cycles, so
       that local read data is offered back to back through the reset and in
       the first 3 cycles after its release, and every ready must stay 1
     - sections 2.2, 2.4 and 4
   * - ``+test=reset_reg +then=test_entry``
     - ``reg_rst_n`` of 4 cycles in mid-traffic, and in each of 12 cycles of
       a write with the clocks moved against each other; then two test
       entries of an idle engine with eight pages in host memory, the keys
       loaded again in the first cycles after ``test_mode`` falls and every
       page back on all four lanes, a swap-in before the reload refused with
       ``LEAF_MAC``, registers and counters unchanged
     - sections 2.3, 5.1 and 9
   * - ``+test=free_after_writeback``
     - counterexample C1 in five rounds: two swap-outs of one page with
       swap-outs of three other leaves of counter bank 5 (next word, same
       word, two words on), their four leaf writes answered in consecutive
       cycles (round 0: 0x1005 then 0x100D) or shuffled; versions 1 and 2,
       the leaf fetched for the second swap-out, version 2 under counter 2
       in host memory, the second data on the swap-in
     - R20, C1, section 8
   * - ``+test=page_write_fails_twice``
     - counterexample C2: a refused page burst on a never-written leaf, then
       a page burst, a tag written twice with SLVERR, and both together on a
       written leaf; each leaf block in host memory names the used version
       under the next counter, the copy that the host kept fails with
       ``PAGE_TAG``, the other page of the leaf still passes, and the next
       swap-out takes the version after the failures
     - R5, C2, section 8
   * - ``+test=frame_reuse``
     - two swaps on one frame, each frame reused in the cycle after the
       completion that frees it, write responses delayed by 300 (host) and
       150 (local) cycles, three rounds with other traffic
     - R18, section 8
   * - ``+test=table_full +then=key_queue_full``
     - two bursts of 33 commands that fill the order table, each swap-out
       followed by a swap of its leaf (released or refused by turns), so
       that even and then odd entries hold the older swap, refused commands
       behind them, and every page slot out once more; then a swap-out of
       slot 2 (page 0D67), and 1,200 cycles later 44 commands of slot 1 on
       leaf D60 that fill the order table and the command queue (a
       swap-out whose frame read is refused, 42 swap-ins refused as never
       written and one ``BAD_COMMAND``), with a load of slot 2 accepted
       once the port holds back; ``key_ready`` and ``cmd_ready`` must rise
       within 64 cycles of the slot-2 completion, while the queue still
       holds commands of slot 1
     - R2, sections 3.3, 4 and 8

The top fault run, ``+test=order_pass +then=lane_fault``, is not in the
sign-off list. It forces ``u_lane2.u_tag_check.u_compare_second.tag_match_q``
to 0 before four swap-ins are issued, one for each lane, and releases it
once they have completed, so that only the swap-in on lane 2 ends with
``FAULT``. The sign-off bench must not reach inside the design, and a
netlist does not hold that name, so the force is compiled only when
``TOP_FAULT_INJECTION`` is defined. ``scripts/top_fault.sh`` builds the run
with the Verilator flags of the sign-off bench, the define added and the
kit's models of ``ICGx1_ASAP7_75t_R`` and ``AND2x2_ASAP7_75t_R``, and
``make own-top-fault`` runs it among the project's own checks. Without the
define the run fails, because the swap-in on lane 2 completes with ``OK``.
The script fails if the build fails, if the run fails or times out, or if
it ends without its verdict or with a swap count other than 26 (10 of
``order_pass`` and 16 of ``lane_fault``). The build takes about 55 s and
the run about 10 s.

The bad input of the script is ``tests/cases/top_fault_bad.patch``, a
hand-made change of ``pse_top.sv`` in which the fault event of the
register block takes the fault flags of lanes 0 and 1 only.
``make test-own-checks`` applies it to a copy of ``rtl/`` and expects the
run to fail with ``reg_alarm`` at 0. The swap-in on lane 2 still ends with
``FAULT``, while ``reg_alarm`` and ``STATUS.FAULT`` read 0 after the fault,
after the later jobs and after ``reg_rst_n``, which gives six errors.

Each new check was seen to fail once on an RTL copy with one change, or on
the earlier RTL of commit 737c719, as listed below. The changes were made to
copies outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Test
     - Change
     - First failure
   * - ``stray_ids``
     - a foreign host read beat is written to the in-flight store (top
       mutant 97)
     - the second swap-out of page 0F51 completes with ``AXI_ERROR``
   * - ``stray_ids``
     - host write responses are taken whatever their ID bits [3:2]
     - the first swap-out completes with ``AXI_ERROR`` and a write
       unanswered
   * - ``stray_ids``
     - local read beats with a foreign ID go to the lane
     - the first swap-out completes with ``AXI_ERROR``
   * - ``stray_ids``
     - host read beats with a foreign ID are not dropped
     - the second swap-out completes with ``AXI_ERROR``
   * - ``stray_ids``
     - local write responses are taken whatever their ID bits [3:2]
     - the swap-in completes with ``AXI_ERROR`` after 7 of its 8 bursts
   * - ``lane_fault``
     - no ``TOP_FAULT_INJECTION``
     - the swap-in on lane 2 completes with ``OK`` and writes its frame
   * - ``lane_fault``
     - a lane's ``fault`` does not reach the alarm
     - ``reg_alarm`` and ``STATUS.FAULT`` stay 0
   * - ``lane_fault``
     - the lane's fault flag ignores a disagreement of the copies
     - the swap-in completes with ``PAGE_TAG``, and the alarm stays 0
   * - ``lane_fault``
     - ``ERR_FAULT`` does not count
     - ``ERR_FAULT`` reads 0 after the fault
   * - ``lane_fault``
     - ``rst_n`` does not clear ``STATUS.FAULT``
     - ``reg_alarm`` is 1 after the core reset
   * - ``reset_drain``
     - RTL of commit 737c719, whose local-memory R pin register is cleared
       by ``rst_n`` alone and not through the counter clear
     - 4 edges after reset: host bready 1 rready 1, lmem bready 1 rready 0
   * - ``key_queue_full``
     - RTL of commit 737c719, whose key port counts every slot busy while
       any command is in the command queue
     - load of slot 2 not in effect 64 cycles after the swap of slot 2
       completed: key_ready 0 cmd_ready 0, 39 swaps open
   * - ``tree_key_order``
     - the command port's count for slot 0 held at 0 (top mutant 103)
     - the leaf block of page 0580 is written sealed under the new tree
       key, so its MAC matches no counter under the zero key

5 Coverage and mutants
======================

5.1 Results
-----------

Coverage and mutants were run with ``signoff run signoff/NAME.toml --only
coverage`` and ``--only mutants`` on the run lists of section 4, at the
default draw. The results are listed below. The top's come from the RTL
with the port mends, its mutants from the run list with the
``tree_key_order`` test (``build/signoff/mut_top14``). The
earlier figures are those of the first six lane runs and eight top runs,
the top's on the RTL before its read-port change.

=====================  ===============  ===============
Figure                 Lane             Top
=====================  ===============  ===============
Lines covered          759 of 761       1,811 of 1,824
                       (99.7%)          (99.3%)
Branches covered       517 of 518       1,060 of 1,078
                       (99.8%)          (98.3%)
Mutants caught         27 of 30         22 of 30
                       (bar 26)         (bar 26)
Control mutants        19 of 20         18 of 20
caught                 (bar 14)         (bar 14)
Earlier lines          97.1%            99.3%
Earlier branches       97.9%            98.0%
Earlier mutants        25 of 30,        17 of 30,
                       19 of 20         14 of 20
=====================  ===============  ===============

Both levels reach 90% of lines and branches without exclusions. What stays
uncovered is the fault flag of a lane, which only a disagreement of the
redundant compares sets, the saturation of the error counters at 2^32-1,
case defaults of complete state encodings and the test-mode paths of the
reset synchronizers and the test entry. The lane passes both mutant bars.
The top passes the control bar and misses the overall bar. Section 5.2
reads its survivors.
The top's mutant figures are those of the run list of section 4 with the
``stray_ids`` test, and its coverage figures predate the ``test_entry``
test. The top fault run is not in the sign-off list, so it counts for
neither figure.

5.2 Survivors
-------------

Each survivor was answered with a test where a change at the ports exists.
The numbers are those of the top's draw on the RTL with the port mends,
whose new lines moved the draw. The ``test_entry`` test catches the inverted
``test_mode`` synchronizer of the top (mutant 24 of the earlier draw), which moves the top's
clear to the falling edge of ``test_mode``, where it erases the keys
loaded just after test. The ``tree_key_order`` test catches the command
port's count for slot 0 held at 0 (mutant 103), which lets a tree-key load
take effect while the swap-out accepted with it, or one cycle before it, is
still in the pin register or the command queue, so that the swap-out seals
its leaf under the new key. The test was seen to fail on an RTL copy with
that change (section 4), and the mutant run repeated after it catches
mutant 103. The
``stray_ids`` test catches a host read beat with a foreign ID written to the
in-flight store (mutant 97): the stray beat ahead of a leaf read ends the
swap-out with ``AXI_ERROR``. The survivors that remain are listed below with
the reason that no test of the RTL can catch them. Top survivors 19 and 24
are new in this draw, and their reasons were read from the RTL, not
simulated.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Reason
   * - lane 9, 11
     - the scan unlock of the test entry held at 0
     - it reaches only the scan hold cells, whose data inputs are tied to 0
       until chain stitching, and the clock-gate test enables, which act in
       shift only; the scan shift simulation covers it
   * - lane 19
     - a beat other than HEADER is not dropped while a header is expected
     - only a protocol error of the top sends such a beat, and the lane's
       behaviour after one is not specified (interface section 10.3)
   * - lane 101
     - the page buffer is also read while the STATUS beat is issued
     - the read data is replaced by the next read before any PAGE beat uses
       it
   * - top 4
     - the H register of slot 1 in lane 2 takes only the page-key H block
     - a tree-key H block is always recorded with slot 0, so the register
       of slot 1 loads in the same cycles in both forms
   * - top 6
     - the local-write response FIFO of lane 3 counts to 12 instead of 8
     - the FIFO never holds more entries than the master has local writes
       outstanding, at most 8, so it is never pushed while full
   * - top 12
     - the test entry of lane 3 does not end while ``test_mode`` is 1
     - the entry counter is cleared when ``test_mode`` falls, and while it
       is 1 the lanes run no swaps, because their clock gates are held open,
       so only ``scan_out``, which is tied to 0 in the RTL, could show it
   * - top 15
     - the release bit of lane 3 held at 1
     - the status reads the decision only when the delayed copy reports
       every compare matched, and without a disagreement the first copy
       then gives the same bit; a disagreement reports ``FAULT`` first
   * - top 17
     - bit 28 of the write-back value register inverted
     - the inverted bit is fed back while the value is held, so the value
       written in the second cycle of the write-back is right
   * - top 19
     - the test-mode bypass of one core reset copy held low
     - it acts only while ``test_mode`` is 1, when that copy's lane is idle
       and its keys and compare flops are cleared by the test entry, so
       only the scan chains could show it
   * - top 24
     - a tag compare of lane 2 is not cleared at test entry
     - every compare flop is written again before it is used, so only the
       scan chains could show the flop, which the scan key test covers on
       the netlist
   * - top 26
     - the scan unlock at one scan hold cell held at 1
     - the cell's data input is tied to 0 until chain stitching
   * - top 98
     - a page buffer of lane 0 enabled in every cycle
     - the added accesses are reads whose data no output uses
   * - top 102
     - the counter store is asked for a read in every idle cycle
     - the added reads repeat the leaf under admission, whose counter
       cannot change meanwhile, and delay a write-back by at most two
       cycles, for which the interface specification gives no bound

6 Not covered
=============

The benches do not cover the following.

* ``FAULT`` in the sign-off runs, because the redundant compares of a lane
  cannot be made to disagree from the ports. The lane fault runs of
  section 8 and the top fault run of section 4 force them inside the
  design, and run among the project's own checks.
* Scan shifting, because the chains are stitched after placement and the
  RTL ``scan_out`` is held at 0. The scan shift simulation covers it.
* The stepping-B counterexamples of the protocol models (``protocol.rst``
  section 6), which wait for the ECO. They are planned as the top bench
  cases below.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Planned case
     - Model
     - Sequence and check
   * - ``b_swapin_behind_waiting_swapout``
     - C3
     - swap-out 0x1005 (D0) to completion, swap-out 0x0005 with slow write
       responses, swap-out 0x1005 (D1), swap-in 0x1005, which returns D1 and
       completes after the second swap-out of 0x1005
   * - ``b_swapin_same_page``
     - C4
     - swap-out 0x0123 with slow write responses, then swap-in 0x0123, which
       waits and returns the new data
   * - ``b_copy_source_reused``
     - C5
     - swap-outs 0x0005 and 0x100D, swap-in 0x1005 admitted on the copy of
       0x0005 with its lane busy, a second swap-out of 0x100D; the swap-in
       returns ``OK`` with the data of 0x1005 and the alarm stays low
   * - ``b_lend_during_update``
     - C6
     - swap-out 0x1005, then swap-outs 0x0005 and 0x000D in one lane and
       swap-in 0x1005 with the other lanes busy; every command completes
       within three page times

7 Netlist tests
===============

``scripts/level_checks.sh`` runs the project's own tests on a level's routed
netlist after the ECO. ``make signoff`` runs it for the lane and for both
steppings of the top, the lane first. The tests are listed below.

=============  ==============================================================
Test           Check
=============  ==============================================================
scan_chains    every ``scan_out`` bit traces back through its chain to its own
               ``scan_in`` bit; a partition's chains pass through the top
scan_shift     patterns shifted through every chain come out after exactly
               the chain's length, with the chain's inversion
scan_key       a key is loaded and a swap-out started, and test mode is
               entered at the last E(J0) block; every ``scan_out`` bit reads
               0 through the entry, and the unload of every chain equals that
               of a run with a zero key and of a run without a swap
scan_key_unl   the lane's key test with the entry moved into the tag unload of
               the swap-out (``SCAN_KEY_DELAY=3960``), while the lane holds
               the page tag computed under the page key
scan_key_bad   the key test must fail on a lane netlist in which the clock
               gate of one key slot stays closed in test mode, so that the
               entry's clear misses it (``tests/cases/scan_key_bad.sed``)
clock_tree     insertion delay and skew at SS and FF, in both modes
slvt_share     SLVT cells at most 28% of the standard cells
=============  ==============================================================

On lane run 8 every test passes. The key test watched ``scan_out`` for 4,174
cycles and compared 4,645 flop bits and 1,024 trailing bits of 16 chains
with the zero-key run, with no difference. Its bad input failed with 66
differing bits against the run without a swap. On lane run 9 after its
fourth ECO every test passes again, ``scan_key_unl`` included. On the final
netlist of top run 10, with the lane's final netlist inside, the chain
trace, the shift test, the key test, the clock report and the SLVT share
pass (``runs/top_05_signoff.txt``).

The key test's default entry point lies in the last E(J0) block. On lane
run 8, with the entry moved into the tag unload (``SCAN_KEY_DELAY=3960``), 33
bits of the computed page tag ``u_ctrl.ctx_tag_q[0]`` differed from the
zero-key run, because the entry did not clear that register, against the
interface specification, section 9. The RTL now clears both page tags in the
test entry (``lane_ctrl.sv``), and ``scan_key_unl`` runs that entry point on
every routed lane.

8 Lane fault injection
======================

8.1 Runs
--------

The duplicated compares and the encoded release decision of the lane
(specification section 7) are tested by forcing one signal of
``u_tag_check`` during the check of a job. The sign-off bench must not reach
inside the design, and a netlist does not hold these names, so the fault runs
are compiled only when ``LANE_FAULT_INJECTION`` is defined and are not in the
sign-off run list. ``scripts/lane_faults.sh`` builds them with the
Verilator flags of the sign-off bench, the define added and the kit's models
of ``ICGx1_ASAP7_75t_R`` and ``AND2x2_ASAP7_75t_R``, and
``make own-lane-faults`` runs it among the project's own checks. Without the
define, ``+test=faults`` fails.

A run is ``+test=faults +job=KIND``. A swap-out first writes the leaf and the
page, and then 330 jobs of the kind follow, each on a lane just reset, so each
job brings both keys and has exactly one force and one release. Cycle 0 is
the cycle in which ``start`` is 1. The first copy samples at the end of cycle
0, the second copy at the end of cycle 1, the disagreement and decision
registers at the end of cycle 2 and the job's status at the end of cycle 3.
A force starts and ends at a falling edge of ``clk``, so it covers whole
rising edges. Each point is stuck at 0 and at 1 for one cycle in each of
cycles 0 to 5, and from each of cycles 0 to 4 to the end of cycle 5, which
gives 22 jobs a point. The simulator gives a flop its own value back at the
release, so a held force stands for an upset that lasts to the end of the
check.

The 15 points are listed below.

====================================  ==============================================
Point in ``u_tag_check``              Function
====================================  ==============================================
``u_compare_first.tag_match_q``       page-tag compare, first copy
``u_compare_first.mac_match_q``       leaf-MAC compare, first copy
``u_compare_second.tag_match_q``      page-tag compare, delayed copy
``u_compare_second.mac_match_q``      leaf-MAC compare, delayed copy
``first_tag_q``, ``first_mac_q``      first copy aligned with the delayed copy
``disagree_q``                        registered disagreement
``release_bit``                       AND of the four compare results
``decision_q[0]`` to ``[3]``          release decision code, one point a bit
``parity_q``                          parity of the code
``release_ok``                        release gate to the status logic
``fault``                             fault flag to the status logic and the
                                      ``fault`` output
====================================  ==============================================

Each job is checked as follows, beside the checks of section 2.1.

* The STATUS beat carries the predicted status, with every later beat
  compared as in the other runs, or ``FAULT`` with zero version and counter
  and no later beat. A job with a mismatching page tag or leaf MAC must never
  be released.
* ``fault`` is 1 at the STATUS beat exactly when the status is ``FAULT``,
  because the interface specification gives both the same cause (sections
  3.3 and 10.1). Once 1 it stays 1 until ``rst_n``, and it is 0 otherwise.
* On a good job every point changes the outcome at least once, which shows
  that its force takes effect.

8.2 Results
-----------

The script runs the five runs two at a time and prints one line a run with
its counts. It fails if the build fails, if a run fails, or if a run ends
without its verdict or without a table of all 15 points. The build takes
about 45 s, and each run about 7 s and 1.4 million cycles.

The runs on the frozen RTL and on the RTL with the two fixes below are
listed in the following table. A job counts as failed when the bench reports
an error for it.

================  ==============================  ============  =========  =====  =====  ======  =========  =====  =====  ======
Run                                                             Frozen RTL                       Fixed RTL
--------------------------------------------------------------  -------------------------------  -------------------------------
``+job=``         Job                             Expected      Unchanged  FAULT  Other  Failed  Unchanged  FAULT  Other  Failed
================  ==============================  ============  =========  =====  =====  ======  =========  =====  =====  ======
``swap_in``       swap-in of a written leaf       ``OK``        248        78     4      13      244        86     0      0
``swap_in_tag``   the same, one tag bit flipped   ``PAGE_TAG``  257        71     2      4       253        77     0      0
``swap_in_mac``   the same, one MAC bit flipped   ``LEAF_MAC``  259        71     0      2       253        77     0      0
``swap_out``      swap-out of a written leaf      ``OK``        248        78     4      13      244        86     0      0
``swap_out_mac``  the same, one MAC bit flipped   ``LEAF_MAC``  259        71     0      2       253        77     0      0
================  ==============================  ============  =========  =====  =====  ======  =========  =====  =====  ======

In no run did a single fault release a job whose page tag or leaf MAC
mismatches, or a good job with wrong data. On the frozen RTL all five runs
failed, on 34 of the 1,650 jobs, in the two groups listed below.

==========================================  ====  ============================================
Fault                                       Jobs  Outcome
==========================================  ====  ============================================
a result of the delayed copy stuck in       16    good jobs refused with ``PAGE_TAG`` or
cycle 3, for one cycle or held                    ``LEAF_MAC`` (8), a bad tag reported as
                                                  ``LEAF_MAC`` (2), ``FAULT`` with ``fault``
                                                  at 0 (6)
``release_bit`` stuck at 0 in cycle 2 or    18    good jobs end with ``FAULT`` and ``fault``
from cycles 0 to 2, ``release_ok`` stuck          at 0
at 0 in cycle 3 or from cycles 0 to 3
==========================================  ====  ============================================

The first group showed that the status logic read the results of the
delayed copy in cycle 3, after the disagreement register was written, while
nothing compared them with the first copy in that cycle. ``fault`` in
``tag_check.sv`` now also includes ``first_tag_q != second_tag`` and
``first_mac_q != second_mac``, so that a disagreement that appears after the
decision register is written still gives row 1 of the status table (lane
microarchitecture, section 3.4).

The second group showed that row 7 of that table ended the job with
``FAULT`` but did not set ``fault``, against the interface specification
(sections 3.3 and 10.1). ``fault_event`` in ``lane_ctrl.sv`` is now taken
from ``check_status == StatusFault``, so that every ``FAULT`` sets ``fault``.
With both fixes the five runs pass, and the seven lane runs of section 4 pass
in the same build.

The bad input is ``tests/cases/lane_fault_bad.patch``, a hand-made change of
``lane_ctrl.sv`` in which the ``LEAF_MAC`` and ``PAGE_TAG`` rows apply only
while ``release_ok`` is 0. Without a fault it behaves as the RTL.
``make test-own-checks`` applies it to a copy of ``rtl/`` and expects the
script to fail with released jobs in the ``swap_in_tag`` run. The runs of good jobs
pass on it, and each of the three runs of bad jobs fails with 9 released
jobs, for ``release_bit`` stuck at 1 in cycle 2 or from cycles 0 to 2 and for
``release_ok`` stuck at 1 in cycle 3 or from cycles 0 to 3. The script's line
for the first of them reads as follows.

::

   lane_faults.sh: swap_in_tag  FAIL  jobs 330, unchanged 244, FAULT 77, other 9, cycles 1386505, errors 9, released 9
     [cycle 674524] ERROR job 160 released, expected status 5 (release_bit stuck at 1 in cycles 2 to 2)

On the RTL these faults leave the outcome unchanged, because rows 2 and 5
read the compare results directly.

9 Stepping B
============

9.1 Bench and rule
------------------

Stepping B is verified on copies. ``make stepb-rtl`` copies ``rtl/``, ``tb/``
and ``model/`` into ``build/stepb/`` and applies the patches of ``eco/``, and
``make stepb-bench`` runs ``signoff run signoff/pse_top_b.toml --only
design,bench`` on them through ``designs/pse_top_b.json``. The top bench of
``eco/tb.patch`` is compiled with ``STEPPING_B`` for stepping B. Without it
the same bench runs on the RTL of stepping A, which gives stepping A's figure
in section 9.3.

The RTL of ``eco/rtl.patch`` lends from every verified swap-out whose leaf
write has been issued, until that swap-out is freed or its leaf write has
failed twice, and from any number of them at once. The swap-in whose older
entry is such a swap-out is admitted on its copy and counter once a lane has
a free page buffer, provided that the page slots differ, and it completes
after its source. A swap-in that arrives before its source's leaf write is
issued waits for that issue. Every lend is one that the specification
allows (section 13.1). The cases ``b_lend_leaf_write``,
``b_lend_two_leaves`` and ``b_lend_four_leaves`` require the lend for
swap-ins that arrive while their sources' leaf writes wait for their
responses (section 9.4).

The bench predicts a lent swap-in when its first host read arrives, from the
source's predicted leaf block and the source's counter plus one, and then
checks it as any other swap. The patch adds the checks below, which hold in
both steppings.

* A host tag or page read for a swap whose leaf has an older unfinished swap
  fails, unless the bench is compiled for stepping B and the swap is the one
  swap-in behind a swap-out of another page slot whose tag write has been
  issued, which shows that the copy is in the in-flight store.
* A host leaf read while the oldest swap of the leaf is a swap-out that has
  its lane result fails, so a lent swap-in that fetches the leaf is caught.
* Page and tag reads are matched to swap-ins only, since a swap-out reads
  neither.

A lent swap-in may complete before its source (interface specification,
section 8), and the bench accepts both orders.

9.2 Cases
---------

The stepping-B cases are listed below. Each is a run of its own
(``+test=NAME``), and ``+test=stepb`` runs them all in this order. A lent
swap-in must start after its source's tag write was issued and before the
source completed. A swap that must wait must start and complete after the
older swap. A held leaf write response is released 3,000 cycles after the
write was issued, or 8,000 cycles in ``b_lend_leaf_write``,
``b_lend_two_leaves`` and ``b_lend_four_leaves``.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Case
     - Covers
     - Sequence and check
   * - ``b_lend``
     - spec 13.1
     - swap-out 0x1005 to completion, swap-out 0x0005 with its leaf response
       held, swap-in 0x1005; lent, with the data of the first swap-out
   * - ``b_swapin_behind_waiting_swapout``
     - C3, R15
     - swap-out 0x1005 (D0) to completion, swap-out 0x0005 held, swap-out
       0x1005 (D1), swap-in 0x1005; both wait, and the swap-in returns D1
   * - ``b_swapin_same_page``
     - C4, R6
     - swap-out 0x0123 held, swap-in 0x0123; waits and returns the new data
   * - ``b_swapout_stalls``
     - spec 13.1
     - swap-out 0x100D to completion, swap-out 0x000D held, swap-out 0x100D;
       waits and fetches the leaf
   * - ``b_copy_source_reused``
     - C5, R14, R17
     - swap-out 0x1025 to completion, six swap-outs of other leaves,
       swap-outs 0x0025 and 0x102D, swap-in 0x1025, and once 0x0025 has
       completed a second swap-out of 0x102D and four more that take freed
       entries; the swap-in is lent, returns the data of 0x1025, and the
       alarm stays low
   * - ``b_lend_during_update``
     - C6
     - swap-out 0x1035 to completion, six swap-outs of other leaves,
       swap-outs 0x0035 and 0x003D, swap-in 0x1035; lent, and no command is
       open three page times (11,655 cycles) after the six are issued
   * - ``b_swap_behind_borrower``
     - spec 3.1
     - swap-out 0x1065 to completion, swap-out 0x0065 with its leaf response
       held until the swap-in has written its frame, swap-in 0x1065,
       swap-out 0x1065; the swap-in is lent, and the last swap-out waits for
       0x0065, fetches the leaf and takes the next version
   * - ``b_lend_leaf_write``
     - spec 13.1
     - pages 0x00A5 and 0x10A5 (leaves 0A5 and 0AD in two rounds) swapped
       out once, then a swap-out of page slot 0 whose leaf write is held, and
       0 or 200 cycles after that write's AW a swap-in of page slot 1 with
       the lanes idle; the swap-in must have issued its tag read
       and all 8 page reads, and no leaf read, before the leaf write is
       answered, and is lent with the data of the first swap-out
   * - ``b_lend_two_leaves``
     - spec 13.1
     - pages P1 and Q1 of one leaf and P2 and Q2 of another (page slots 2
       and 7) swapped out once; the leaf writes of both leaves held; a
       swap-out of P1, after its leaf write a swap-out of P2, and after P2's
       leaf write swap-ins of Q1 and Q2, Q1 first in one round (offsets 0, 0
       and 100 cycles) and Q2 first in the other (20, 20 and 0); both
       swap-ins must have issued their tag and page reads, and no leaf read,
       before their sources' leaf writes are answered, and are lent
   * - ``b_lend_four_leaves``
     - spec 13.1
     - page slot 6 of leaves 0E1, 0E9, 0F1 and 0F9 (0E5, 0ED, 0F5 and 0FD
       in the second round) swapped out once; the leaf writes of all four
       held; four swap-outs of page slot 4, and once all four leaf writes
       are issued a swap-in of page slot 6 of each leaf, in leaf order in
       one round and in reverse order 250 cycles apart in the other; every
       swap-in must have issued its tag and page reads, and no leaf read,
       before its source's leaf write is answered, and is lent
   * - ``b_lend_source_freed``
     - spec 13.1
     - pages of leaves 0B1 and 0B9 and page 0x20B5 swapped out once; ten
       steps, each with a swap-out of one of the two leaves whose leaf
       write is held and then answered, and a swap-out of 0x20B5 and a
       swap-in of the leaf's other page sent from 8 cycles before to 1
       cycle after that answer, one cycle later in each step, with host and
       completion stalls off; every swap-in completes within three page
       times of its source with the first data, lent or after its source,
       and at least one step is lent and one is not. Built with
       ``LEND_RACE_PROBE``, the bench also counts the cycles in which a
       source is freed while a borrow reads its word, and fails if there
       are none
   * - ``b_source_dies``
     - spec 13.1, D8
     - swap-out 0x1045 to completion, swap-out 0x0045 whose leaf write fails
       twice, swap-in 0x1045; lent and ``OK`` with the first data while the
       source ends ``LEAF_DEAD`` and sets the alarm; a later swap-in of
       0x1045 gets ``LEAF_DEAD``

9.3 Throughput with updates in flight
-------------------------------------

``+test=workload_meet`` has the latencies and readies of the workload
(section 3). It swaps out pages 0x1100 to 0x110F, then issues for each of
their leaves a swap-out of slot 2 followed by a swap-in of slot 1, with at
most eight commands open, as software with a window of eight would. Every
swap-in thus meets its leaf with an update in flight. ``FIGURE
swap_meet_mbps`` is the page bytes completed from the fourth completion of
these 32 swaps to the last, over that time. It has no bar. The figures of
both steppings are listed below.

========  ===========================================  ==========  ==============  ==========
Stepping  Run                                          Lent        swap_meet_mbps  swap_mbps
========  ===========================================  ==========  ==============  ==========
A         bench without ``STEPPING_B``, RTL of A       0 of 16     2,946           4,492
B         ``signoff run signoff/pse_top_b.toml``       16 of 16    3,336           4,492
========  ===========================================  ==========  ==============  ==========

With a window of 16 (``+meet_window=16``) every pair is in the order table at
once. Stepping B then lends to 11 of 16 swap-ins and gives 4,637 against
4,459 for stepping A (one run of ``+test=order_pass +then=workload_meet
+meet_window=16``). The other five find every page buffer taken until their
sources are freed.

9.4 Results
-----------

The runs of stepping B and the check that stepping A still passes are listed
below. ``b_lend_leaf_write`` and ``b_lend_two_leaves`` were not run on the
RTL of stepping A. ``b_lend_two_leaves`` fails on the RTL of stepping B
before its present lending, which held one lender at a time: in both rounds
the swap-in behind the first swap-out issued no read while that swap-out's
leaf write was held, then read its leaf from the host. ``b_lend_four_leaves``
fails on ``bad_lenders.patch``, on which ``b_lend_two_leaves`` passes. The run list of ``designs/pse_top_b.json`` is that of section 4 with
``workload_meet`` after ``order_pass`` and ``stepb`` after ``keys``, so it
stays at twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 40

   * - Run
     - RTL
     - Bench
     - Result
   * - ``signoff run signoff/pse_top_b.toml --only design,bench``
     - B
     - B
     - design 14 of 14, bench 16 of 16 items (12 runs), 54 s of
       simulation on a loaded machine (42.5 s with ``-j 8`` in the sign-off
       run of ECO route 5, on the patch before the lender's read in a
       second ``AdInfo``), ``swap_mbps`` 4,492, ``swap_meet_mbps`` 3,336;
       ``b_lend_leaf_write``, ``b_lend_two_leaves`` and
       ``b_lend_four_leaves`` pass in both rounds, and
       ``b_lend_source_freed`` lends to 7 of 10 swap-ins. The runs take
       more than the bench's 40 s
   * - ``+test=b_lend_source_freed`` built with ``LEND_RACE_PROBE``
     - B
     - B
     - pass, with a source freed in the cycle of its borrow's read in 4
       cycles
   * - ``signoff run signoff/pse_top.toml --only lock,design,bench``
     - A
     - ``tb/``
     - design 14 of 14, bench 16 of 16 items, 33.7 s of simulation with
       ``-j 4`` on a loaded machine, ``swap_mbps`` 4,492
   * - the eight cases of section 9.2 other than ``b_lend_leaf_write``, one
       run each
     - A
     - B
     - the five that lend fail (``b_lend``, ``b_copy_source_reused``,
       ``b_lend_during_update``, ``b_swap_behind_borrower``: not started on
       the copy; ``b_source_dies``: ``LEAF_DEAD`` where ``OK`` is intended),
       the three that wait pass as in stepping B; ``b_lend_source_freed`` was
       not run on stepping A
   * - ``signoff run signoff/pse_top_b.toml --only design,bench,mutants``
     - B
     - B
     - 22 of 30 caught (bar 26), 17 of 20 in control (bar 14), on the
       present RTL patch with the bench before ``b_lend_source_freed``,
       with the same survivors as on the patch of commit 92cbb97
   * - ``signoff run signoff/pse_top_b.toml --only design,bench,coverage``
     - B
     - B
     - lines 99.41% (1,858 of 1,869), branches 98.64% (1,085 of 1,100),
       on the present patch with ``b_lend_source_freed``

The eight mutants of the overall draw that survive on stepping B are an H register enable of lane 2, the
local-write response FIFO of lane 3, the test entry of lane 3, the release
bit of lane 3, bit 28 of the write-back value, the test-mode bypass of a
core reset stage, the compare clear of lane 2 and the scan unlock. The
three in control logic are a page-buffer enable of lane 0, the counter
store's read request held at 1, whose added accesses no output uses, and
survivor 93, which acts on the write of ``copy_pending`` at a
classification. The last two of the overall draw were not read one by one. The same change made by hand in the RTL hangs the lent
swap-in and fails ``+test=stepb``, so the tool's mutant acts on another net
of the synthesized logic, which was not traced.

``make stepb-bad-inputs`` runs ``eco/bad_inputs.sh``, which builds the bench
on each bad input and expects the run to fail with the line named. The bad
inputs and the first failure of each are listed below. The RTL patches are
in ``tests/cases/stepb/`` and apply to the stepping-B copy.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Bad input
     - Run
     - First failure
   * - RTL of stepping A
     - ``+test=stepb``
     - swap-in 2 page 1005 not started on the copy of swap-out 1 page 0005
   * - ``bad_slot.patch``: no slot compare
     - ``+test=b_swapin_same_page``
     - host read for swap 1 page 0123 before the older swaps of its leaf
       finished
   * - ``bad_op.patch``: no operation check
     - ``+test=b_swapout_stalls``
     - swap 2 page 100d wrote leaf 00d under counter 3 without fetching it
   * - ``bad_order.patch``: any waiting swap-in of the leaf
     - ``+test=b_swapin_behind_waiting_swapout``
     - host read for swap 3 page 1005 before the older swaps of its leaf
       finished
   * - ``bad_done.patch``: a lent swap-in completes before its source
     - ``+test=b_swap_behind_borrower``
     - leaf 065 read after swap 1 had its update
   * - ``bad_scan.patch``: the idle sequencer's index does not step
     - ``+test=b_lend_two_leaves``
     - swap-in 10 page 70c1: 0 of 9 tag and page reads and 0 leaf reads
       issued while the leaf write of swap-out 8 was outstanding
   * - ``bad_lenders.patch``: no swap-out lends while three or more are
       lenders
     - ``+test=b_lend_four_leaves``
     - swap-in 13 page 60e9: 0 of 9 tag and page reads and 0 leaf reads
       issued while the leaf write of swap-out 9 was outstanding
   * - ``bad_freed.patch``: a lent swap-in is classified with
       ``copy_pending`` set, whether or not it is still blocked
     - ``+test=b_lend_source_freed`` with ``LEND_RACE_PROBE``
     - swap-in 14 page 10b9 still open three page times after its source
       completed
   * - RTL of stepping B, bench without ``STEPPING_B``
     - ``+test=b_lend``
     - host read for swap 2 page 1005 before the older swaps of its leaf
       finished

The reference model takes ``Engine(stepping="B")``, and
``submit(..., borrow=True)`` carries a swap-in out on the copy of the
swap-out just ahead of it on its leaf. Stepping A stays the default and
refuses a borrow. ``make stepb-model-tests`` runs the model's tests on the
copy, 75 with the four of stepping B, which all pass. The top bench does not
use the Python model, whose outcomes for stepping B differ from stepping A's
only for a swap-in lent by a source whose leaf write then fails twice.

``make stepb-model`` runs every protocol run of ``model/murphi`` on the copy,
which adds ``AS_BUILT`` to the cycle-level model. It sets stepping B to the
rule of section 9.1: a copy is lent from the issue of its source's leaf
write until the source is freed, no swap is admitted while a lent copy is
still to be read, and the swap-in completes after its source. Every source
in that span may lend, as in the RTL. The switch acts only in the two runs
listed below, which were run again on two threads for the present rule
(``cycle_built`` and ``cycle_held`` of ``make -C model/murphi`` on the
copy). The other 14 runs were not repeated.

===========  =============================================  ========  =======  =====
Run          Switches                                       Verdict   States   Time
===========  =============================================  ========  =======  =====
cycle_built  ``STEPPING_B``, ``AS_BUILT``                   no error  857,686  76 s
cycle_held   ``STEPPING_B``, ``AS_BUILT``, ``FIX_PIN`` off  no error  884,430  73 s
===========  =============================================  ========  =======  =====

``cycle_held`` shows that the admission's wait keeps the source's copy in
place without the pin of decision D5, which the RTL does not build. It has
more states than ``cycle_built``, because a source may then complete while
a read of its copy is pending.

9.5 Not covered
---------------

The stepping-B checks leave out the following.

* The time of a lend. A swap-in that arrives after its source is verified
  but before the source's leaf write is issued is lent at that issue, and
  the bench accepts any start after the source's tag write.
* A lend to a swap-in that waited for a page buffer. The RTL makes it while
  the source holds its entry, but no bench case sends such a swap-in. A
  swap-in that finds no free page buffer until its source is freed is
  admitted as in stepping A. ``b_lend_leaf_write``, ``b_lend_two_leaves``
  and ``b_lend_four_leaves`` send theirs while the lenders' leaf writes are
  outstanding, with the lanes idle.
* The reuse of a source's entry while its copy is still to be read. The RTL
  allows the source's free then and admits nothing until the read.
  ``b_copy_source_reused`` shows the outcome with the source's entry free
  for reuse, not that a later swap took that entry.
* The completion of a lent swap-in after its source in the protocol models,
  which order swaps by age and have no ``pred`` chain. The chain hazard that
  this rule answers is covered by ``b_swap_behind_borrower`` and its bad
  input only.
* Coverage, gate-level simulation and every check of the ECO's database,
  whose script has not been written. ``signoff/pse_top_b.toml`` is a draft
  whose ``[frozen]`` table and goals have not been run.
