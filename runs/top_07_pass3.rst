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
