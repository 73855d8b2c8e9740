.. ---------------------------------------------------------------------
.. lane.rst: pse_lane microarchitecture and port timing
.. ---------------------------------------------------------------------

=====================================
pse_lane microarchitecture
=====================================

1 Design
========

``pse_lane`` encrypts or decrypts one 4 KB page at a time with AES-256-GCM and
checks its page tag and leaf MAC. It holds two page buffers. While one buffer
is processed, the other sends the previous job's result on ``tx`` and then
takes the next job from ``rx``. The cipher runs one AES block every 15 cycles
without gaps, and the GHASH multiplier shares its time between the page and
the two leaf MACs of the job.

The units of the lane are listed below.

===============================  ================  ========================================
Instance                         Module            Function
===============================  ================  ========================================
``u_rx_stage``                   ``skid_buffer``   two-entry edge stage of ``rx``
``u_tx_stage``                   ``skid_buffer``   two-entry edge stage of ``tx``
``u_ctrl``                       ``lane_ctrl``     intake, block sequencer, GHASH program,
                                                   job contexts, key and H store, unload
``u_ctrl.u_leaf_fields``         ``leaf_fields``   version field select and update, one
                                                   for each buffer
``u_aes``                        ``aes_round``     AES-256, one round a cycle, forward key
                                                   expansion
``u_ghash``                      ``ghash``         GF(2^128) multiply by H, W bits a cycle
``u_tag_check``                  ``tag_check``     two compare copies and the release
                                                   decision
``u_buffer0``, ``u_buffer1``     ``sram_256x128``  page buffers, one ``fakeram_256x128``
                                                   each (instance ``u_ram``)
``u_test_entry``                 ``test_entry``    test entry clear, scan unlock, gated
                                                   scan enable
``u_scan_hold_0`` to ``_15``     kit ``AND2x2``    ``scan_out`` bits, held at 0 until the
                                                   test entry is done
===============================  ================  ========================================

The lane has one parameter, ``W`` (GHASH digit width), 16 by default and 32
allowed. The integration instantiates the lane without a parameter override.

2 Ports
=======

Every port except ``clk``, ``rst_n`` and the test ports is registered next to
the lane edge. The ports as built are listed below.

==============  =====  ======  ====================================================
Port            Dir    Width   Function
==============  =====  ======  ====================================================
``clk``         in     1       core clock
``rst_n``       in     1       synchronous reset, active low
``engine_id``   in     2       engine number, registered once
``rx_valid``    in     1       beat into the lane valid
``rx_ready``    out    1       flop output of ``u_rx_stage``
``rx_kind``     in     3       beat kind
``rx_data``     in     128     beat
``tx_valid``    out    1       flop output of ``u_tx_stage``
``tx_ready``    in     1       the top takes the beat
``tx_kind``     out    3       flop output of ``u_tx_stage``
``tx_data``     out    128     flop output of ``u_tx_stage``
``fault``       out    1       sticky fault flag, a flop
``scan_en``     in     1       scan shift enable
``test_mode``   in     1       test mode
``scan_in``     in     16      chain heads, connected by scan stitching
``scan_out``    out    16      outputs of ``u_scan_hold_0`` to ``u_scan_hold_15``
==============  =====  ======  ====================================================

Each edge stage is a two-entry buffer whose ``valid`` and ``ready`` outputs
come from flops, so each stream moves one beat a cycle while the far side
keeps ``ready`` (or ``valid``) at 1.

3 Operation
===========

3.1 Intake
----------

The intake takes a HEADER only when the buffer that is next in turn is free.
The buffers alternate, job *k* using buffer *k* mod 2. The header fields go
to that buffer's job context and its four leaf quarters are cleared, so a
``fresh`` job sees all-zero versions. The following beats are taken one a
cycle in the order of the interface specification, section 10.3, and are not
checked against ``rx_kind``. A beat that is not a HEADER while a header is
expected is dropped.

KEY beats are written straight into the key copy of their slot, so the top
must not send a key for a slot while a job in the lane still uses the old key
of that slot. The key loading rule of the interface specification, section 4,
ensures this. LEAF beats fill the leaf quarters and the TAG beat the tag
register. PAGE beat *i* is written to word *i* of the buffer. With the first
PAGE beat the version field of the page's slot is taken from the leaf, and
the job's version (the field plus one for a swap-out), its ``WRAP`` flag and
its ``NEVER_WRITTEN`` flag are stored. After PAGE beat 255 the buffer is full.

3.2 Block sequence
------------------

A full buffer starts processing when the round unit is free. Its blocks run
in the order below, one every 15 cycles.

=======  ==============================  ============================================
Order    Block                           Condition
=======  ==============================  ============================================
1        H of the page key, E_K(0)       ``new_page_key``
2        H of the tree key               ``new_tree_key``
3        page data blocks 0 to 255       always, counter values 2 to 257
4        E(J0) of the page               always, counter value 1
5        E(J0) of the old leaf MAC       not ``fresh``, header counter
6        E(J0) of the new leaf MAC       swap-out, header counter plus one
=======  ==============================  ============================================

A job therefore takes the *n* blocks of the interface specification, section
10.5. The E(J0) blocks come last so that they are never overwritten by the
next job's before the check. Data block *i* is read from the buffer in the
last round cycle, XORed with the keystream in the next cycle and written
back to word *i* one cycle later.

3.3 GHASH program
-----------------

The GHASH program of a job starts in the second cycle of its first data
block, when its H values are written. Each multiply takes 128/W cycles, and
the next operand is loaded in the last digit cycle of the previous one. The
operand sequences depend on the operation as listed below.

===========  ================================================================
Operation    Operand sequences, in order
===========  ================================================================
swap-in      page blocks 0 to 255 and the page length block, then the old
             leaf (four additional data blocks and the length block) unless
             ``fresh``
swap-out     the old leaf unless ``fresh``, the new leaf, then page blocks 0
             to 255 and the page length block
===========  ================================================================

A swap-in hashes the ciphertext as it stands in the buffer. At 128/W cycles
an operand the program stays ahead of the data blocks, which overwrite the
ciphertext with plaintext. A swap-out hashes ciphertext words only after
they are written back, reading them from the buffer in cycles that the round
unit leaves free. In every case the program ends before the last E(J0) block
of the job completes.

Each sequence ends in a 64-bit tag accumulator (page, old leaf, new leaf),
which XORs the first eight bytes of the GHASH result and of the matching
E(J0). The accumulators are cleared when the job's check is done.

3.4 Tag check and release
-------------------------

The page-tag compare and the leaf-MAC compare are duplicated after the
simple duplication with comparison of "Trivium Stream Cipher Countermeasures
Against Fault Injection Attacks and DFA", section III-A. Each copy is a
``tag_compare`` instance kept as its own hierarchy. The first copy samples
the accumulators and the stored tag and MAC one cycle after the job's last
block completes, and the second samples the same registers one cycle later.
A disagreement between the aligned results is a fault.

The release decision is held in a 4-bit register with the 1-of-4 dynamic
encoding of "Dynamic encoding, a lightweight combined countermeasure against
hardware attacks", section II, Table I(a). Its codes are listed below. The
parity *c* toggles every cycle, and the code is decoded in the next cycle
with the parity it was written with. Any other value is invalid.

==========  ===========  ===========
Decision    *c* = 0      *c* = 1
==========  ===========  ===========
release     ``1000``     ``0100``
withhold    ``0010``     ``0001``
==========  ===========  ===========

The decision is "release" when both copies report that every enabled compare
matches. The page compare is enabled for a swap-in, and the leaf compare
unless ``fresh``. The status is taken from the first row that applies in the
table below.

=====  ==========================================================  =================
Row    Condition                                                   Status
=====  ==========================================================  =================
1      the copies disagree, or the decision code is invalid        ``FAULT`` (8)
2      the leaf MAC does not match                                 ``LEAF_MAC`` (4)
3      swap-out with version 2^28-1 or counter 2^32-2              ``WRAP`` (2)
4      swap-in with a slot version of 0 (this includes ``fresh``)  ``NEVER_WRITTEN`` (3)
5      the page tag does not match                                 ``PAGE_TAG`` (5)
6      the decision decodes to release                             ``OK`` (0)
7      otherwise, which also sets the ``fault`` output             ``FAULT`` (8)
=====  ==========================================================  =================

Row 1 sets the sticky ``fault`` output, which stays 1 until ``rst_n``. Only
``OK`` sends data after the STATUS beat. For a swap-out the new page tag, the
new leaf MAC and the counter plus one replace the stored tag, MAC and counter
when the check is done. A job whose status is decided early still runs all of
its blocks, so its timing depends only on its header.

3.5 Unload
----------

The buffer that holds the oldest result sends a STATUS beat and, for ``OK``,
PAGE x 256 followed by TAG and LEAF x 4 (swap-out). The STATUS beat carries
the job, the status, the job's version (new for a swap-out, checked for a
swap-in) and the counter (header counter plus one for a swap-out, the
header counter for a swap-in) when the status is ``OK``. For any other
status both are 0. The new leaf is the stored
leaf with the slot's version replaced and the new MAC. A page word is read
one cycle before its beat is offered to ``u_tx_stage``. A beat that the stage
refuses is read again from the buffer, so the buffer port never waits for
``tx``. The buffer is free once its last beat has entered ``u_tx_stage``.

4 Timing at the lane ports
==========================

4.1 Job latency
---------------

The cycles of a job are counted from edge E, the rising edge of ``clk`` at
which the job's last PAGE beat moves on ``rx``. The lane is idle before E
(the round unit is free and the other buffer has no job to process), and
``tx_ready`` is 1. The events of a job of *n* blocks are listed below.

===================  =============================================================
Edge                 Event
===================  =============================================================
E                    last PAGE beat enters ``u_rx_stage``
E+1                  the beat is written to the page buffer, the buffer is full
E+2                  the block sequencer starts the job
E+3+15(k-1)          block *k* is loaded into the round unit (k = 1 to *n*)
E+15n+2              the keystream of the last block is in the state register
E+15n+3              last E(J0) added to its accumulator
E+15n+4              first compare copy samples
E+15n+5              second compare copy samples
E+15n+6              release decision written
E+15n+7              status written to the job context
E+15n+9              STATUS beat enters ``u_tx_stage``
E+15n+10             STATUS beat moves on ``tx``
E+15n+11 and later   the rest of the result, one beat a cycle
===================  =============================================================

The STATUS beat of an idle lane therefore moves 15n + 10 cycles after the
last PAGE beat. A swap-out of a written leaf without keys (n = 259) takes
3,895 cycles, and a swap-in of a written leaf (n = 258) takes 3,880 cycles.
The keystream of a block is in the state register 14 cycles after its load
and written back to the buffer 16 cycles after it.

4.2 Steady state
----------------

When the next job's buffer is full before the current job's last block
completes, the next job's first block is loaded 15 cycles after the current
job's last block. Consecutive STATUS beats are then exactly 15n cycles apart,
with *n* of the later job, so a lane running swap-outs of written leaves
without keys sends a STATUS beat every 3,885 cycles. There are no other extra
cycles in steady state. A result of 262 beats takes 262 cycles on ``tx``
while ``tx_ready`` is 1, and ``rx`` takes one beat a cycle while a job is
loaded.

4.3 Reset
---------

``rst_n`` is registered once at the edge and then resets the core. The edge
stages and the fault flag also see ``rst_n`` directly, so ``rx_ready``,
``tx_valid`` and ``fault`` are 0 from the first rising edge that samples
``rst_n`` at 0. ``rx_ready`` returns to 1 at the first edge that samples
``rst_n`` at 1, the same edge after which the core leaves reset. The key
copies and H values are cleared by reset. Other data registers have no reset.

5 Round unit
============

``aes_round`` holds the 128-bit state and the 256-bit key register. A load
writes the input block XORed with the first round key into the state and the
lane's key copy into the key register. Each of the following 14 cycles runs
one round on the upper half of the key register and expands the next four
key words into it, so no key schedule is stored. The round loop holds, in one
cycle, the 16 S-boxes, ShiftRows (wiring), MixColumns, the final-round
select, the round key XOR and the load select. The final-round select comes
from a flop and the round key from the key register, so neither adds a level
behind the S-box. The key loop holds four S-boxes, the Rcon XOR and a prefix
XOR of the old words.

The S-box is a flat 256-entry case table that synthesis reduces to two-level
logic. Mapped on its own to the ASAP7 RVT library it takes about 400 cells in
six gate levels, and the logic between its input and output flops measured
430 ps at the SS corner before buffering. A composite-field S-box is about a
quarter of the size, but its inversion chains a GF(2^4) multiply, a GF(2^4)
inversion and two further multiplies between two basis changes, which is
several times the depth of the table. The round loop must close in one
cycle, so the lane pays the area of the table. The composite-field form was
not synthesized for comparison.

The state and key registers are behind one clock gate that is enabled during
a load, the 14 rounds and the test entry clear.

6 GHASH unit
============

``ghash`` multiplies the accumulator XORed with an operand by H. Bit *j* of
each operand is the coefficient of x^j, which is bit 7 - (j mod 8) of byte
j/8 of the block. Each cycle takes the highest W coefficients of the operand
and computes z = z x^W + digit H, reduced with x^128 = x^7 + x^2 + x + 1.
The partial products are an XOR of W shifted copies of H, so the step is one
AND level and a W-input XOR tree followed by the reduction.

7 Page buffer ports
===================

Each buffer has one port, shared in time as listed below. The owner follows
the buffer's state, and within a processed buffer the round unit has fixed
cycles while the GHASH program reads in any other cycle.

==================  ==========================  ===========================================
Owner               Buffer state                Access
==================  ==========================  ===========================================
intake              loading                     write of PAGE beat *i* to word *i*
block sequencer     processing                  read of word *i* in cycle 14 of data block
                                                *i*, write one cycle after its done cycle
GHASH program       processing                  read of a ciphertext word in a free cycle
unload              result                      read of word *i* for PAGE beat *i*
==================  ==========================  ===========================================

Read data is used only in the cycle after an enabled read, because the kit
model drives X on ``rd_out`` when ``ce_in`` is 0.

8 Test and scan
===============

8.1 Test entry
--------------

``test_entry`` synchronizes ``test_mode`` with two flops. A rising edge of the
synchronized level loads a counter that holds the clear for 16 cycles.
``scan_unlock`` is 1 only while the synchronized ``test_mode`` is 1 and no
entry is running, so it rises 19 cycles after ``test_mode``. During the clear
the following registers are set to 0: the key copies, the H values, the tag
accumulators (which hold E(J0)), the AES state and key registers, the GHASH
operand, accumulator and staged operand, the compare and decision registers,
the data result register and both edge stages. Clock gates are open during
the clear because their test enable is ``scan_en`` or ``test_mode``.

8.2 Scan stitching
------------------

The stitching script must connect the lane as follows.

* The SE pin of every scan flop goes to the output ``Y`` of
  ``u_test_entry/u_scan_enable_gate`` (``scan_en`` AND ``scan_unlock``), so
  ``scan_en`` has no effect during an entry.
* The tail of chain *k* goes to pin ``A`` of ``u_scan_hold_k``, replacing
  the constant 0, and ``scan_in[k]`` is the head of chain *k*.
* The flops of ``u_test_entry`` (the ``test_mode`` synchronizer, the
  previous-level flop and the counter) stay off the chains, because shifting
  them would start or end an entry.
* The key copies, H values, tag accumulators and AES key register are
  placed on chains of their own.

The lane holds 4,787 flops in the synthesis of section 10. Sixteen chains of
at most 320 flops hold 5,120.

9 Clock gating
==============

All clock gates are ``clock_gate`` instances (kit ``ICGx1``), with the test
enable driven by ``scan_en`` or ``test_mode``. They are listed below.

=================================  =====  ==========  ====================================
Register group                     Gates  Flops each  Enable
=================================  =====  ==========  ====================================
key copy halves (4 slots x 2)      8      128         KEY beat of that half, reset, clear
H values (4 slots)                 4      128         H block done, reset, clear
leaf quarters (2 buffers x 4)      8      128 or 64   HEADER or LEAF beat of that quarter
leaf MAC halves (2 buffers)        2      64          as above, or a swap-out's check
AES state and key                  1      384         load, rounds, clear
GHASH operand and accumulator      1      256         busy, load, clear
=================================  =====  ==========  ====================================

10 Synthesis figures
====================

The lane was synthesized with Yosys 0.69 (``read_slang``, ``synth``, ``abc``
to the ASAP7 RVT SS libraries, no placement and no buffering), and the
counts are listed below. The two macros are not included.

===================================  ==========  ==========
Part                                 Cells       Flops
===================================  ==========  ==========
``pse_lane``, flat                   33,547      4,787
``aes_round`` with 20 S-boxes        10,165      390
``ghash``                            5,587       262
``lane_ctrl`` with ``leaf_fields``   16,008      3,448
edge stages (two)                    2,152       532
``tag_check`` with both copies       540         15
===================================  ==========  ==========

The rows below the first come from a run that keeps the hierarchy, whose
total is 34,538 cells and 4,659 flops. Both counts are above the first
plan's 27,000 cells a lane, which the first synthesis corrected to 41,000
(block specification, section 14).
Most of the flops hold state that the function needs: the key copies (1,024),
the H values (512), two job contexts with their leaf blocks (about 1,340),
the edge stages, the round unit and the GHASH unit.

``read_slang`` flattens the design unless it is given
``--best-effort-hierarchy`` or ``--keep-hierarchy``. The lane's synthesis must
use one of them, or the two compare copies are merged.
