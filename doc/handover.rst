.. ---------------------------------------------------------------------
.. handover.rst: timing changes and steppings at hand-off
.. ---------------------------------------------------------------------

=============================
Styrax-PSE handover notes
=============================

1 Design state
==============

Styrax-PSE is handed over as the top ``pse_top`` with four ``pse_lane``
instances, in two steppings. Stepping A is the frozen RTL with the changes of
section 3. Stepping B is one functional ECO on stepping A's routed top (block
specification, section 13).

The lane is signed off. Lane run 17, an ECO of lane run 10's layout, gives
``SIGNOFF PASS pse_lane`` with 29 checks passed, and the same database passes
again with ``--release`` (run records ``lane_17_signoff`` and
``lane_17_release``). The top is not signed off. Its best routed database is
top run 17's final stage after the footprint-only ECO, which changes cell
flavours on their own footprints and keeps the routing (run record
``top_11_footprint_eco``). Sign-off read that database with every check but
drc, mutants, coverage and gatesim, and its slack, clocks and electrical
checks fail. The state of both levels is listed below.

==========  ==============================  ==================  ======================  =====================
Level       Run                             Verdict             Setup, func SS          Worst hold
==========  ==============================  ==================  ======================  =====================
pse_lane    lane run 17                     ``SIGNOFF PASS``,   +3.97 ps                +3.07 ps at FF
                                            also ``--release``
pse_top     top run 17, final stage after   ``SIGNOFF FAIL``    -86.0 ps, 238 of        -81.5 ps at FF, 752
            the footprint-only ECO                              29,147 endpoints        endpoints
==========  ==============================  ==================  ======================  =====================

The top's worst setup path runs from the order table's state
(``u_order_table.state[31][3]``) to the enable of a key slot's clock gate,
and its worst hold path from ``u_order_table.rp_counter[18]`` to
``u_order_table.cs_back_value[18]``. The open items are listed in
section 5.

This note records the RTL changes made for timing, with their slack before
and after and their proof of cycle-exactness, and what differs between the
steppings. Every figure names the run that made it.

2 Lane round loop
=================

The lane's round loop (S-boxes, column mixing, key addition, final-round
select and key expansion) runs one AES round a cycle and gets the full core
budget of about 865 ps (block specification, section 9.1). No RTL change was
made for it. Since the freeze only ``lane_ctrl.sv`` and ``tag_check.sv``
have changed in the lane (section 3.1), and the lane bench keeps 15 cycles a
block (``block_cycles``). The loop's slack in the run records is listed
below.

==========================  ==============  ==========================================  ==========
Run                         Stage           Path                                        Setup (ps)
==========================  ==============  ==========================================  ==========
lane run 2                  placement       key expansion, ``u_aes.round_q[0]`` to      +84.3
                                            ``u_aes.key_q[231]``, 17 levels
lane run 3                  placement       round loop, ``u_aes.block_out[26]`` to      +21.4
                                            ``u_aes.block_out[48]``, 17 levels
lane run 4                  placement       the same path, after placement repair       +20.5
lane run 8                  sign-off, SS    worst path of the lane                      +4.66
lane run 9                  sign-off, SS    worst path of the lane                      +2.06
lane run 10, last ECO       sign-off, SS    worst path of the lane                      +1.256
lane run 15                 sign-off, SS    worst path of the lane,                     -20.96
                                            ``u_ctrl.gh_count_q[1]`` to an address
                                            input of ``u_buffer0``
lane run 17                 sign-off, SS    round loop, ``u_aes.block_out[81]`` to      +3.97
                                            ``u_aes.block_out[10]``, the lane's
                                            worst path
==========================  ==============  ==========================================  ==========

Lane run 2 mapped a third of the cells to SLVT, which run 3 took out of
mapping, so run 4 is the loop's figure at placement for the mapping in use.
The records of lane runs 8 to 10 give the lane's worst slack at sign-off
without its path, and that slack bounds the loop from below. Lane run 15 misses
setup on three SRAM address inputs behind a hold buffer, and the loop is
not among them. In lane run 17 the lane's worst path at sign-off is itself
a round-loop path, so the loop meets setup at SS with +3.97 ps. That margin
comes from the 52 threshold swaps of the lane's ECO on its extracted route
(lane runs 16 and 17), not from the RTL. Lane run 10 kept 10 ps of hold for
flat timing (block specification, section 9.3) at the cost of setup margin.
Lane run 17 reads +3.07 ps of hold at FF, on a scan path of the rx edge
stage (``u_rx_stage.out_data[95]`` to ``u_rx_stage.tail_q[103]``).

3 RTL changes after the freeze
==============================

3.1 Changes
-----------

The RTL was frozen at commit 8c6a027. The changes made since, with the
reason of each, are listed below. Six of them were made for the top's
timing. Three correct faults that the key test and the lane's
fault-injection runs found, and three mend the top's behaviour at its
ports where it broke the interface specification.

============================================  =======================  ========================================
Change                                        Made for                 Evidence of cycle-exactness
============================================  =======================  ========================================
key port registers its clear ahead of the     top timing (top run 9)   proved outside test entries and reset
slot gates (``top_key_port.sv``)                                       (section 3.6); differs around a test
                                                                       entry
skid buffers' main registers load through     top timing (top run 9)   proved for every width in use
their data path, the skid gates take flop                              (section 3.6)
enables (``top_port_skid.sv``,
``top_lane_skid.sv``)
core reset leaves through one copy of the     top timing (top run 13)  synchronizer proved for every copy,
synchronizer's second stage for each lane                              test-mode bypass included (section
and one for the hub (``reset_sync.sv``,                                3.6), the copies' wiring in ``pse_top``
``reset_stage.sv``, ``pse_top.sv``)                                    by a folded comparison (section 3.6)
launcher registers its key-read select and    top timing (top run 13)  proved (section 3.6)
a one-hot lane-bus select
(``top_launcher.sv``)
tx path's order-table read request and page   top timing (top run 13)  proved (section 3.6)
write requests leave from flops
(``top_tx_path.sv``)
host W data select follows the write state    top timing (top run 13)  proved (section 3.6)
alone (``top_tx_path.sv``)
test entry clears both page tags held for     key test                 functional operation unchanged, acts in
the unload (``lane_ctrl.sv``)                                          the test entry alone
tag check compares its two copies again in    lane fault injection     fault-free operation unchanged, benches
the decision cycle (``tag_check.sv``)                                  and 1,650 fault-injection jobs pass
every ``FAULT`` status raises the lane's      lane fault injection     fault-free operation unchanged, benches
fault output (``lane_ctrl.sv``)                                        and 1,650 fault-injection jobs pass
local-memory R pin register drops beats       interface 2.2            changes the ports on purpose, a bench
until the counter clear ends, as the host                              test each (``doc/verification.rst``);
one does (``top_rx_path.sv``)                                          the proofs take the mends into the
key load waits only for commands of its       interface 4              frozen reference (section 3.6)
slot in the command port (``top_cmd_port.sv``,
``pse_top.sv``)
register-port start decoded from flops, so    interface 2.3, 2.4
an asynchronous ``reg_rst_n`` cannot set the
request without its pin registers
(``top_reg_port.sv``)
============================================  =======================  ========================================

The timing changes are proved against the frozen RTL by
``scripts/rtl_equiv.sh`` (``make own-rtl-equiv``, section 3.6). The lane
changes are fault fixes, which change behaviour only under a fault or in the
test entry. Their evidence is simulation: the lane bench and the top bench
check every output against the reference model and passed on the changed RTL
(``block_cycles`` 15, ``swap_mbps`` 4,492), and so did the four-state
simulation and the 1,650 fault-injection jobs.

The slack after each timing change in top run 17 is read from sign-off's
timing tables at SS in the ``func`` mode, for the final stage and for the
footprint-only ECO on it. These tables give the worst path into each
endpoint with its start. A figure given for a path is therefore the worst of
the endpoints whose worst path starts there, and a path that is nowhere an
endpoint's worst path has no figure of its own.

3.2 Key port clear
------------------

In top run 9 the core reset reached the enables of the key slots' clock
gates through about 700 ps of fan-out buffering from the reset
synchronizer, and the gates' enables were the worst endpoints. The clear is
now a flop in the key port, so the reset's fan-out ends there. The clear
therefore starts one cycle after ``rst_n`` or the test entry's clear. In
functional operation the ports do not show it, since ``key_ready`` stays 0
through the reset and the 256 cycles of the counter clear (interface
specification, section 2.2). Around a test entry they do (section 3.6). The records give the design's worst
slack before and after, listed below, not the slack of the reset path
alone. Top run 10 also freed the delay cells for hold repair, so the change
is not the only cause of the difference.

==================================  ===============  ===============
Setup at SS, flow's estimate        Top run 9        Top run 10
==================================  ===============  ===============
after the tree, before repair       -360.6 ps        -299.4 ps
after the tree, after repair        -195.6 ps        -100.3 ps
worst endpoint before repair        key slot gate    key slot gate
                                    enable, from     enable, from the
                                    the core reset   order table
global route, no repair             -980.8 ps        -553.0 ps
==================================  ===============  ===============

In top run 10 the worst path before repair still ended at a key slot's gate
enable, but it started at the order table's state (``slot_busy`` and the
pending load) and no longer at the reset. The same holds in top run 17,
listed below. The worst path into the gate enables is the top's worst path
after the footprint-only ECO.

==========================================  ================  ================  ================
Path, setup at SS                           Top run 17,       Top run 17,       Top run 17,
                                            global route      final stage       footprint ECO
==========================================  ================  ================  ================
core reset copy to the key port's clear     --                +266.3 ps         +297.1 ps
flop (``u_key_port.slot_clear``)
order table's state to the key slots'       -122.3 ps         -150.2 ps         -86.0 ps
gate enables, worst
==========================================  ================  ================  ================

The global-route figure is the flow's constraints read afresh on
global-route parasitics (run record ``top_10_frozen_outline``). The other
two are sign-off's.

3.3 Skid buffers
----------------

In top run 9 the AXI ready and valid inputs, which have 380 to 510 ps of
external delay, reached the enables of the port and lane-bus skid buffers'
clock gates, whose setup at SS is 147 ps. The main registers now load
through a select in their data path and stay off the clock gates
(``SYNTH_FREE_CLOCK_REGS``), and the skid registers' gates take their enable
from flops. The main register loads on the same condition in every cycle as
before. The skid register now also loads while it is empty and the output
is full, and its valid flop qualifies what it holds. No record gives the
slack of these paths in top run 9. After the change they are the worst
group, listed below.

======================================================  ==========  ========================
Path                                                    Setup (ps)  Run and stage
======================================================  ==========  ========================
``host_wready`` to ``u_tx_path.u_host_w.out_data``      -75.3       top run 11, tree
``host_awready``, ``host_arready`` to their skid        -71.5       top run 11, tree
buffers' main registers
``host_wready`` to ``u_tx_path.u_host_w.out_data``      -48.0       top run 12, placement
the same, the host W buffer held beside its pins        +73.5       trial placement from
                                                                    top run 12
``host_wready`` into the same register, the top's       -130.7      top run 12, global route
worst path after repair
``host_wready`` into the same register                  -12.5       top run 17, final stage,
                                                                    sign-off
the same                                                +4.2        top run 17, footprint
                                                                    ECO, sign-off
``host_awready``, ``host_arready`` into their buffers'  -10.1       top run 17, final stage,
main registers                                                      sign-off
the same                                                +4.7        top run 17, footprint
                                                                    ECO, sign-off
======================================================  ==========  ========================

``host_wready`` selects the load of all 256 bits of the host W buffer's main
register inside the host port's 403 ps. The placement of the buffer beside
its pins is held by the top's placement settings (``PLACE_PORT_SKIDS``) and
is no RTL change. The records of top runs 13 to 16 give no figure for these
paths.

3.4 Core reset copies
---------------------

The core reset's second flop stood beside the north pins in top run 13,
614 um from lane 3, and reached the lanes' ``rst_n`` pins through 466 ps of
buffers on a late leaf of the tree. ``reset_sync`` now has one copy for each
lane and one for the hub (``COPIES`` 5), and each lane's ``rst_n`` takes its
own copy, so that placement can put that copy beside the lane's pin. Every
copy sits in its own ``reset_stage`` instance with its own test-mode bypass.
The hierarchy is kept, because synthesis merges equal flops (``opt_merge``)
and a ``keep`` on the wire does not stop it.

In top run 16 the copies had one common first stage, which fed the five second
stages. Sign-off's crossings check wants a synchronizer's first stage to
feed one flop of its own clock alone, and failed on it (top run 16, sign-off
of the final stage). Each copy is therefore now a whole two-flop
synchronizer: its own first and second stage, both beside the copy's loads.
The release latency stays two cycles, and in the RTL all five copies leave
reset in the same cycle; ``scripts/rtl_equiv.sh reset_sync`` proves each
output equal to the frozen synchronizer's, and fails on the bad input
``tests/cases/rtl_equiv/reset_sync.sv``, whose lane copies release a cycle
late. In silicon a release of ``rst_n`` that meets a ``clk`` edge can leave
one copy a cycle after another, and the block specification, section 5,
gives why the engine allows that. A third stage behind the common first one
would also meet the rule, but adds a cycle of release latency at every port,
so it was not taken. The slack of the reset paths is listed below.

==========================================  ===================================  ==========
Path from the core reset                    Run and stage                        Setup (ps)
==========================================  ===================================  ==========
to ``u_lane3/rst_n``                        top run 13, after the tree           -63.6
to ``u_lane3/rst_n``                        top run 13, final stage, sign-off    -75.6
to ``u_lane2/rst_n``                        top run 13, final stage, sign-off    -34.9
to ``u_lane0/rst_n``                        top run 13, final stage, sign-off    -33.2
to ``u_lane1/rst_n``                        top run 13, final stage, sign-off    +11.9
to ``u_lane3/rst_n``, common first stage    top run 16, final stage, sign-off    +189.7
to ``u_lane2/rst_n``, common first stage    top run 16, final stage, sign-off    +296.8
to ``u_lane1/rst_n``, common first stage    top run 16, final stage, sign-off    +365.1
to ``u_lane0/rst_n``, common first stage    top run 16, final stage, sign-off    +416.6
to ``u_lane3/rst_n``, whole synchronizers   top run 17, final stage, sign-off    +314.5
to ``u_lane2/rst_n``, whole synchronizers   top run 17, final stage, sign-off    +371.8
to ``u_lane1/rst_n``, whole synchronizers   top run 17, final stage, sign-off    +357.9
to ``u_lane0/rst_n``, whole synchronizers   top run 17, final stage, sign-off    +373.4
==========================================  ===================================  ==========

Sign-off's crossings check passes on top run 17's final stage. The
footprint-only ECO on that stage leaves the four top run 17 figures as
they are, and crossings passes on it as well.

3.5 Launcher key read and bus select
------------------------------------

After the tree in top run 13, ``u_launcher.key`` reached the rx lane-bus
stages through the key slots and back (8 levels, with the gated and free
trees apart, -46.3 ps), and ``u_launcher.step`` reached them through the
bus select (9 levels over 458 um, -45.2 ps). The launcher now registers
the key-read slot and half and a one-hot bus select, each from the values
that ``step`` and ``key`` take in the next cycle. Both paths therefore start
at flops. These flops load in every cycle and have no reset, as ``step``
has none, so they agree with ``step`` and ``key`` from the first cycle on.
At the sign-off of the final stage of top run 13, no rx lane-bus stage has
its worst path from the launcher. The worst paths (-181.5 ps) start at the
rx path's local-memory column and read-ID registers, which this change does
not touch. The launcher's paths before and after the change are listed
below.

==================================================  =================================  ==========
Path                                                Run and stage                      Setup (ps)
==================================================  =================================  ==========
``u_launcher.key`` to the rx lane-bus stages        top run 13, after the tree         -46.3
``u_launcher.step`` to the rx lane-bus stages       top run 13, after the tree         -45.2
launcher, worst at any endpoint                     top run 17, final stage, sign-off  -111.2
(``u_launcher.launch_entry[3]`` to
``u_order_table.state[31][3]``)
``u_launcher.key_read_slot[0]``, now a flop, to     top run 17, footprint ECO,         +232.7
``u_rx_path.g_stage[0].u_stage.skid_data[81]``      sign-off
launcher, worst at any endpoint                     top run 17, footprint ECO,         +12.6
                                                    sign-off
==================================================  =================================  ==========

In top run 17's final stage no rx lane-bus stage has its worst path from
the launcher. Those stages' worst paths start at the host read data and
read ID (``u_rx_path.store_data``, ``u_rx_path.host_r_id``), which this
change does not touch either. The launcher's worst path there leaves from
its entry register, which the change did not add, and ends at the order
table.

3.6 Proof of the timing changes
-------------------------------

``scripts/rtl_equiv.sh`` builds a harness for each changed module that holds
the frozen copy of commit 8c6a027 and the current one with the parameters
that ``pse_top`` gives them. The frozen copy first takes the port mends of
``scripts/rtl_mends.patch`` (the diff that made them), so the proofs cover
the timing changes alone, and a module that the mends alone changed is not
compared. A mends patch that does not apply to the frozen RTL fails the
script. Both get the same inputs, and every output must
be equal in every cycle from the first after reset. The harness is proved
with SymbiYosys by property-directed reachability (``abc pdr``), which ends
in a proof or a counterexample, with no depth limit. K-induction to depth 20
left the skid buffer undecided, because the current skid register also loads
while it is empty, so the two versions' contents may differ while neither
uses them. Clock gates are modelled as enabled registers. The proofs assume
``rst_n`` low in the first cycle and ``test_en`` low, so scan shift is not
covered.

PDR does not finish on ``top_tx_path``, not even against its own frozen
copy, which stalled at 3 of 49 outputs after 30 minutes. That module is
proved by a second engine of the script. Its harness drives ``rst_n`` low
in the first cycle and ``test_en`` low instead of assuming so, and yosys
simulates the netlist through that first cycle from unknown state and
inputs. A register that comes out known, which includes every register
with a synchronous reset, starts from that value. A register present in both
versions that is still unknown starts from one free value common to both,
and any other register starts free. abc's ``dprove`` then proves the
miter, first by signal correspondence (k-induction with its base case) and,
for what that leaves open, by interpolation and PDR. Only its final
"Networks are equivalent" counts as a proof, and an undecided result, a
time-out or an error fails the check. Outputs are compared from the cycle
after the reset's first cycle. Note that the unused data that the first
cycle loads into registers without a reset is thereby taken as equal in
both versions. Without that, the write-response FIFOs of the changed tx
path can keep a different unused entry after a reset, which shows at
``host_write_entry`` while ``host_write_valid`` is 0. The frozen
``top_tx_path`` proves against itself with this engine in 18 s.

The results are listed below. The first three rows are from the run of
commit 461607c's RTL, the next two from the run of the RTL with the changes
of sections 3.4 and 3.5, and the last from the run of the RTL with the
changes of sections 3.7 and 3.8.

=======================  ============================  ================  ==========
Module                   Parameters                    Result            Time
=======================  ============================  ================  ==========
``top_port_skid``        WIDTH 41, 69, 132, 257, 289   proved            1 to 9 s
``top_lane_skid``        as in ``pse_top``             proved            3 s
``top_key_port``         as in ``pse_top``             proved, with the  888 s
                                                       conditions below
``reset_sync``           COPIES 1 and 5                proved, every     1 to 2 s
                                                       copy
``top_launcher``         as in ``pse_top``             proved            12 s
``top_tx_path``          as in ``pse_top``             proved by         91 s
                                                       ``dprove``
=======================  ============================  ================  ==========

The key port is proved only for resets of at least three cycles, with its
``read_data`` compared while ``rst_n`` is high, and with the test entry's
clear held low. The core reset lasts at least 32 cycles (interface
specification, section 2.2), so functional operation is covered. With the
clear left free the proof fails. A key load pending when the clear starts
then lands in another slot, so ``key_ready`` and ``key_accept`` differ ten
cycles later, and a key accepted during the clear clears ``lane_has_key``
of another slot. The change is therefore cycle-exact in functional
operation but not across a test entry, after which keys are loaded again
(block specification, section 6). A bad copy of the skid buffer in
``tests/cases/rtl_equiv`` makes the script fail (``make test-own-checks``).

``reset_sync`` is checked with ``rst_in_n`` as its reset and with
``test_mode`` free, so the test-mode bypass is covered. Each of the five
bits of ``rst_out_n`` is compared with the frozen output, and the
asynchronous reset is modelled on clock edges. ``reset_stage`` is new since
the freeze and is checked inside ``reset_sync``. A bad copy of the
synchronizer in ``tests/cases/rtl_equiv``, whose lane copies sample the hub's
copy as a third stage, makes the script fail at ``rst_out_n``. ``pse_top``
holds the lanes and SRAMs, which the proof does not elaborate, so it is not
proved. The script instead compares its text with the frozen version after
folding the copies back into the one reset (each ``lane_rst_n[k]`` read as
``core_rst_n``), without comments and white space, and fails on any other
difference (``tests/cases/rtl_equiv/pse_top_bad.sed`` inverts a lane input
and fails it). With every copy proved equal to the frozen output, the
folded wiring is equivalent. The top bench also passed on the changed RTL
(``swap_mbps`` 4,492).

The tx path with the reset of its ``info_wait`` flops removed
(``tests/cases/rtl_equiv/top_tx_path_bad.sed``) makes the second engine
fail at ``rp_req``. The top bench passed on the RTL with the changes of sections
3.7 and 3.8 (``swap_mbps`` 4,492).

3.7 Order-table and write requests
----------------------------------

In top run 13 the worst path at the sign-off of the final stage ran from
the state of lane 2's result sequencer (``u_tx_path.tx_state``) into the
order table's read register (``u_order_table.rp_frame`` and
``rp_counter``), through the state decode and the read port's select. The
same state and ``tx_out`` reached the host AW buffer through the page
request decode and the burst address adder. Each lane's read request to the
order table (``info_wait``) and its page write requests to the host and
local-memory sequencers (``page_host``, ``page_lmem``) are now flops. They
are set and cleared with the state's moves into and out of ``TxInfo`` and
``TxPage``, so every request is raised and dropped in the same cycle as
before. The slack before the change is listed below.

====================================================  ==========
Path in top run 13, final stage, sign-off             Setup (ps)
====================================================  ==========
``tx_state[2]`` to ``u_order_table.rp_frame``         -259.2
``tx_state[2]`` to ``u_order_table.rp_counter``       -241.5
``tx_out[1]`` to ``u_host_aw.out_data``               -118.3
``tx_state[2]`` to ``u_host_aw.out_data``             -109.0
====================================================  ==========

The order table's own select stays on the first two paths. Top run 16 is
the first layout of the changed RTL, and its record gives no figure for
these paths. In top run 17 no endpoint of the order table's read register or
of the host AW buffer has its worst path from ``tx_state`` or ``tx_out``.
The worst path into each group after the change is listed below, with its
start.

==============================  =====================================  =====================================
Endpoints                       Top run 17, final stage, sign-off      Top run 17, footprint ECO, sign-off
==============================  =====================================  =====================================
``u_order_table.rp_frame``      -17.7 ps, from ``admit_state[2]``      +14.3 ps, from ``service_state[0]``
``u_order_table.rp_counter``    -67.4 ps, from ``assign_entry[2]``     +5.9 ps, from ``service_state[0]``
``u_host_aw.out_data``          -10.1 ps, from ``host_awready``        +4.7 ps, from ``host_awready``
paths from the new request      +1.7 ps (``page_host[1]``)             +6.3 ps (``page_host[0]``)
flops, worst
==============================  =====================================  =====================================

3.8 Host W data select
----------------------

The host W buffer's data select was the load of the high half, which
depends on the W slice's ready (``u_host_w.skid_valid``). In top run 13
that path reached ``u_host_w.skid_data`` with -111.8 ps at the sign-off of
the final stage. The select now follows the write state alone. The slice
passes on only the data of a cycle with a load, and in every such cycle
both selects pick the same source, so ``host_wdata`` is unchanged in every
cycle. The paths from ``host_owner`` into the same buffer (-158.8 ps into
``skid_data``, -112.5 ps into ``out_data``) go through the page data and
are not changed. The slack before and after the change is listed below.
In top run 17 no endpoint of the buffer has its worst path from
``skid_valid``, which the table marks "none is worst".

==================================  ======================  ======================  ======================
Endpoints                           Top run 13, final       Top run 17, final       Top run 17, footprint
                                    stage, sign-off         stage, sign-off         ECO, sign-off
==================================  ======================  ======================  ======================
``u_host_w.skid_data`` from         -111.8 ps               none is worst           none is worst
``skid_valid``
``u_host_w.skid_data`` from         -158.8 ps               -66.4 ps                +3.7 ps
``host_owner``
``u_host_w.out_data`` from          -112.5 ps               -115.2 ps               -15.2 ps
``host_owner``
==================================  ======================  ======================  ======================

At top run 17's global route, read afresh, the host W owner into the W data
register read -108.1 ps. The paths that remain start at the owner and go
through the page data, which the change leaves as it was.

3.9 Changes before the freeze
-----------------------------

The top's RTL was changed for timing once before the freeze, after top run 2.
The AXI address and write channels leave through registered two-entry
slices, the local-memory read path has a slice on the west column, the rx
hub stages are registered slices, and the STATUS event reaches the order
table through a 70-bit register. Local-memory read data and the order
table's view of a STATUS beat each arrive one cycle later, with no change of
throughput. The top's own paths at placement went from -309.8 ps (top run 2)
to +10.2 ps (top run 3). The top bench passed with ``swap_mbps`` 4,492 and
the four-state simulation passed. The change adds a cycle on those paths by
design, so it is not cycle-exact against the RTL before it, and the frozen
RTL includes it.

4 Steppings
===========

4.1 Function
------------

Stepping A stalls every swap whose leaf has an older unfinished swap.
Stepping B admits a swap-in while an older swap-out of its leaf is in flight,
on that swap-out's verified copy and counter, when the swap-out is the only
older entry of the leaf and its page slot differs. Swap-outs still stall
(block specification, section 13.1, interface specification, section 8).

As built, every verified swap-out lends from the issue of its leaf write
until it is freed, unless that write fails twice, and any number lend at
once. The idle service sequencer steps its index through the entries, one
every second idle cycle, and stepping A's ``pred`` compares against that
index find the waiting swap-in behind each lender within 64 idle cycles.
The search's result is registered without the sequencer's job-start
decision, and the index moves only after a search of it found nothing.
The swap-in is admitted on the
copy as soon as a lane has a free page buffer, and no other swap is
admitted until the launcher has read the copy. The lent swap-in completes
after its source, because a blocked entry keeps ``copy_pending`` set until
its predecessor is freed, which leaves the sequencer's job selection as in
stepping A. A swap-in that finds no free page buffer until its source
is freed is admitted as in stepping A.

A lent admission reads the swap-in's word and then, in a second ``AdInfo``
with ``admit_index`` and ``admit_last`` swapped, the lender's, and compares
their page slots in the next cycle (state ``AdLend``). The logic added for
stepping B thus starts from registers and puts no input on stepping A's read
select (top microarchitecture, section 3.7). ``eco/stepb_correction.sv``
states the change as a correction of stepping A's netlist, and
``eco/stepb_patch.py`` binds it to the routed database by function and
proves the patched netlist equal to B's own synthesis. On stepping A's
synthesized netlist the present patch inserts 284 cells, four of them flops
(``admit_borrow``, ``lend_found``, ``lend_seen``, ``lend_phase``), and
finds none of 15,992 endpoints differing (``runs/stepb_06_patch.rst``).

The ECO script of the present files hangs every load of a new flop behind a
buffer beside it, puts every new load of a reset net behind a buffer,
resizes old drivers in place, scan flops among them, sizes new gates for
1.25 times their estimated load, and stitches each new flop into a chain
right after a chain flop on its own leaf buffer. No route of the present
files has run, since top run 20's database has to be rebuilt first.

ECO route 5 (``runs/stepb_05_eco.rst``), the last routed layout of stepping
B, applied the patch of commit 92cbb97 to top run 20's
database after its footprint-only ECO. It placed each new cell at the old
cells that it joins, sized the new gates for their loads, put the reset
root's new loads and 14 other old drivers' behind new buffers and resized
77 in place, swapped 3,668 cells on paths under 10 ps to their SLVT twins in
place, hung the three flops on clock leaves and stitched them at the ends
of scan chains 14 and 16. It inserted 300 cells and moved none, against the
limit of 300 (block specification, section 13.2). Every signal net was then
routed again from its guide, the clock nets keeping their wires. The
detailed route took 95 minutes at 12 threads and 37.6 GB, and ended with 0
violations. The routed netlist passed the patch search's check against B's
synthesis (``make pse_top_b-eco-check``). Sign-off of ECO route 5 passed 23
checks, frozen and goals among them, and missed setup by 481.4 ps at SS on
paths that the patch loads (the ``blocked`` flops, the new flop
``admit_borrow`` and the core reset), besides stepping A's hold, slew and
clock misses. Stepping B is not signed off. The scripts of earlier ECO
routes are those of commits 76f2e64 (routes 1 to 3), f31df73 (route 4) and
92cbb97 (route 5).

4.2 What differs
----------------

The differences between the steppings are listed below.

==========================  ====================================  ========================================
Item                        Stepping A                            Stepping B
==========================  ====================================  ========================================
RTL                         ``rtl/``, frozen                      ``eco/rtl.patch`` on a copy, in
                                                                  ``top_order_table.sv`` alone
added logic                 --                                    the lending search, one admission
                                                                  state and four flops (``admit_borrow``,
                                                                  ``lend_found``, ``lend_seen``,
                                                                  ``lend_phase``), 284 cells where the
                                                                  specification expected about 120 gates
bench                       ``tb/``                               ``eco/tb.patch``, compiled with
                                                                  ``STEPPING_B``
reference model             default                               ``Engine(stepping="B")``
protocol models             every run                             adds ``AS_BUILT`` runs
database                    top run 20's final stage after the    stepping A's routed top after the
                            footprint-only ECO                    functional ECO, every signal net
                                                                  routed again from its guide
sign-off configuration      ``signoff/pse_top.toml``              ``signoff/pse_top_b.toml``, with a
                                                                  ``[frozen]`` table (ports, pins, pin
                                                                  order, outline, clock tree)
ECO goal                    --                                    at most 300 top instances inserted or
                                                                  moved
hand-off views              ``build/views/pse_top``               ``build/views/pse_top_b``
==========================  ====================================  ========================================

The lanes, the ports, the pins, the outline and the top's clock tree are the
same in both. The new flops must hang on existing leaf buffers of the
clock tree and join existing scan chains (block
specification, section 13.2).

4.3 Results
-----------

The bench figures of both steppings are listed below (verification document,
section 9.3). ``swap_meet_mbps`` measures a workload in which every swap-in
meets its leaf with an update in flight, and has no bar.

==========================  ============  ============
Figure                      Stepping A    Stepping B
==========================  ============  ============
``swap_mbps``               4,492         4,492
``swap_meet_mbps``          2,946         3,336
swap-ins lent               0 of 16       16 of 16
mutants caught, all         22 of 30      22 of 30
mutants caught, control     18 of 20      17 of 20
==========================  ============  ============

The layout figures are listed below. Stepping A's are sign-off's reading of
top run 20's final stage after the footprint-only ECO, and stepping B's its
reading of ECO route 5 on that database (``runs/top_20_signoff.txt``,
``runs/stepb_05_signoff.txt``).

==========================  ========================  ========================
Figure (sign-off)           Stepping A                Stepping B
==========================  ========================  ========================
setup, func SS              -53.4 ps (105 endpoints)  -481.4 ps (909)
setup, shift SS             -134.0 ps (334)           -304.7 ps (855)
hold, func FF               -101.6 ps (557)           -106.4 ps (645)
instances inserted or       --                        300 inserted, 0 moved
moved by the ECO
compare-to-enable, SS       +254.8 ps                 +258.7 ps
(own script)
router violations           0                         0
verdict                     ``SIGNOFF FAIL``          ``SIGNOFF FAIL``
==========================  ========================  ========================

Stepping B's mutants were run again on the present patch (``make
stepb-mutants``) and gave the counts above, as on the patch of commit
92cbb97. The eight survivors of its
full draw act on the same logic as stepping A's. Those of the control draw
act on a lane's memory enable, the order table's counter-store read request
and, as survivor 93, the write of ``copy_pending`` at a classification. The
same change to that write made by hand in the RTL hangs the lent swap-in and
fails ``+test=stepb``, so the tool's mutant acts on another net of the
synthesized logic, which was not traced.

With a window of 16 commands stepping B lends to 11 of 16 swap-ins, and
``swap_meet_mbps`` is 4,637 against 4,459 for stepping A.

5 Open at hand-off
==================

The following items stay open. The figures are those of top run 20's ECO
stage, of stepping B's ECO route 5 and of lane run 17, read by sign-off.
The timing, slew, clock, clock-budget, flat-timing and mutant items each
have a row in ``signoff/pending``.

* The top's timing: setup -53.4 ps at SS on 105 endpoints, shift setup
  -134.0 ps on 334, and hold -101.6 ps at FF on 557. The routed top's ECO
  changes cell flavours only, so it places no hold buffer.
* The top's slew: 192 pins over the 320 ps limit at SS, the worst at
  506.7 ps.
* The top's clocks: port-register skew 82.4 ps at SS against 47.06 ps (16
  of 1,811 registers over) and clock-pin slew 239.5 ps at TT against 60 ps
  (202 of 13,511 pins over).
* The clock budget of the block specification, section 9.4, missed at both
  levels. The top's registers arrive at 765.3 ps mean at SS against at most
  600 ps, and the lane's tree takes 359.5 ps mean at SS against about
  200 ps.
* Flat timing across the hierarchy, which fails while the top misses. Lane
  run 17's hold of +3.07 ps at FF is less than the 4 to 6 ps that a flat
  reading can take from a block's hold.
* The top's drc, coverage and gatesim checks, which the sign-off runs of
  top run 20 left out, and the top's mutants, 22 of 30 caught against the
  26 needed on the mended RTL.
* Stepping B's timing, setup -481.4 ps at SS on ECO route 5, on paths that
  the patch loads (section 4.1, ``runs/stepb_05_eco.rst``), and the
  hand-off views of both top steppings.
