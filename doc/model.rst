.. ---------------------------------------------------------------------
.. model.rst: reference model of Styrax-PSE
.. ---------------------------------------------------------------------

=================================
Styrax-PSE reference model
=================================

1 Design
========

The reference model is written in Python 3.11 with the standard library
alone, and it lives in ``model/``. It computes AES-256-GCM itself, so no
cryptographic package is needed. The model follows the interface
specification (``doc/interface.rst``) and is used in two ways: its own unit
tests check it against published vectors, and it writes the vector files
that the lane testbench replays.

The modules are listed below.

==================  ===========================================================
Module              Content
==================  ===========================================================
``gcm.py``          AES-256 (FIPS 197) and GCM (NIST SP 800-38D): key
                    expansion, cipher, GHASH in GCM's bit order, GCTR,
                    encryption and decryption with tag
``pse.py``          page IV, leaf IV, leaf additional data, leaf block packing,
                    leaf MAC and page tags truncated to 64 bits, status codes
``lane.py``         lane jobs from rx beats to tx beats, and a cycle model of
                    the lane ports
``top.py``          ``pse_top`` at its ports: commands, key loads, registers,
                    completions and memory effects, reset and throughput
                    figures in cycles
``gen_vectors.py``  writes the lane vectors of section 7
==================  ===========================================================

2 Timing levels
===============

Each part of the model works at the level of timing shown below.

==========================  ==================  ===================================
Part                        Level               Exact in
==========================  ==================  ===================================
``gcm``, ``pse``            untimed             every bit
``lane.Lane``               untimed             every tx beat and its order
``lane.LaneCycleModel``     cycle               the rules of interface section 10.5
``top.Engine``              transaction         completions, memory contents,
                                                registers and counters
``top.CoreResetMonitor``    cycle               the reset and clear figures
``top`` throughput          cycle count         the bound of interface section 11
==========================  ==================  ===================================

3 Cryptography
==============

AES and GCM are written from the two standards. The S-box is derived from the
field inverse and the affine map, and the key schedule of every key is cached
to keep pure-Python AES fast enough for whole pages. Only 96-bit IVs are
accepted, the one length that the engine uses. ``gcm_decrypt`` takes a tag of
1 to 16 bytes and compares that many leading bytes.

``pse.py`` builds the IVs and the leaf additional data byte by byte as in
interface section 7. A leaf block is bytes 0 to 55 of the little-endian
448-bit version number followed by the 8 leading bytes of the leaf's GCM tag.
A page tag is the 8 leading bytes of the page's GCM tag, in that byte order,
in the tag array and on the lane bus. Byte 0 of a key is the first key byte as
FIPS 197 writes it (the leftmost pair of hex digits), and it is carried in bits
[7:0] of ``key_data`` and of the first KEY beat.

4 Lane model
============

4.1 Jobs and status
-------------------

``Lane.take_job`` checks the order of a job's beats against the header and
stores any keys that it brings. ``Lane.process`` returns the tx beats. Keys are
held per slot until ``Lane.reset``. A job that breaks the beat order, names
key slot 0, sets a reserved header bit or uses a slot that holds no key
raises ``ProtocolError``, because the lane's behaviour after such a job is not
specified.

The checks are made in the order below, and the first that fails gives the
status. A refused job sends its STATUS beat alone.

=====  ==========================================  ===============  ===============
Step   Check                                       Swap-out         Swap-in
=====  ==========================================  ===============  ===============
1      ``fresh`` set                               versions all 0   ``NEVER_WRITTEN``
2      leaf MAC against the header's counter       ``LEAF_MAC``     ``LEAF_MAC``
3      version 2^28-1 or counter 2^32-2 or more    ``WRAP``         --
4      version of the page's slot is 0             --               ``NEVER_WRITTEN``
5      page tag                                    --               ``PAGE_TAG``
=====  ==========================================  ===============  ===============

The STATUS fields are filled as follows.

==========  =====================  ==================  =======================
Status      Field                  Swap-out            Swap-in
==========  =====================  ==================  =======================
``OK``      ``version``            new version         checked version
``OK``      ``counter``            header's counter+1  header's counter
other       ``version``            0                   0
other       ``counter``            0                   0
==========  =====================  ==================  =======================

The lane model never reports ``FAULT``, because a fault needs the two compare
copies to disagree.

4.2 Port timing
---------------

``LaneCycleModel.run`` steps one lane cycle by cycle from the first cycle
after reset. The rx source offers its next beat in the cycles that the caller
allows and holds it until it is taken, and the tx sink is ready in the cycles
that the caller allows. It returns, for every job, the cycle of each rx and tx
transfer, the first block load and the block count, and the ``rx_ready`` and
``tx_valid`` traces.

The model follows interface section 10.5. A HEADER is taken only while a page
buffer is free, and a buffer is freed by the transfer of the last tx beat of
its job. Jobs are processed one at a time in arrival order. A job starts when
its last beat is in and the previous job has run its blocks, and its blocks
are loaded 15 cycles apart with no gap. Results leave in job order, one beat a
cycle while ``tx_ready`` is 1.

The latencies are parameters of ``LaneTiming``, listed below. The interface
specification fixes the first. The others are the model's defaults, and the
lane testbench must not compare cycle numbers that depend on them until the
lane design states its own figures.

======================  =======  ================================================
Parameter               Default  Cycles
======================  =======  ================================================
``block_cycles``        15       from one block load to the next
``ready_after_reset``   1        from the first cycle out of reset to ``rx_ready``
``start_delay``         2        from a job's last rx transfer to its first
                                 block load
``result_delay``        40       from a job's last block load to its STATUS on
                                 ``tx_valid``
``free_delay``          2        from a job's last tx transfer to ``rx_ready``
                                 for a HEADER into the freed buffer
======================  =======  ================================================

A swap-out of a written leaf without keys takes 259 blocks, 3,885 cycles, so
with both buffers full and a free-running source and sink one STATUS beat
leaves every 3,885 cycles.

5 Engine model
==============

5.1 Transactions
----------------

``Engine.submit`` takes one command and returns its completion. The command is
carried out whole before the next one is taken, in the order of acceptance.
This is one of the orders that the engine may show, because interface section
8 orders only the swaps of one leaf block, and swaps of different leaf blocks
share no state. A testbench therefore matches completions by tag and compares
their order only among swaps of one leaf block. ``Engine.load_key`` takes
effect between the commands before and after it, which is the rule of
interface section 4. A reset clears every key slot to 0, and a swap that uses
a slot not loaded since then runs with the all-zero key. Registers are read and written with ``reg_read`` and
``reg_write``.

Host and local memory are ``Memory`` objects that answer whole bursts. A
burst can be given an error response with ``Memory.inject``, and a burst that
gets one leaves memory unchanged. Every burst is logged with its address,
length and response. The engine issues page data in eight bursts of 512
bytes, a tag in one 8-byte write and a leaf block in one 64-byte burst. A
swap-out writes the page and the tag before the leaf block.

The checks of a command are made in the order below, and the first that
fails gives the completion's status.

=====  =====================================================  ===================
Step   Check                                                  Status
=====  =====================================================  ===================
1      reserved operation or bits, key slot 0, frame bits     ``BAD_COMMAND``
       [11:0] not 0
2      leaf counter 2^32-1                                    ``LEAF_DEAD``
3      swap-in with leaf counter 0                            ``NEVER_WRITTEN``
4      error response on a leaf, tag or page read             ``AXI_ERROR``
5      injected lane fault (``submit(..., fault=True)``)      ``FAULT``
6      the lane's status, section 4.1                         as the lane
7      swap-in: local write failing twice                     ``AXI_ERROR``
8      swap-out: leaf write failing twice                     ``LEAF_DEAD``
9      swap-out: page or tag write failing twice              ``AXI_ERROR``
=====  =====================================================  ===================

A write that gets an error response is issued once more. A swap-out whose
page or tag write fails twice still writes its leaf block and counter, so
its version is consumed, and the page's earlier copy then fails with
``PAGE_TAG``. A leaf write that fails twice sets the counter to 2^32-1 and
the fault alarm. Only ``OK`` releases plaintext to the frame, and every status
other than ``OK`` gives version 0 in the completion. ``SWAPS_OK`` wraps and the three error
counters saturate at 2^32-1. ``STATUS.BUSY`` and ``STATUS.KEY_PENDING`` read 0,
because no command is unfinished between two calls.

5.2 Cycle figures
-----------------

``CoreResetMonitor`` is stepped once a ``clk`` cycle with ``rst_n`` and the
observed outputs. It raises an error for a reset shorter than 32 cycles and
records every cycle in which ``cmd_ready``, ``key_ready``, ``cpl_valid`` or an
AXI4 valid is 1, an AXI4 ready is 0, or ``STATUS.READY`` is 1, from the
assertion of ``rst_n`` to 256 cycles after its release. It also tells a
memory model whether a response to a transaction issued before the reset may
still be given (up to 4 cycles after the release).

``job_cycles`` gives the lane time of a job and ``rate_bound_mbps`` the rate
that four lanes cannot exceed for a list of jobs. The planned rate of
4 x 4,096 bytes every 3,885 cycles at 1.0625 GHz is ``PLANNED_MBPS``, 4,480.8
x 10^6 bytes a second, against the required 4,400.

6 Limits
========

The model does not cover the following.

* Scan, test entry and the clearing of key registers in test mode.
* The register port's clock crossing and its handshake cycles, and
  ``reg_rst_n``.
* AXI4 signal timing, IDs, the outstanding-transaction limits and the rule on
  leaf reads while a leaf write is outstanding.
* The order table's 32 entries, the queues' depths and back-pressure on
  ``cmd_ready``, and the stall of ``key_ready`` and ``cmd_ready`` while a key
  load waits.
* Stepping B, which admits some swap-ins while a leaf update is in flight.
* The compare redundancy and decision encoding. ``FAULT`` is produced only on
  request.
* Cycle timing of the engine beyond section 5.2, and the lane latencies that
  the interface specification leaves open (section 4.2).

7 Lane vectors
==============

7.1 Files
---------

``python3 model/gen_vectors.py`` writes the lane vectors into
``tests/cases/``, and ``--check`` fails when the committed files differ from
the model. Every file starts with a comment line that names its generator, and
every file can be read with ``$readmemh``. The files are listed below.

==================  =======  ====================================================
File                Word     Content
==================  =======  ====================================================
``lane_rx.hex``     132 bit  rx beats of every job, in order
``lane_tx.hex``     132 bit  expected tx beats of every job, in order
``lane_index.hex``  96 bit   one record for each job, then a record of all 0
==================  =======  ====================================================

A beat word holds the kind in bits [131:128] and the beat data in bits
[127:0], with byte *i* at bits [8i+7:8i] as on the lane bus. The 33 hex digits
of a line are the kind digit followed by the 32 digits of the data.

An index record is made of six 16-bit fields, listed below. Line numbers count
data lines from 0 and skip the comment line. A comment after each record names
the job and its expected status.

=========  =================  ===================================================
Bits       Field              Meaning
=========  =================  ===================================================
[95:80]    ``flags``          bit 0: reset the lane before this job
[79:64]    ``engine_id``      value of ``engine_id`` for this job
[63:48]    ``rx_start``       line of the job's HEADER in ``lane_rx.hex``
[47:32]    ``rx_count``       number of rx beats of the job
[31:16]    ``tx_start``       line of the job's STATUS in ``lane_tx.hex``
[15:0]     ``tx_count``       number of tx beats of the job
=========  =================  ===================================================

7.2 Jobs
--------

The jobs must be run in file order, because a lane keeps its keys from one
job to the next. A job with the reset flag follows a lane reset, with
``engine_id`` set before ``rst_n`` rises. Jobs without the flag can be sent
back to back, and the tx stream must then match ``lane_tx.hex`` beat for beat.
The jobs are listed below.

===  =========  ===========================================================  ================
Job  Engine     Case                                                         Status
===  =========  ===========================================================  ================
0    0          swap-out of page 0x5123 to a fresh leaf, page and tree keys  ``OK``
1    0          swap-out of page 0x9123 to the leaf written by job 0         ``OK``
2    0          swap-in of page 0x9123                                       ``OK``
3    0          swap-in of page 0x5123 with the leaf block of job 0          ``LEAF_MAC``
4    0          swap-in of page 0x5123 with one tag bit flipped              ``PAGE_TAG``
5    0          swap-in of page 0x0123, whose version is 0                   ``NEVER_WRITTEN``
6    0          swap-out to a leaf whose slot holds version 2^28-1           ``WRAP``
7    0          swap-out with a new page key in slot 3 and a new tree key    ``OK``
8    2          job 0 again after a reset with ``engine_id`` 2               ``OK``
9    2          swap-in of the page of job 8                                 ``OK``
===  =========  ===========================================================  ================

Job 3 replays an old leaf block against the newer counter, which the leaf
MAC must reject. Job 8 brings the same keys and plaintext as job 0, so its
ciphertext differs from job 0's only through ``engine_id``.

8 Tests
=======

``python3 -m unittest discover -s model/tests`` runs the model's tests from
the repository root. Their modules are listed below.

====================  ==========================================================
Module                Checks
====================  ==========================================================
``test_gcm.py``       FIPS 197 Appendix C.3, GCM test cases 13 to 16 of McGrew
                      and Viega, round trips, tampered tags and data
``test_pse.py``       IV and additional-data bytes, version packing, leaf MAC
                      and page tag against ``gcm`` directly
``test_lane.py``      beat fields, every lane status, protocol errors, the
                      vector jobs recomputed with ``gcm``, port timing
``test_top.py``       registers, commands, ordering on one page, replay, key
                      loads, AXI4 errors, resets, throughput figures
``test_vectors.py``   committed vector files equal to the generator's output,
                      and replayed through a fresh lane
====================  ==========================================================

The published figures are typed into ``tests/fixtures/``, each file naming
its document and section in its first lines.
