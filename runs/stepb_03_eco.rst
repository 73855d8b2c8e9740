.. ---------------------------------------------------------------------
.. stepb_03_eco.rst: stepping B's ECO routed again from the guides
.. ---------------------------------------------------------------------

================================================
Stepping B's ECO routed again from the guides
================================================

1 Change
========

ECO route 1 (``stepb_02_eco.rst``) left 2,396 markers on the order
table's select nets of 40 to 51 pins, which it had ripped up among fixed
neighbours. ``eco/stepb_eco.tcl`` was changed in two ways.

* Routing. With ``STEPB_ROUTE_ALL = 1`` (the default in ``eco/eco.mk``)
  every signal net loses its wires after the incremental global route and
  is routed again from its guide, as ``signoff help closing`` describes
  for an ECO on a routed block. The clock nets (5,303, signal type CLOCK)
  and the supplies keep their wires, so the frozen clock tree keeps its
  routing too. The ECO's detailed route runs at ``STEPB_ECO_CORES = 12``,
  now the default.
* Clock leaves. A new flop takes the free-tree leaf within 30 um whose
  sinks' mean late arrival lies nearest the mean of all the clock's
  register sinks (771.7 ps over 2,652 sinks on 434 leaves, from stepping
  A's extraction), plus 1 ps per um of distance and any worst sink slew
  above 70 ps. ``admit_borrow`` now hangs on a leaf whose sinks arrive at
  778.9 ps, 22.7 um away, in place of the nearest one 147 ps early.

2 Routes
========

The first run removed the wires before the incremental global route. The
global router then took every net without a wire as changed and
maze-routed all of them on one thread. It was stopped after 33 minutes,
and the wires now go after the global route (comment in the script).

ECO route 3 (the changes above) removed the wires of 68,496 signal nets.
The detailed route took 54 min 40 s at 12 threads and 37.6 GB at its
peak. It started from 42,558 violations at the 0th iteration, then read
5,418, 3,296, 401, 78, 24, 23 and 23, and 0 at its last pass. No pin
stopped it with DRT-1231. The router's report
(``6_stepb_drc.rpt``) lists no violation.

3 Sign-off of route 3
=====================

``signoff run signoff/pse_top_b.toml -D a_stage=eco17d`` read route 3's
database with every check but drc, antenna, coverage, mutants and gatesim
(``build/signoff/pse_top_b_r3``, 8 jobs). The result was ``SIGNOFF
FAIL pse_top_b``: 22 passed, rtl failed, and slack, clocks and
electrical open. The results are listed below.

=============  ======  ====================================================
Check          Result  Figure
=============  ======  ====================================================
frozen         pass    ports, pins, pin order, outline and clock tree kept,
                       the three flops excepted; 282 cells added, 0 moved,
                       5 removed, 1,116 resized, 63,665 nets routed again
routing        pass    0 rule violations, no opens
lvs            pass    GDS traced to the cells' pins
equiv          pass    with scan_en = 0, test_mode = 0
rtl            fail    5 of 13,724 registers differ (``rp_src[4:0]``), 80
                       RTL registers of ``u_order_table.src`` without a
                       partner: stepping B's configuration lacked stepping
                       A's ``[[retimed]]`` entry for the folded source
                       field; now added
power, ir      pass    155.8 mW at TT on the bench workload; static drop
                       1.50% on VDD, 1.28% on VSS (at most 2%)
slack          open    setup func SS -242.9 ps (560 of 29,153 endpoints,
                       TNS -35.65 ns; ``u_launcher.src[1]`` to
                       ``u_order_table.copy_pending[5]``), hold func FF
                       -84.5 ps (776), TT -73.2 ps (307), SS -59.3 ps
                       (105); setup shift SS -69.6 ps (54)
electrical     open    167 pins over the slew limit at SS (worst
                       ``_66584_/A`` 558.1 ps), 48 at TT, 35 at FF;
                       ``hold40384/Y`` at 23.57 fF against 23.04 at SS
clocks         open    port-register skew 65.5 ps at SS (13 of 1,815,
                       stepping A's figure and register), 53.6 ps at TT,
                       48.7 ps at FF; clock-pin slew at TT 346.9 ps on 304
                       of 13,501 pins
goals          pass    282 cells inserted or moved (at most 300),
                       ``swap_mbps`` 4,492, ``swap_meet_mbps`` 3,348
=============  ======  ====================================================

The compare-to-enable slack at SS is +118.9 ps at
``u_counter_store.g_bank[0].u_bank.u_ram/ce_in`` (``scripts/compare_enable.sh``
on the ECO's own extraction), against +121.2 ps on A. The SLVT share is
18.56% of 80,594 cells (``scripts/slvt_share.tcl``, limit 28%).

4 Cause of the setup misses
===========================

The failing paths were read at SS with sign-off's extraction and
constraints: each cell whose delay exceeded 120 ps on one of the 560
failing paths was counted. The worst are old cells that the patch gave
new loads, far away in the order table.

=====================  ==================  =====  ==============================
Cell                   Master              Paths  Net after the ECO
=====================  ==================  =====  ==============================
``_49374_``            INVx1 SLVT          327    10 pins, 71.7 um half perimeter
                                                  (4 new), 22.1 fF routed
``_51254_``            AND4x1 SLVT         197    4 pins, 127.5 um (2 new),
                                                  25.0 fF
``hold37481``          HB4xp67             4      3 pins, 33.5 um (1 new),
                                                  21.4 fF at 532 ps of slew
``_53875_``            INVx1               4      5 pins, 37.7 um (1 new),
                                                  18.5 fF
=====================  ==================  =====  ==============================

The script sized only the new cells for their loads. Over the 397 old nets
that take new loads, routed capacitance was 0.78 times the estimate (pin
capacitance plus the half perimeter at 0.173 fF/um) at the median, so the
estimate serves, but a few nets were routed around the order table at up to
three times it.

With the ``[[retimed]]`` entry added to ``signoff/pse_top_b.toml``, the rtl
check passed on route 3's database (``build/signoff/pse_top_b_r3_rtl``);
7 of 43,426 compare points, among them ``rp_src``, rest on 20,000 random
cycles, as on stepping A.

5 Old drivers (ECO route 4)
===========================

The ECO now checks every old driver whose net takes new loads (commit
20bfe1d). Of 99 such drivers whose new loads took the net beyond both its
old load and its drive, 21 combinational cells were resized in place onto
free sites to their right (``_51254_`` AND4x1 to AND4x2, ``_53875_`` INVx1
to INVx2) and 15 had their new loads put behind a new LVT buffer placed at
those loads' centre; 63 were left for want of room or of cells under the
limit of 300. The ECO inserted 297 cells and moved none.

Route 4 removed the wires of every signal net as route 3 did. The detailed
route took 53 min 56 s at 12 threads (peak 38.0 GB), while a CI run shared
the machine, and read 42,731, 5,612, 3,488, 408, 123, 38, 4 and 4
violations, and 0 at its last pass, with no DRT-1231 stop. Sign-off
(``build/signoff/pse_top_b_r4``) was stopped once slack and electrical had
been read, so that route 5 could start.

==========================  ====================  ====================
Figure (sign-off)           Route 3               Route 4
==========================  ====================  ====================
setup, func SS              -242.9 ps (560)       -248.6 ps (460)
TNS, func SS                -35.65 ns             -14.16 ns
setup, shift SS             -69.6 ps (54)         -92.8 ps (113)
hold, func FF               -84.5 ps (776)        -88.0 ps (735)
slew pins over, SS          167                   159
capacitance                 ``hold40384/Y``       ``hold37325/Y``
                            23.57 fF              24.36 fF
==========================  ====================  ====================

The worst path is the same: ``rp_src[1]`` through ``hold37422`` (HB4xp67)
and ``_53873_`` (INVx1) to ``copy_pending[5]``. The buffer for
``hold37422``'s one new load stood at that load, so the hold cell still
drove the long wire: its net read 20.2 fF in route 4's extraction, 13.7 fF
in route 3's and 0.5 fF in stepping A's. ``_53873_`` was among the 63
drivers left and drove 20.6 fF (0.5 fF in stepping A). Each buffer now
stands beside its old driver and is sized for the whole wire to the new
loads, and the three cells kept in reserve under the limit are used
(commit f5349c7).
