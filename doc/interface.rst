.. ---------------------------------------------------------------------
.. interface.rst: ports, registers and formats of Styrax-PSE
.. ---------------------------------------------------------------------

=======================================
Styrax-PSE interface specification
=======================================

1 Ports of pse_top
==================

Styrax-PSE has two clocks, two resets, six interfaces and the test ports.
Every port except the clocks, the resets, the static ``engine_id`` strap and
the test ports is registered inside the engine next to its pin, so each output changes only after a rising
edge of its clock and each input is sampled at a rising edge. Valid/ready
interfaces follow the usual rule: a transfer happens in a cycle in which both
valid and ready are 1, and a source that raises valid holds it and its data
until the transfer.

The ports of ``pse_top`` are listed below. "Clock" names the clock that
samples or launches the port.

=====================  =====  ======  =======  ==============================================
Port                   Dir    Width   Clock    Function
=====================  =====  ======  =======  ==============================================
``clk``                in     1       --       core clock, 1.0625 GHz
``rst_n``              in     1       --       core reset, active low, asynchronous assertion
``reg_clk``            in     1       --       register-port clock, 100 MHz, asynchronous
``reg_rst_n``          in     1       --       register-port reset, active low
``engine_id``          in     2       static   engine number, tied at integration
``cmd_valid``          in     1       clk      command valid
``cmd_ready``          out    1       clk      command ready
``cmd_data``           in     128     clk      command, section 3.1
``cpl_valid``          out    1       clk      completion valid
``cpl_ready``          in     1       clk      completion ready
``cpl_data``           out    64      clk      completion, section 3.2
``key_valid``          in     1       clk      key load valid
``key_ready``          out    1       clk      key load ready
``key_slot``           in     2       clk      key slot, 0 to 3
``key_data``           in     256     clk      key, byte *i* at bits [8i+7:8i]
``reg_req``            in     1       reg_clk  register request, four-phase
``reg_ack``            out    1       reg_clk  register acknowledge
``reg_write``          in     1       reg_clk  1 for a write
``reg_addr``           in     8       reg_clk  byte address, bits [1:0] ignored
``reg_wdata``          in     32      reg_clk  write data
``reg_rdata``          out    32      reg_clk  read data, valid while ``reg_ack`` is 1
``reg_alarm``          out    1       reg_clk  fault alarm, section 5.3
``host_*``             --     --      clk      AXI4 master to the host link, section 6
``lmem_*``             --     --      clk      AXI4 master to local memory, section 6
``scan_en``            in     1       --       scan shift enable
``test_mode``          in     1       --       test mode, static in each test
``scan_in``            in     110     --       scan chain inputs, section 9
``scan_out``           out    110     --       scan chain outputs, section 9
=====================  =====  ======  =======  ==============================================

2 Clocks and resets
===================

2.1 Clocks
----------

``clk`` runs the whole engine except the register-port interface, which
runs on ``reg_clk``. The two clocks have no phase relation. In the ``shift``
test mode both run at 100 MHz from one tester clock (section 9).

2.2 Core reset
--------------

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer on ``clk``. It must stay low for at least 32 ``clk`` cycles
while ``clk`` runs. It clears the following:

* the command and completion queues, the order table and every swap in
  flight, whose completions are lost;
* the key slots and every lane's key copies and H values;
* the base, control, status and error registers (``CTRL.ENABLE`` = 0);
* both AXI4 masters, whose outstanding transactions are abandoned;
* the lanes and their page buffers' control state.

From the first ``clk`` edge at which ``rst_n`` is low and until the counter
store has been cleared, ``cmd_ready`` and ``key_ready`` are 0, ``cpl_valid``
and every AXI4 valid output are 0, and every AXI4 ready output is 1 so that a response of an
abandoned transaction is drained. The interconnect must not return a response
for a transaction issued before the reset once ``rst_n`` has been released for
4 cycles. After the release, the counter store is cleared in 256 cycles,
all eight banks at once, and ``STATUS.READY`` becomes 1 at most 264 cycles
after ``rst_n`` rises. ``key_ready`` rises at most one cycle after
``STATUS.READY``, and ``cmd_ready`` rises only when ``STATUS.READY`` and
``CTRL.ENABLE`` are both 1. A transfer at the edge at which ``rst_n`` is first
seen low is lost with the reset.

A register access that is in progress during ``rst_n``, or that starts
before the clear has finished, is not acknowledged until the clear has
finished, and is then carried out against the reset
values. It is acknowledged at most 330 ``clk`` cycles and 4 ``reg_clk``
cycles after ``rst_n`` rises. An access that the ``clk`` side had carried out
before ``rst_n`` fell can still be acknowledged, with its result, up to
2 ``reg_clk`` cycles and 1 ``clk`` cycle after ``rst_n`` falls. Every page swapped out before a reset is lost, because the counters
are cleared. The security processor must load new keys after every reset,
since the IV construction repeats otherwise (section 7.2).

2.3 Register-port reset
-----------------------

``reg_rst_n`` clears only the ``reg_clk`` side of the register port. It must
stay low for at least 4 ``reg_clk`` cycles. From the first ``reg_clk`` edge at
which ``reg_rst_n`` is low, ``reg_ack`` and ``reg_alarm`` are 0 and ``reg_req``
is ignored. An access that would have been acknowledged at that edge is
lost with the reset. A write whose request was
sampled before ``reg_rst_n`` fell may or may not take effect, so software
reads the register back. After ``reg_rst_n`` rises, a new request is taken
once the ``clk`` side has finished the interrupted handshake, which takes at
most 8 ``clk`` cycles and 4 ``reg_clk`` cycles. The first request may be
raised in the first ``reg_clk`` cycle after the release, and it is then
acknowledged late rather than lost.

2.4 Resets together
-------------------

The resets may be asserted and released in any order and overlap in any
way. Each resets what section 2.2 or 2.3 lists, and the handshake between
the two sides recovers in the time given in section 2.3 after the later
release.

3 Commands and completions
==========================

3.1 Command format
------------------

A command is one 128-bit transfer on ``cmd_``. Its fields are listed below.
Reserved bits must be 0. A command with a reserved operation, key slot 0, a
nonzero reserved field or a frame address whose bits [11:0] are not 0 is
completed with status ``BAD_COMMAND`` and has no other effect.

=========  ================  ===================================================
Bits       Field             Meaning
=========  ================  ===================================================
[1:0]      ``op``            1 swap-out, 2 swap-in, 0 and 3 reserved
[3:2]      ``key_slot``      page key slot, 1 to 3
[7:4]      --                reserved
[15:8]     ``tag``           software tag, returned in the completion
[31:16]    ``page``          page index in the host swap window
[79:32]    ``frame``         local-memory byte address of the 4 KB frame
[127:80]   --                reserved
=========  ================  ===================================================

The leaf index of a page is ``page[11:0]`` and its slot in the leaf block is
``page[15:12]``, so pages that share a leaf block are 16 MB apart in the
window.

A swap-out reads the 4 KB frame from local memory, encrypts it and writes the
ciphertext, its tag and the updated leaf block to host memory. A swap-in reads
the ciphertext, its tag and the leaf block from host memory, checks them and
writes the plaintext to the frame only if every check passes.

3.2 Completion format
---------------------

Every accepted command gives exactly one 64-bit completion on ``cpl_``.
Completions can leave in a different order than their commands (section 8).

=========  ================  ===================================================
Bits       Field             Meaning
=========  ================  ===================================================
[7:0]      ``tag``           the command's software tag
[11:8]     ``status``        section 3.3
[13:12]    ``op``            the command's operation
[15:14]    --                0
[31:16]    ``page``          the command's page index
[59:32]    ``version``       swap-out: the new version; swap-in: the version
                             checked; 0 when the status is not ``OK``
[63:60]    --                0
=========  ================  ===================================================

3.3 Status codes
----------------

The status codes are listed below. Plaintext is released to local memory,
and a version committed, only after every check has passed. A write error
after that gives ``AXI_ERROR`` (section 8).

=====  ===================  =========================================================
Code   Name                 Cause
=====  ===================  =========================================================
0      ``OK``               the swap finished and was committed
1      ``BAD_COMMAND``      reserved operation or field, key slot 0, unaligned frame
2      ``WRAP``             swap-out whose version is 2^28-1 or whose counter is
                            2^32-2, so that one of them would wrap
3      ``NEVER_WRITTEN``    swap-in to a leaf whose counter is 0, or to a page whose
                            version in its leaf block is 0
4      ``LEAF_MAC``         the leaf block's MAC does not match
5      ``PAGE_TAG``         the page's tag does not match
6      ``AXI_ERROR``        a read got SLVERR or DECERR, a page or local write burst
                            failed, or a tag write failed twice
7      ``LEAF_DEAD``        the leaf write failed twice, or the leaf was marked dead
                            earlier
8      ``FAULT``            the redundant compares disagreed or the release decision
                            held an invalid code
=====  ===================  =========================================================

4 Key port
==========

``key_`` loads one 256-bit key into slot ``key_slot``. Slot 0 holds the
tree key, which protects every leaf block. Slots 1 to 3 hold page keys.

A key load is accepted when ``key_ready`` is 1. From its acceptance until it
takes effect, ``key_ready`` and ``cmd_ready`` are 0. It takes effect once
every command accepted before it that uses its slot has completed, counting
slot 0 as used by every swap, and ``key_ready`` and ``cmd_ready`` rise again
within 64 cycles of the last such completion's transfer, or within 64 cycles
of its acceptance when no such command is unfinished. A command completed
with ``BAD_COMMAND`` counts by its ``key_slot`` field. Commands accepted before the load use the old
key and commands accepted after it use the new one, so a swap never sees a
mixed key. Reloading the tree key makes every leaf block in host memory fail
its MAC check, so it is done only after a reset. A slot that has not been
loaded since reset holds the all-zero key, and a swap that names it is
carried out with that key.

5 Register port
===============

5.1 Handshake
-------------

An access is a four-phase handshake on ``reg_clk``. The requester sets
``reg_write``, ``reg_addr`` and ``reg_wdata``, then raises ``reg_req`` and holds
all of them until ``reg_ack`` is 1. The engine carries out the access in the
``clk`` domain and raises ``reg_ack``, with ``reg_rdata`` valid for a read. The
requester then lowers ``reg_req``, and the engine lowers ``reg_ack``. A new
request may be raised in the cycle after ``reg_ack`` is seen low. An access
takes at most 4 ``reg_clk`` cycles and 8 ``clk`` cycles from ``reg_req`` to
``reg_ack`` while neither reset is active.

5.2 Register map
----------------

The registers are 32 bits wide. Reads of unlisted addresses return 0 and
writes to them are ignored. Bits that the table does not list, such as
``CTRL[31:1]``, read as 0, and writes to them are ignored.

=======  ===================  ======  ==================================================
Addr     Name                 Access  Content
=======  ===================  ======  ==================================================
0x00     ``CTRL``             RW      bit 0 ``ENABLE``: accept commands
0x04     ``STATUS``           RO      bit 0 ``READY`` (counter store cleared), bit 1
                                      ``BUSY`` (a command is unfinished), bit 2 ``FAULT``,
                                      bit 3 ``KEY_PENDING``, bits [5:4] ``engine_id``
0x08     ``PAGE_BASE_LO``     RW      host byte address of page slot 0, bits [31:0];
                                      bits [11:0] read as 0
0x0C     ``PAGE_BASE_HI``     RW      bits [63:32] of the same
0x10     ``TAG_BASE_LO``      RW      host byte address of the tag array, bits [31:0];
                                      bits [5:0] read as 0
0x14     ``TAG_BASE_HI``      RW      bits [63:32] of the same
0x18     ``LEAF_BASE_LO``     RW      host byte address of the leaf array, bits [31:0];
                                      bits [5:0] read as 0
0x1C     ``LEAF_BASE_HI``     RW      bits [63:32] of the same
0x20     ``SWAPS_OK``         RO      completions with status ``OK``, wrapping
0x24     ``ERR_CHECK``        RO      completions with ``LEAF_MAC`` or ``PAGE_TAG``
0x28     ``ERR_AXI``          RO      completions with ``AXI_ERROR`` or ``LEAF_DEAD``
0x2C     ``ERR_FAULT``        RO      completions with ``FAULT``
=======  ===================  ======  ==================================================

Writes to the six base registers take effect only while ``CTRL.ENABLE`` is 0
and ``STATUS.BUSY`` is 0, and are ignored otherwise. A base write that meets
the last completion may or may not take effect, so software reads it back.
Clearing ``ENABLE`` stops
new commands and lets accepted ones finish. ``SWAPS_OK`` wraps, and the
error counters saturate at 2^32-1. Completions with ``BAD_COMMAND``, ``WRAP``
or ``NEVER_WRITTEN`` are not counted.

5.3 Fault alarm
---------------

``STATUS.FAULT`` and ``reg_alarm`` are set when a lane's redundant compares
disagree, when its release decision holds an invalid code, or when a leaf is
marked dead. They stay set until ``rst_n``. ``reg_alarm`` follows
``STATUS.FAULT`` through a two-flop synchronizer on ``reg_clk``.

6 AXI4 masters
==============

``host_`` and ``lmem_`` are AXI4 masters with 256-bit data, 4-bit IDs, and the
signals ``AW``: ``id``, ``addr``, ``len``, ``size``, ``burst``, ``valid``,
``ready``; ``W``: ``data``, ``strb``, ``last``, ``valid``, ``ready``; ``B``:
``id``, ``resp``, ``valid``, ``ready``; ``AR``: as ``AW``; ``R``: ``id``,
``data``, ``resp``, ``last``, ``valid``, ``ready``. ``host_*addr`` is 64 bits
wide and ``lmem_*addr`` 48 bits. The AXI4 signals that are not listed are
tied at integration: ``AxCACHE`` = 0010 (normal, non-cacheable,
non-bufferable, so that a write response comes from the target),
``AxPROT`` = 010, ``AxLOCK`` = 0, ``AxQOS`` = 0.

Every burst is INCR with ``size`` 5 (32 bytes). Page data moves in bursts of
16 beats (512 bytes), a leaf block in one burst of 2 beats, and a tag in one
beat at the 32-byte aligned address that holds it, whose ``strb`` selects its
8 bytes. No burst crosses a 4 KB boundary.
``id`` is the number of the lane that the transfer serves. Responses with one
ID return in order, and responses with different IDs may return in any
order. Bytes of memory are little-endian in a beat: byte *a* of a 32-byte
aligned beat is at bits [8(a mod 32)+7 : 8(a mod 32)].

The addresses follow section 7.1. Every request is issued with valid held
until ready, and W data may be sent before or after its AW. ``host_bready``
and ``lmem_bready`` are always 1, because every write response is taken in
the cycle after it arrives. The engine keeps
at most 8 read and 8 write transactions outstanding on each master and
never issues a read of a leaf block while a write of the same leaf block is
outstanding.

7 Host memory and cryptography
==============================

7.1 Layout
----------

The host holds three arrays. Their addresses are listed below, with ``P``
the page index and ``L = P[11:0]`` its leaf index.

============  ===============================  =========  ==========================
Array         Address of one element           Size       Content
============  ===============================  =========  ==========================
page window   ``PAGE_BASE + 4096 * P``         256 MB     ciphertext of page ``P``
tag array     ``TAG_BASE + 8 * P``             512 KB     64-bit tag of page ``P``
leaf array    ``LEAF_BASE + 64 * L``           256 KB     leaf block ``L``
============  ===============================  =========  ==========================

The three arrays must not overlap. A leaf block is 64 bytes. Bytes 0 to 55 form a 448-bit little-endian number
that holds the 28-bit version of slot *s* at bits [28s+27 : 28s]. Bytes 56 to
63 hold the leaf MAC. The on-chip counter store holds a 32-bit counter for
each of the 4,096 leaf blocks. A counter of 0 means that the leaf block has
never been written, and the value 2^32-1 marks a dead leaf.

7.2 Page encryption
-------------------

A page is encrypted with AES-256-GCM (NIST SP 800-38D) under the page key of
its command's slot, with empty additional data. The plaintext is the 4,096
bytes of the frame in address order, and the stored tag is the first 8 bytes
of the 16-byte GCM tag. The 12-byte IV is made of the following bytes.

========  =====================================================
Bytes     Content
========  =====================================================
0         0x01 (page)
1         ``engine_id`` (0 to 3)
2, 3      0
4, 5      page index, most significant byte first
6, 7      0
8 to 11   version (28 bits, zero-extended), most significant byte first
========  =====================================================

A swap-out of page ``P`` uses the version ``v + 1``, where ``v`` is the version
in its leaf block, or 0 for a leaf whose counter is 0.

7.3 Leaf MAC
------------

The leaf MAC is the first 8 bytes of the GCM tag of an empty message under
the tree key (slot 0), with 64 bytes of additional data, so that GHASH takes
four data blocks and the length block (512 bits of additional data, no
ciphertext). The IV and the additional data are built as follows.

=========  ======================================================================
Bytes      IV content
=========  ======================================================================
0          0x02 (leaf)
1          ``engine_id``
2, 3       0
4, 5       leaf index (12 bits, zero-extended), most significant byte first
6, 7       0
8 to 11    counter, most significant byte first
=========  ======================================================================

=========  ======================================================================
Bytes      Additional data content
=========  ======================================================================
0, 1       leaf index, most significant byte first
2 to 5     counter, most significant byte first
6, 7       0
8 to 63    bytes 0 to 55 of the leaf block (the versions)
=========  ======================================================================

A swap checks the leaf MAC against the counter read from the counter store.
A swap-out writes the leaf block with its slot's version incremented and a
MAC made with the counter plus one, and after that write's OKAY response
writes the counter plus one to the counter store. A swap-out to a leaf whose
counter is 0 reads no leaf block and starts from all-zero versions.

8 Requests that meet
====================

The outcome where two requests meet on one address or resource is listed
below.

* **Two swaps on one leaf block** (this includes the same page). They are
  carried out one at a time in command order. A swap waits in the order
  table until no older swap of its leaf block is unfinished. Swaps of other
  leaf blocks pass it, so a waiting swap never blocks the command port unless
  the order table's 32 entries are full.
* **Swap-in after swap-out of one page.** The swap-in returns the data of the
  latest swap-out of that page accepted before it.
* **Swap-in of a page never swapped out since reset.** Refused with
  ``NEVER_WRITTEN``.
* **Two swaps on one local frame.** Swaps of different leaf blocks are not
  ordered, so their local reads and writes can interleave in any order.
  Software must wait for the completion of every earlier swap that uses a
  frame before it issues a swap that writes that frame, or a swap-out that
  reads a frame that an earlier swap-in writes.
* **Key load and accepted commands.** Section 4.
* **Completion of a swap.** A completion is issued only after every AXI4 write
  of the swap has its response, and for a swap-out after its counter has been
  written to the counter store. Its order-table entry is freed in the same
  cycle as the completion is queued.
* **A swap-out's writes.** The page ciphertext and its tag are written first.
  The leaf block is written after both have an OKAY response, so a leaf block
  in host memory never names a version whose page is not there.
* **Write errors.** A tag or leaf write that gets SLVERR or DECERR is issued
  once more from the same data. A page or local write burst is not issued
  again, because its data has left the lane. A local write burst that fails
  completes the swap-in with ``AXI_ERROR``. A page burst that fails, or a tag
  write that fails twice, still consumes the new version: the leaf block and
  the counter are written as for a good swap-out, and the swap completes
  with ``AXI_ERROR``. The host may have kept the ciphertext that it refused,
  so the IV of that version must never be used again. The page's earlier copy
  in host memory is then no longer valid, and a swap-in of it fails with
  ``PAGE_TAG``, so software keeps the frame and issues the swap-out again. A
  leaf write that fails twice marks the leaf dead (counter 2^32-1), raises the
  fault alarm and completes with ``LEAF_DEAD``. A version is never rolled back.
* **Read errors.** A read that gets SLVERR or DECERR completes the swap with
  ``AXI_ERROR`` and commits nothing.
* **Dead leaf.** A swap admitted after its leaf was marked dead completes
  with ``LEAF_DEAD`` and issues no AXI4 transaction. So does a swap-in to a
  leaf whose counter is 0, with ``NEVER_WRITTEN``.
* **Errors together.** A read error takes precedence over the lane's status.
  A leaf write that fails twice gives ``LEAF_DEAD`` even when a page burst
  failed.
* **Register writes.** Base registers change only while the engine is idle
  and disabled (section 5.2).
* **Stepping B.** The stepping-B ECO changes one rule. A swap-in to another
  page of a leaf block whose swap-out is in flight and verified is admitted
  on that swap-out's copy of the leaf block and its new counter, provided
  that the swap-out is the only older unfinished swap of the leaf. A swap-in
  to the page of that swap-out still waits. Such a swap-in completes after
  its source, and keeps its ``OK`` even if the source's leaf write fails
  later. Swap-outs still wait as in stepping A.

9 Test and scan
===============

The engine is fully scanned. ``scan_in[63:0]`` and ``scan_out[63:0]`` carry the
lanes' chains, sixteen for each lane (lane *k* uses bits 16k to 16k+15).
``scan_in[109:64]`` and ``scan_out[109:64]`` carry the top's 46 chains, of
which the last holds the ``reg_clk`` flops alone. No chain is longer than 320 flops.

A rising edge of ``test_mode`` starts a test entry. From that edge until the
entry ends 19 ``clk`` cycles later, ``scan_en`` is ignored, every ``scan_out`` bit is held
at 0 and every flop that can hold key-dependent data is cleared: the key
slots, the key port register, the lanes' key copies, H and E(J0) values,
AES state and round keys, GHASH state, tag compares, the page tags that
the lanes hold for the unload and every lane bus register. After the entry these flops shift and capture like the others.
Keys must be loaded again after test.

In the ``shift`` mode ``test_mode`` is 1 and the tester drives ``clk`` and
``reg_clk`` from one 100 MHz source, in phase, so that the two clocks are
synchronous while the chains shift and capture.

10 Lane bus
===========

10.1 Lane ports
---------------

Each ``pse_lane`` connects to the top by one lane bus: a 128-bit stream into
the lane (``rx``) and one out of it (``tx``), each with valid/ready and a
3-bit beat kind. The lane's ports are listed below. All are registered inside
the lane next to its edge.

==============  =====  ======  ===============================================
Port            Dir    Width   Function
==============  =====  ======  ===============================================
``clk``         in     1       core clock
``rst_n``       in     1       synchronous reset, active low, from the top's
                               synchronizer
``engine_id``   in     2       engine number
``rx_valid``    in     1       beat into the lane valid
``rx_ready``    out    1       the lane takes the beat
``rx_kind``     in     3       beat kind, section 10.2
``rx_data``     in     128     beat
``tx_valid``    out    1       beat out of the lane valid
``tx_ready``    in     1       the top takes the beat
``tx_kind``     out    3       beat kind
``tx_data``     out    128     beat
``fault``       out    1       a compare disagreed or a decision code was
                               invalid; held until reset
``scan_en``     in     1       scan shift enable
``test_mode``   in     1       test mode
``scan_in``     in     16      scan chain inputs
``scan_out``    out    16      scan chain outputs
==============  =====  ======  ===============================================

A lane reset lasts at least 8 ``clk`` cycles. While ``rst_n`` is low,
``rx_ready``, ``tx_valid`` and ``fault`` are 0.

10.2 Beat kinds
---------------

Every 128-bit value on the lane bus holds bytes in memory order, byte *i* at
bits [8i+7:8i]. The beat kinds are listed below.

=====  ==========  ======  ======================================================
Kind   Name        Dir     Content
=====  ==========  ======  ======================================================
1      HEADER      rx      job header, section 10.3
2      KEY         rx      half a key: bytes 0 to 15, then bytes 16 to 31
3      LEAF        rx, tx  a quarter of a leaf block: bytes 0 to 15, then 16 to
                           31, 32 to 47 and 48 to 63
4      TAG         rx, tx  a page tag in bits [63:0], bits [127:64] 0
5      PAGE        rx, tx  16 bytes of a page, in address order
6      STATUS      tx      job result, section 10.4
=====  ==========  ======  ======================================================

10.3 Job into a lane
--------------------

A job is a HEADER beat followed by the beats below, in this order. Any other
order is a protocol error of the top, and the lane's behaviour after one is
not specified.

#. KEY, KEY: the page key, if header bit 4 is 1.
#. KEY, KEY: the tree key, if header bit 5 is 1.
#. LEAF x 4: the leaf block read from host memory, unless header bit 6 is 1.
#. TAG: the page's stored tag, for a swap-in only.
#. PAGE x 256: plaintext for a swap-out, ciphertext for a swap-in.

=========  ================  ======================================================
Bits       Field             Meaning
=========  ================  ======================================================
[1:0]      ``op``            1 swap-out, 2 swap-in
[3:2]      ``key_slot``      page key slot, 1 to 3
[4]        ``new_page_key``  the page key follows; the lane stores it and computes
                             its H
[5]        ``new_tree_key``  the tree key follows; as above
[6]        ``fresh``         the leaf's counter is 0: no LEAF beats, all versions 0
[7]        --                0
[12:8]     ``job``           order-table entry, returned in STATUS
[15:13]    --                0
[31:16]    ``page``          page index
[63:32]    ``counter``       the leaf's counter from the counter store
[127:64]   --                0
=========  ================  ======================================================

The lane keeps one key and one H for each of the four slots. The top sends a
key with a job only when the lane's copy of that slot is older than the
slot, that is after a key load or a reset, and never while an earlier job
inside the lane uses that slot (slot 0 is used by every job). A KEY beat
replaces the lane's copy at once.

10.4 Job out of a lane
----------------------

A lane returns its jobs in the order it took them. Each result is a STATUS
beat followed, when its status is ``OK``, by the beats below.

* Swap-out: PAGE x 256 (ciphertext), TAG (the new page tag), LEAF x 4 (the new
  leaf block with the new MAC).
* Swap-in: PAGE x 256 (plaintext).

=========  ============  ==========================================================
Bits       Field         Meaning
=========  ============  ==========================================================
[4:0]      ``job``       the header's ``job``
[7:5]      --            0
[11:8]     ``status``    section 3.3: ``OK``, ``WRAP``, ``NEVER_WRITTEN``,
                         ``LEAF_MAC``, ``PAGE_TAG`` or ``FAULT``
[15:12]    --            0
[43:16]    ``version``   swap-out: the new version; swap-in: the checked version
[47:44]    --            0
[79:48]    ``counter``   swap-out: the new counter; swap-in: the header's counter
[127:80]   --            0
=========  ============  ==========================================================

When the status is not ``OK``, ``version`` and ``counter`` are 0. The lane
checks in this order and reports the first that fails: ``LEAF_MAC``, ``WRAP``,
``NEVER_WRITTEN``, ``PAGE_TAG``. ``FAULT`` replaces any of them when the
redundant compares disagree or the decision code is invalid.

10.5 Lane timing
----------------

A lane holds two jobs, one in each page buffer. It takes a new HEADER only
when a buffer is free, that is when that buffer's previous result has left on
``tx``. It processes one job at a time, and starts a job as soon as all of
its beats are in and the previous job has finished processing.

Processing runs AES-256 blocks one every 15 cycles with no gap. A job takes
*n* blocks: one for each H that it computes (one for each key that it brings),
one for E(J0) of the old leaf MAC unless ``fresh``, one for E(J0) of the new
leaf MAC for a swap-out, one for E(J0) of the page, and 256 for the page
data. A swap-out of a written leaf without new keys therefore takes
259 x 15 = 3,885 cycles, and with both buffers full a lane sends a STATUS
beat every 3,885 cycles. Keystream for a block is ready 17 cycles after the
block is loaded into the round unit.

11 Throughput
=============

The engine's sustained rate is stated for a host link that answers every
read 512 ``clk`` cycles after its address is accepted and every write 512
cycles after its last data beat, and for a local memory that answers in 128
cycles, each with ``ready`` always 1 and one data beat a cycle. Under these
conditions and a stream of swap-outs followed by swap-ins to distinct leaf
blocks (consecutive page indices included), the four lanes complete at
least 4,400 x 10^6 bytes of page data a second (``swap_mbps``). The planned
rate is 4 x 4,096 bytes every 3,885 cycles, 4,480 x 10^6 bytes a second.
