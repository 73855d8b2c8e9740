.. ---------------------------------------------------------------------
.. top.rst: microarchitecture of pse_top
.. ---------------------------------------------------------------------

==================================
pse_top microarchitecture
==================================

1 Design
========

``pse_top`` accepts commands, orders the swaps that share a leaf block,
reads each swap's counter and leaf block, feeds the job to one of four
``pse_lane`` instances and writes the lane's result to host memory or local
memory. Every swap passes through one of 32 order-table entries from the
cycle its command leaves the command queue until the cycle its completion is
queued. All control runs on ``clk``. Only the pin side of the register port
runs on ``reg_clk``.

The data path has three parts. The read side issues AXI4 reads on both
masters and steers read data into the lanes' rx streams or into the
in-flight leaf store. The launcher sends each job's header, keys and leaf
copy into a lane. The write side takes the lanes' tx streams apart into page
bursts, tags and leaf blocks, issues the writes in the order of section 8 of
the interface specification and collects their responses.

The units are listed below with their modules.

=========================  =====================  ==============================================
Unit                       Module                 Function
=========================  =====================  ==============================================
Command port               ``top_cmd_port``       pin register, decode, queue of 8 commands
Completion port            ``top_cpl_port``       queue of 8 completions, pin register
Key port                   ``top_key_port``       key port register, four slots, pending load,
                                                  lane key flags
Order table                ``top_order_table``    32 entries, leaf ordering, admission, counter
                                                  write-back and completion requests
Counter store              ``top_counter_store``  eight ``sram_256x64`` banks, clear, read,
                                                  read-modify-write
In-flight leaf store       ``top_leaf_store``     one ``sram_64x256`` and its port arbiter
Launcher                   ``top_launcher``       header, key and leaf beats, tag and page reads
Read side                  ``top_rx_path``        AR and R of both masters, rx hub stages
Write side                 ``top_tx_path``        tx hub stages, AW, W and B of both masters
Register block             ``top_reg_block``      registers of section 5.2, ``clk`` side of the
                                                  crossing
Register port              ``top_reg_port``       ``reg_clk`` side of the crossing, alarm
                                                  synchronizer
=========================  =====================  ==============================================

``pse_top`` also holds the two ``reset_sync`` instances, one ``test_entry``,
the lanes ``u_lane0`` to ``u_lane3`` and the scan hold cells
``u_scan_hold_0`` to ``u_scan_hold_45``.

2 Command path
==============

A command is taken into a 128-bit pin register. In the next cycle it is
decoded and written into the command queue in a 65-bit form: a ``bad`` flag,
``op``, ``key_slot``, ``tag``, ``page`` and ``frame[47:12]``. The reserved
fields and ``frame[11:0]`` are checked by the decode and are not stored.

``cmd_ready`` is a flop. It is set only if the queue has room for the
command in the pin register and for one more that may be accepted in the
present cycle, so it never depends on ``cmd_valid``. It is also 0 while
``STATUS.READY`` or ``CTRL.ENABLE`` is 0, while a key load is pending and in
the cycle after a key load is accepted.

A command with status ``BAD_COMMAND`` takes an order-table entry like a swap,
in state ``Done``, and is completed through the normal completion path. It
is never linked to a leaf.

3 Order table
=============

3.1 Entries
-----------

Each entry holds the fields below. The command fields, the low frame bits
and the counter are written through one clock gate per entry and group.

================  =====  ==================================================
Field             Bits   Use
================  =====  ==================================================
``state``         4      section 3.2
``op``            2      operation of the command
``key``           2      page key slot
``tag``           8      software tag
``page``          16     page index, leaf index ``page[11:0]``, page slot
                         ``page[15:12]``
``frame``         36     ``frame[47:12]``, then in bits [27:0] the new
                         version of a swap-out
``counter``       32     counter read at admission, then the lane's new
                         counter of a swap-out or the checked version of a
                         swap-in
``status``        4      completion status
``pred``          5      older entry of the same leaf
``blocked``       1      ``pred`` is still valid
``chain_end``     1      youngest entry of its leaf
``lane``          2      lane that holds the job
``src``           5      entry whose in-flight copy the job reads
``copy_pending``  1      a job has still to read this entry's copy
``verified``      1      the lane verified this swap-out's leaf
``err``           1      a read or write of the swap failed
``second``        1      the leaf write is being retried
================  =====  ==================================================

The entry has no version field. The version from a lane's STATUS beat is
written into a field that the swap no longer needs. A swap-out's frame was
read by the launcher before its header went into the lane, and a swap-in
writes no counter back. The completion takes the version from
``frame[27:0]`` of a swap-out or from the counter of a swap-in.

The order among swaps of one leaf is kept as a chain of ``pred`` links
rather than an age count. ``page``, ``op``, ``counter``, ``verified``,
``src`` and the leaf copy are the fields that a later admission of a
swap-in on a verified swap-out's copy needs.

3.2 States
----------

An entry moves through the states below. Entries of different leaves are
independent, and events for one entry never meet in one cycle except a
write error with the last write response, which are combined.

==============  ==============================================================
State           Left when
==============  ==============================================================
``Free``        the insertion writes the entry
``Wait``        admission picks the entry, which needs ``blocked`` = 0 and a
                lane with a free page buffer
``Admit``       the counter is read; to ``Done`` for a dead leaf or a swap-in
                of counter 0, to ``Ready`` for a swap-out of counter 0, to
                ``Fetch`` otherwise
``Fetch``       both leaf beats are in the in-flight store
``Ready``       the launcher has sent the header, keys and leaf copy, or has
                skipped a job whose leaf read failed (to ``Done``)
``Lane``        the lane's STATUS beat arrives; to ``Done`` unless the status
                is ``OK`` and no read failed
``Write``       the last write response arrives: the tag write's final
                response for a swap-out, which goes to ``LeafReq`` even after
                a failed page or tag write, or the eighth local burst's for a
                swap-in, which goes to ``Done``
``LeafReq``     the leaf write is issued
``LeafWait``    the leaf write's response; a first error goes back to
                ``LeafReq`` with ``second`` = 1
``BackReq``     the counter store takes the write-back
``BackWait``    the write-back has been written
``Done``        the completion is queued and the entry freed, once
                ``copy_pending`` is 0
==============  ==============================================================

3.3 Insertion
-------------

Insertion takes two cycles and is not overlapped, so two commands of one
leaf are never compared in the same pass. In the first cycle the queue
head's leaf index is compared with every entry that has ``chain_end`` set,
and the lowest free entry is chosen. Both results are registered. In the
second cycle the entry is written. The write waits while a lane's STATUS
beat is passed to the table, because both use the bus that writes the low
frame bits. A match that has been freed since the compare is masked, and a
remaining match becomes ``pred`` with ``blocked`` set. The matched entry
clears its ``chain_end``.

When an entry is freed, every entry whose ``pred`` names it and that is
blocked clears ``blocked`` in the same edge. An entry is admitted only with
``blocked`` = 0, so its counter is read only after the older swap of its
leaf has written its counter back.

3.4 Admission
-------------

Admission handles one entry at a time. It picks among the entries in
``Wait`` with ``blocked`` = 0, round robin by entry index, chooses a lane,
reads the entry, reads the counter and classifies the swap. The compare
result reaches the counter store's enables through three register stages:
``blocked``, the picked index, and the counter store's request registers.

A lane is chosen when it holds fewer than two jobs. Lanes with no job are
preferred, from a start that rotates after every pick. The lane's job count
rises when a job is assigned to it and falls when that job's result has left
the lane's tx stream or when the launcher skips it.

The classification is listed below.

=================================  ==========================================
Counter                            Outcome
=================================  ==========================================
2^32-1                             ``LEAF_DEAD`` without a lane job or read
0, swap-in                         ``NEVER_WRITTEN`` without a lane job or
                                   read
0, swap-out                        job with ``fresh`` = 1, no leaf read
other                              leaf read of 2 beats into the entry's
                                   words of the in-flight store, then job
=================================  ==========================================

The counter 2^32-2 is passed to the lane, which returns ``WRAP``.

3.5 Service requests and completion
-----------------------------------

One service sequencer handles counter write-backs first, then leaf writes,
then completions. It reads the entry through the shared read port and
passes the request on. A write-back writes the lane's new counter, or
2^32-1 when the leaf write failed twice. A completion is taken only while
the completion queue has room, and the entry is freed in the cycle the
completion is queued. Its version is 0 unless the status is ``OK``.

3.6 Read port
-------------

The entries are read through one port with a registered output, 108 bits
wide. Requests are served in the fixed order: admission, service, launcher,
tx lanes 0 to 3. Data is valid in the cycle after the grant. The granted
index is decoded once, and each output bit is an AND-OR over the 32
entries, which takes about half the cells of a tree of 2:1 multiplexers in
this library.

3.7 Lending in stepping B
-------------------------

Stepping B's patch adds the registers and the admission state below to the
order table. The lending rule is that of the specification, section 13.1.

================  ============================================================
Name              Use
================  ============================================================
``lend_found``    the entry at ``service_index`` lends and has a waiting
                  swap-in behind it, one cycle old
``lend_seen``     ``service_index`` has held since an idle cycle, so
                  ``lend_found`` describes it
``admit_borrow``  the admission handles a lent swap-in, until its launch
``lend_phase``    the admission's second ``AdInfo`` of a lend, which reads the
                  lender's word
``AdLend``        admission state that compares the lender's word with the
                  swap-in's
================  ============================================================

Stepping A's compare of every ``pred`` with ``free_index``, which is
``service_index``, marks the blocked entry behind the entry at that index
(``lend_vec``). The search takes it if that entry is below ``Ready``, so not
yet admitted, and holds a swap-in, and if the entry at the index is verified
and at ``LeafWait`` or a later state, so its leaf write has been issued. Its
result is registered in ``lend_found``, and nothing else is decided from the
32 compares in the same cycle except the swap-in's index, which a lent
admission loads. Neither ``lend_found`` nor ``lend_seen`` reads the
sequencer's decision to start a job, so stepping A's job selection ends at
stepping A's own registers.

While the service sequencer is idle and starts no job, ``service_index``
steps by one in a cycle where ``lend_seen`` is set and ``lend_found`` is
not, so each index is searched for one idle cycle and left in the next. A
job's last cycle does not count as a search, since a leaf write's
acknowledge makes its own entry a lender. The index stops while
``lend_found`` is set, and moves on when the sequencer starts a job or the
lend is refused. A job that starts moves the index one cycle after the
search, so no lent admission starts while the sequencer is in ``SvInfo``,
where ``lend_found`` may still describe the index before. A lender is
therefore found within 64 idle cycles, and any number of swap-outs can lend.

A lent admission starts in ``AdIdle`` ahead of a normal pick, takes the
swap-in's index from the search and loads ``admit_last`` with
``service_index``, the lender. It reads the swap-in's word in ``AdInfo``.
``AdData`` swaps ``admit_index`` and ``admit_last`` and returns to
``AdInfo`` with ``lend_phase`` set, which reads the lender's word on the
admission's own request and index, so that stepping A's read select and
decode take no new input. That second ``AdInfo`` swaps the two indices back
and goes to ``AdLend``. In ``AdLend`` the swap-in must be a swap-in of
another slot, whose slot waits in ``admit_leaf[3:0]``, and the lender's
status must not be ``LEAF_DEAD``. The swap-in is then classified without a
counter read or fetch, and its counter field takes ``rp_counter``. A lane
result in ``AdLend`` refuses the lend instead of holding it, so the
lender's word is never used after its entry could have been freed and
taken by a new command. The search finds the pair again. After a lend the
admission returns to ``AdIdle`` with ``admit_borrow`` still set, which
holds off every admission, until the launcher launches or skips the
swap-in. The launcher's read of the swap-in's word loads ``admit_last``
into ``rp_src``, so the job reads the lender's copy. In stepping B an
entry's ``copy_pending`` is also set for as long as the entry is blocked,
and cleared with ``blocked`` when its predecessor is freed. A lent swap-in
that reaches ``Done`` therefore waits, as for a copy still to be read, and
completes after its lender, while the sequencer's job selection reads the
same registers as in stepping A.

4 Counter store
===============

Leaf ``L`` is in bank ``L[2:0]``, word ``L[10:3]``, half ``L[11]``. After
``rst_n`` is released the eight banks are written with 0 in 256 cycles, all
at once, and ``STATUS.READY`` is then set. The store serves one request at a
time, so a write-back is never split by another access to its word.

The operations are listed below with their cycles, counted from the cycle
the request is taken.

===============  ====================================================
Operation        Cycles
===============  ====================================================
Read             1: bank enable, 2: data is taken into a register
Write-back       1: bank enable and read, 2: write of the word with the
                 new half merged into the read data
===============  ====================================================

The bank enables, write enable and address come from flops. The merged
write data runs from the macro's output through the bank select and the
half merge to the shared write data of all banks. Read data is used only
in the cycle after its bank was enabled, because the macro model drives X
otherwise.

5 In-flight leaf store
======================

Entry ``E`` owns words ``2E`` and ``2E+1``, bytes 0 to 31 and 32 to 63 of
its leaf block. The store is single port. Its users are listed below in
order of priority.

=================  ======  ========================================================
User               Access  Data
=================  ======  ========================================================
Launcher           read    leaf copy for the LEAF beats, addressed by ``src``
Host write side    read    updated leaf for the leaf write and its retry
Host read side     write   fetched leaf beats
Tx leaf packer     write   updated leaf from the lane's four LEAF beats
=================  ======  ========================================================

The launcher reads a word only when the lane's rx stage is empty, and puts
the read data into the stage in the next cycle, so it is always granted.
The other users hold their request until granted.

An entry's copy is read by the launcher through ``src``, which is the entry
itself in this stepping. ``copy_pending`` is set when the admission assigns
a job that reads the copy and cleared when the launcher has read it or
skipped the job. An entry is freed only with ``copy_pending`` = 0, and its
copy is overwritten only by its own lane result, which follows the read.

6 Lane bus
==========

6.1 Hub stages
--------------

Each lane bus has one register stage in each direction where it enters the
hub, the same for all four lanes. Both stages are two-entry register slices
(``top_lane_skid``), so the ready toward the source comes straight from a
flop. The ready from the far end and the valid from the source reach only
the slice's valid flops and the load select of its main register, which has
no clock gate; the skid register's gate takes its enable from the slice's
own flops (skid empty and output full). No port or bus input reaches a clock
gate's enable, which the gate needs a setup time ahead of its own clock,
earlier than its registers'. The long paths between the hub and the lane
row therefore carry no logic in either direction.

All four rx stages load from one 128-bit rx bus. The launcher has the bus
first, then local-memory read data, then host read data. A source is granted
only when its target stage can take the beat.

6.2 Job launch
--------------

The launcher keeps a queue of two jobs for each lane in assignment order. It
starts a lane's head job when the entry is in ``Ready`` and the lane's data
phase (section 7.3) has ended. It reads the entry and sends the beats below
into the lane, one beat every two cycles.

#. HEADER, with ``new_page_key`` and ``new_tree_key`` from the lane's key
   flags and ``fresh`` for counter 0.
#. KEY x 2 of the page key slot, if ``new_page_key``.
#. KEY x 2 of slot 0, if ``new_tree_key``.
#. LEAF x 4 from the in-flight store, unless ``fresh``.

It then starts the lane's data phase and issues the job's reads: for a
swap-in the tag beat and eight host page bursts, for a swap-out eight
local-memory page bursts. A job whose leaf read failed is skipped. It gets no
lane job, its lane buffer is released and the entry goes to ``Done``.

7 Read side
===========

7.1 Addresses
-------------

All reads are INCR bursts of 32-byte beats with ``id`` equal to the lane
number. The reads are listed below.

============  ========  ======  =============================================
Read          Master    Beats   Address
============  ========  ======  =============================================
Leaf block    host      2       ``LEAF_BASE + 64 * L``
Tag           host      1       ``TAG_BASE + 8 * P``, rounded down to 32 bytes
Page          host      16      ``PAGE_BASE + 4096 * P + 512 * b``
Frame         lmem      16      ``frame + 512 * b``
============  ========  ======  =============================================

Host addresses are summed by one adder in units of 32 bytes. Each master
keeps at most 8 reads outstanding.

7.2 Read data
-------------

Read data is taken into a pin register. ``rready`` is a flop. It is 1 during
reset and while the pin register is empty, and falls for the cycles in
which a beat waits. Until the counter clear has finished, both pin
registers take a beat every cycle and drop it, so ``rready`` stays 1. A beat therefore takes three cycles at most: one to
arrive and two to leave as two 128-bit halves.

The local-memory pin register sits at the south-west corner, far from the
lane switch in the hub. Its halves go up the west column through a two-entry
slice of their own (``u_lmem_column``, 132 bits with the ID, the error and
the last flag), whose ready is a flop. The slice is the same for every lane.
Beats with ID bits [3:2] not 0 are dropped at the pin register, and beats for
a lane without a data phase at the slice's output.

A host beat's destination comes from a queue of descriptors for its ID, in
issue order: the in-flight store with the entry index, or the lane. A beat
with no descriptor, with ID bits [3:2] not 0, or for a lane without a data
phase is dropped. Local-memory beats always go to the lane's data phase.

7.3 Data phase
--------------

A lane's data phase starts with its launch and ends after 256 PAGE beats. For
a swap-in its first host beat is the tag. The tag's 8 bytes are taken from
byte offset ``8 * P[1:0]`` of the beat and sent as one TAG beat. A read error
marks the entry, and its data still goes to the lane so that the lane's
job stays complete. The lane's result is then dropped.

8 Write side
============

8.1 Results
-----------

Each lane's tx stream is taken by its own sequencer. A STATUS beat is passed
to the order table, one lane a cycle, through a 70-bit register, so the table
sees it in the cycle after the grant. The register also holds the entry's
operation, because the entry decode and the counter select then start from
flops. A result that is not ``OK`` has no
further beats. An ``OK`` result of a marked entry is drained. The beats of
an ``OK`` result go as listed below.

============  =========================================================
Beats         Destination
============  =========================================================
PAGE x 256    swap-out: eight host bursts; swap-in: eight local bursts
TAG           the lane's tag register, kept until its write's final
              response
LEAF x 4      two words of the in-flight store, paired in one shared
              pack register
============  =========================================================

A lane's page buffer is counted free when the last beat of its result has
been taken.

8.2 Write order
---------------

Each master has one write sequencer that requests an AW and then sends all
of its W beats, so W data keep AW order. W beats can reach the pins before
their AW, while ``awready`` is 0. The AW, W and AR channels of both
masters leave through two-entry slices (``top_port_skid``) next to their
pins. A sequencer writes into a slice when the slice's ready flop is 1, and
the incoming ``awready``, ``wready`` or ``arready`` reaches only the slice's
valid flops and the load select of its main register, which has no clock
gate (section 6.1). A W slice takes a page beat in the cycle its
high half arrives, with the low half from a 128-bit register. Local-memory
writes are whole beats, so ``lmem_wstrb`` is tied to all ones. A page burst packs two lane beats
into each W beat. The host sequencer serves a leaf write first, then a tag
write, then a page burst. A tag write is requested after the leaf beats of
the same result are in the in-flight store. It is one beat that carries the
tag in all four 8-byte lanes, and its ``wstrb`` selects the lane that holds
the tag. Each master keeps at most 8 writes
outstanding.

8.3 Write responses
-------------------

``bready`` is tied to 1, because every B beat is handled in the cycle after
it arrives. Each ID has a queue of descriptors in issue order. Responses
with one ID return in order, so the tag write's response follows every page
response of the same swap, and the eighth local burst's response ends a
swap-in's writes. The responses are handled as listed below.

=============  ================  ===================================================
Write          Response          Action
=============  ================  ===================================================
Page           error             entry marked ``AXI_ERROR``
Local          error             entry marked ``AXI_ERROR``
Tag            OK                page and tag writes finished
Tag            first error       issued again from the tag register
Tag            second error      entry marked ``AXI_ERROR``, writes finished
Leaf           OK                counter write-back of the new counter
Leaf           first error       issued again from the in-flight store
Leaf           second error      write-back of 2^32-1, ``LEAF_DEAD``, fault alarm
=============  ================  ===================================================

Page and local-memory bursts are not issued a second time, because their
data has left the lane and no copy is held. A swap-out whose page or tag
write failed still writes its leaf block and counter, so its version is
consumed, and completes with ``AXI_ERROR``. The leaf write is issued only
after the page and tag writes all have their final response.

9 Key port
==========

A key load is taken into the key port register. It takes effect, and the
slot is written, once no command in the command pin register, the command
queue or the order table uses the slot. The command port counts the
commands in its pin register and queue for each slot by their ``key_slot``
field, and the order table counts its entries the same way. For slot 0
every command counts.
``key_ready`` and ``cmd_ready`` are 0 from the cycle after acceptance until
the cycle after the effect. A command accepted in the same cycle as a key
load counts as accepted before it.

The port keeps one flag for each lane and slot. A flag is set when the
slot's key has been sent to that lane and cleared when a load of the slot
takes effect, so a key is sent with a job only when the lane lacks it.

10 Register port
================

The ``reg_clk`` side takes ``reg_write``, ``reg_addr[7:2]`` and
``reg_wdata`` into registers when it raises its internal request. They are
not reset, so they stay stable while the ``clk`` side may sample them. The
start of a request is decoded from flops and ``reg_req`` alone, with
``reg_rst_n`` as it stood at the previous edge (``port_run``), because the
synchronized ``reg_rst_n`` falls at any point of a cycle and the request
flop and the pin registers' clock gate have different deadlines. The
request flop's own clear can still keep a request from being set, so a
reset in the cycle before a start can leave the pin registers loaded while
both sides are idle, but a request is never set without them. The
request crosses to ``clk`` through ``sync2``. The ``clk`` side carries out
the access when it sees the request, once the counter clear has finished,
loads the read data into a register and raises the acknowledge, which
crosses back through ``sync2``. The ``reg_clk`` side then takes the read
data, raises ``reg_ack`` and drops its request. ``reg_ack`` falls when
``reg_req`` is seen low. A new request waits until the acknowledge has been
seen low.

The acknowledge synchronizer on ``reg_clk`` is not reset by ``reg_rst_n``,
so that after that reset a new request still waits for the ``clk`` side to
finish the interrupted handshake. The access takes four ``reg_clk`` edges
from the edge that samples ``reg_req`` to the edge that raises ``reg_ack``,
and at most four ``clk`` edges on the ``clk`` side. ``reg_alarm`` is ``STATUS.FAULT``
through ``sync2`` on ``reg_clk``.

``SWAPS_OK`` wraps. ``ERR_CHECK``, ``ERR_AXI`` and ``ERR_FAULT`` saturate.
``STATUS.BUSY`` is 1 while a command is in the command pin register, the
command queue or the order table, and falls when its completion is queued.

11 Resets and test
==================

``rst_n`` and ``reg_rst_n`` pass through ``reset_sync``, whose flops are the
only ones with an asynchronous reset. The core reset's synchronizer has one
copy of its second stage for the hub and one for each lane, all sampling the
one first stage, so that each copy can be placed beside its loads. In test
mode the synchronizer is bypassed, so the reset pin drives the logic
directly. All other flops reset synchronously. Each lane takes its own copy
of the synchronized ``rst_n``.

The test-entry clear of ``test_entry`` clears the key slots, the key port
register and every hub stage register in both directions. The hub stages
clear their own registers, and the shared rx bus is forced to 0 during the
clear as well.
The key port registers the clear (the test-entry clear or the core reset)
in a flop of its own, so that the reset's fan-out ends there and not at the
clock gates' enables. While that flop is 1 the key slots are loaded from the
key port register, which is forced to 0 at the same time, so every slot
holds 0 from the third cycle of the reset or of the test-entry clear on,
well inside the test entry's 16 clear cycles. The AXI4 address, W data and
completion pin registers have no reset, because their valid bits qualify
them. The scan-enable
output of ``test_entry`` drives the test enable of every clock gate. The
top's 46 ``scan_out`` bits, ``scan_out[109:64]``, come from AND cells whose
second input is ``scan_unlock``. Lane ``k`` uses ``scan_in`` and ``scan_out``
bits ``16k`` to ``16k+15``. Their first input is tied to 0 in the RTL and rewired to the
chain ends when the chains are stitched.

12 Decisions where the interface specification is silent
========================================================

The interface specification leaves the points below open. The RTL behaves as
stated.

=====================================  ================================================
Point                                  Behaviour
=====================================  ================================================
Command and key load accepted in one   the command counts as accepted before the load
cycle
Commands counted by a pending key      commands in the pin register, the queue and
load                                   the order table by their ``key_slot`` field,
                                       bad commands included; every command for
                                       slot 0
``STATUS.BUSY``                        falls when the last completion is queued
Counter 2^32-1 or swap-in of 0         completed by the top without reads or lane job
Read error on tag or page              lane job completes, its result is dropped,
                                       ``AXI_ERROR``
Page or local write error              no second issue of the burst (section 8.3)
Responses without a request            dropped, also after a reset
ID bits [3:2]                          always 0 on requests; responses with other
                                       values are dropped
W data and AW                          W beats can reach the pins before their AW;
                                       W data keep AW order
``bready``                             tied to 1
``engine_id``                          not registered, being a static strap
Order among waiting swaps of           round robin by entry index
different leaves
Lane choice                            a lane without a job first, rotating start
=====================================  ================================================

13 Throughput
=============

A lane processes a swap-out of a written leaf in 3,885 cycles. The next job
of that lane must be fully in its free page buffer by then. After a result
has left the lane, the job for that buffer is admitted, its leaf fetched in
about 520 cycles, launched in about 20 and its page read. A swap-in's page
takes 512 cycles of host latency and at most 384 cycles to pass through the
read data register, a swap-out's frame 128 cycles and 384. The worst case is
four lanes whose results leave at once. Their page bursts then share one
write channel at one W beat every two cycles, 1,024 cycles for all four, and
their reads share one read data register, 1,536 cycles for four pages. The
last lane's next swap-in is then in its buffer about 3,600 cycles after its
previous job finished processing, within the 3,885 cycles of the current
one.

The lane RTL of ``rtl/lane`` with this top, a host that answers reads and
writes after 512 cycles and a local memory that answers after 128, each with
``ready`` always 1, gave the figures below for 64 swap-outs of consecutive
pages followed by 64 swap-ins of the same pages. The run used behavioural
models of ``fakeram_256x64`` and ``fakeram_256x128`` in which a write replaces
the word, because the kit's models OR the write data into it.

==================================================  =========
Measure                                             MB/s
==================================================  =========
128 pages, first command to last completion         4,421
96 pages, 16th to 112th completion                  4,560
==================================================  =========

14 Size
=======

The flow's synthesis of the top (``make pse_top-synth``, flattened, with the
lanes and macros as abstracts) gave 49,745 cells. Of these, 4,180 are
buffers and 2 are tie cells, 13,470 are flops and 289 are clock gates. The
figures count no scan flops, hold buffers or clock tree. The port slices,
the two-entry rx stages, the west-column slice and the STATUS register
account for 1,852 of the flops.

Before those registers were added, a Yosys run with the same clock-gate and
reset passes, the hierarchy kept, the ASAP7 RVT SS libraries and no
buffering gave the share of each unit below. It has not been repeated since.
Each row includes the unit's FIFOs, hub stages and clock gates.

=========================  ========  ========
Part                       Cells     Flops
=========================  ========  ========
``top_order_table``        13,081    3,995
``top_tx_path``            10,750    2,970
``top_rx_path``            4,669     1,482
``top_key_port``           2,635     1,300
``top_launcher``           1,387     165
``top_reg_block``          1,189     333
``top_cmd_port``           1,152     660
``top_counter_store``      1,145     91
``top_cpl_port``           956       533
``top_leaf_store``         546       0
``top_reg_port``           196       77
other                      70        12
total                      37,776    11,618
=========================  ========  ========

"Other" holds the reset synchronizers, ``test_entry`` and the scan hold
cells. The total is 2.4 times the first plan's 16,000 cells, and the flop
count is 1.5 times its 7,500. The planned size is now 50,000 cells (block
specification, section 14). Flops are a third of the cells. Most of them
are the order table's 32 entries, the pin registers of the AXI4 data
channels, the two-entry hub stages and the key slots.
