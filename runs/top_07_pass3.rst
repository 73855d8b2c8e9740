.. ---------------------------------------------------------------------
.. top_07_pass3.rst: top run 13, the first routed top of the present RTL
.. ---------------------------------------------------------------------

==========================================
Top run 13: placement to routing, pass 3
==========================================

1 Run
=====

Top run 13 rebuilt the top from synthesis with the host W buffer's main
register held beside its pins (``PLACE_PORT_SKIDS``, the trial of top run
12), and with two new steps: before global route, delay cells on failing
setup paths step down to shorter ones while every path through them keeps
the hold margin (``flow/pse_top/route_global_hold_cells.tcl``), and global
route repairs setup only. It ran ``make pse_top-grt`` and then ``make
pse_top-final`` on twelve threads, beside lane runs 11 and 12. The lane
views it read during placement, tree and global route were those of lane
run 10, whose output arcs were about 25 ps early (section 5).

2 Placement and clock tree
==========================

Placement held the W buffer's 525 cells in a 6.0 x 83.3 um strip at the
west edge. After the tree and its repair the flow read the figures below
(placement parasitics).

==============================  ===============  ===============
Figure (flow, SS)               Top run 12       Top run 13
==============================  ===============  ===============
setup WNS after the tree        -106.6 ps        -84.6 ps
setup TNS after the tree        -70.5 ns         -21.1 ns
hold after the tree (FF)        -13.5 ps         -52.8 ps
delay cells stepped down        --               548
==============================  ===============  ===============

3 Global route
==============

The first global route reached zero overflow after 18 extra rounds and then
stopped with ``EST-0104``, because the delay-cell swaps had left the
placement estimate stale; the hook now estimates again after them. The
second ran the stock repair: setup repair ended at -184.7 ps (4,452
endpoints, TNS -41.5 ns on global-route parasitics), and hold repair then
held its worst endpoint at -94.0 ps for 20 minutes and 330 rounds on 2,459
endpoints. It was stopped, and the third run repairs setup only.

The third global route reached zero overflow (18 extra rounds, 15.8% of
the resources used). Setup repair then took 18 minutes and left the flow's
report at the figures below. The top was routed although timing was far
from met, because structure, crossings, RTL comparison, LVS, macros,
routing and levels can only be read on a layout, and none had been read
on a layout of the present RTL.

==============================  ===============  ===============
Figure (flow, SS setup)         Top run 12       Top run 13
==============================  ===============  ===============
WNS at global route             -130.7 ps        -212.5 ps
TNS at global route             -33.5 ns         -251.2 ns
hold at global route            -90.2 ps (SS,    -116.8 ps (no
                                stopped)         repair)
==============================  ===============  ===============

4 Detailed route and final stage
================================

The router took 59 min 52 s on twelve threads (35.4 GB) from 35,545
markers to 0, for 1.179 m of wire. The final stage then read, on the
extracted wires:

==============================  ==================
Figure (flow, final stage)      Top run 13
==============================  ==================
setup WNS, SS                   -259.2 ps
setup TNS, SS                   -320.4 ns
hold WNS, FF                    -127.2 ps
slew and capacitance            54 and 1 over
==============================  ==================

The final stage read the views of lane run 12 (section 5), whose GDS it
merged.

5 Causes after the tree
=======================

The paths after the tree were read on a copy of the tree-stage database
with placement parasitics (1,333 failing endpoints, WNS -84.6 ps, TNS
-21.1 ns; hold -52.8 ps at FF on 81). The groups, their causes and the
fixes for the next run are listed below. The gains are estimates from the
path arithmetic; none was tried.

==================================  =======  =====================================  ======================================
Group                               Slack    Cause                                  Fix at the cause
==================================  =======  =====================================  ======================================
``lmem_rdata`` into                 -84.6    three HB4 delay cells (435 ps at SS)   load-enable flops instead of the
``u_rx_path.lmem_r_data``                    on a port input, inserted for an FF    gated branch, on the free tree; HB1
                                             skew of 80 ps on the gated branch;     only on port inputs
                                             hold slack now +101.6 ps at FF
core reset into the lanes'          -63.6    the reset flop stands by the north     a third reset stage, one copy per lane
``rst_n``                                    pins, 614 um and 466 ps of buffers     beside its pin and one for the hub
                                             from lane 3, on a late leaf
``u_launcher.key`` into the rx      -46.3    round trip to the key slots, 8         key-read select one cycle early, or
lane-bus stages                              levels, gated and free trees apart     the launcher beside the slots
``u_launcher.step`` into the        -45.2    9 levels, 458 um                       one-hot bus select registered one
stages                                                                              cycle early
``skid_valid`` into the host W      -43.6    10 levels, 663 um between the          W data select by the port state alone
buffer                                       west strip and the hub
``tx_state`` into the AW buffer     -42.6    13 levels of OR4 chains                request vector registered ahead
``host_rvalid`` into the R gate     -41.7    pin-fed gate enable, gate copies       load-enable flops on the free tree
copies                                       212 ps ahead of the reference
SRAM ``u_leaf_store`` inputs,       -52.8    SRAM clock pin on the latest leaf      SRAM leaf chosen by arrival, not by
hold at FF                                   (+86 ps against its launch flops)      distance
==================================  =======  =====================================  ======================================

The tree builds one tree for the 696 clock gates and one for the 3,084
free registers, which keeps only 20 to 32 ps of common path between them,
and delays the free tree by 105 ps to match the gates. The top's registers
arrive at 729.3 to 830.5 ps at SS (mean 755.4 ps), the SRAMs' clock pins
at 788.4 to 851.6 ps and the lanes' at 315.3 to 340.3 ps, whose own tree
(425.6 ps in the lane's view) sets the five-buffer chain of 164 ps at the
root. At FF the lanes' registers arrive 25 to 61 ps after the top's mean.
Lane run 10's timing views, which this run read up to global route, were
written with the SDC read before the extraction, which left every output
arc about 25 ps early at SS. The views of lane runs 11 and 12 were written
after the fix.

6 Sign-off of the final stage
=============================

``signoff run signoff/pse_top.toml -D stage=final`` ran on the final stage
with every check but mutants, coverage, gatesim and drc (``--only``, so no
sign-off), about an hour on ten cores. It is the first reading of the
checks that need a layout since top run 10.

===============  =====================================================
Check            Top run 13, final stage
===============  =====================================================
structure        pass, with the 120 constant outputs and two unread
                 inputs listed
crossings        pass, with the register port's entries
macros           pass, on the routed lane's abstract
lvs              pass (metal and vias traced to the cells' pins)
rtl              5 of 13,694 registers differ (``u_order_table.rp_src``),
                 through the 80 source-index registers that synthesis
                 folds to constants; with those listed under
                 ``[[retimed]]`` a second run of the check passed
routing          pass
equiv, grid, ir  pass
bench, power     pass (each lane counted with its own 24.26 mW)
electrical       54 pins over the slew limit at SS, one over capacitance
slack            setup func SS -259.2 ps (4,321 endpoints), hold func
                 FF -122.9 ps (2,063), setup shift SS -735.1 ps, hold
                 shift SS -286.0 ps
clocks           port skew 204.7 ps at SS (704 of 1,810 port registers,
                 the local-memory W buffer at 902.5 ps against a mean of
                 697.8 ps), clock-pin slew 305.5 ps at TT on 226 pins
constrained,     pass
sdc, exceptions
levels           open: lane run 12's sign-off says FAIL
goals            pass (``swap_mbps`` 4,492)
power            152.44 mW; cell area 11,971 um2
===============  =====================================================

The structure, crossings, macros, LVS, RTL and routing rows of
``signoff/pending`` were removed, since sign-off found nothing under them.
