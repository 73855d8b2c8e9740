.. ---------------------------------------------------------------------
.. stepb_01_eco.rst: stepping B's ECO on stepping A's routed top
.. ---------------------------------------------------------------------

===================================================
Stepping B's ECO on top run 17 after its A ECO
===================================================

1 Run
=====

The ECO started from stepping A's best database, top run 17's final stage
after the footprint-only ECO (``STEPB_A_STAGE=eco17d``). The patch search
(``make pse_top_b-patch``, commit 8498263 files) compared B's synthesis
with the database's netlist and wrote the patch, and the ECO script
(``eco/stepb_eco.tcl``) applied, placed and routed it at 10 threads
(commits f6f8f23 and 4926a23). ``make pse_top_b-patch-bad`` refused the
wrong correction on the same database.

======================================  =======================================
Step                                    Result
======================================  =======================================
patch search                            15,978 endpoints compared by ABC cec,
                                        none differing; 280 cells (3 flops),
                                        104 netlist pins moved, 112 s
wrong correction                        refused ("check: FAIL, not equivalent")
cells of the old cones removed          5
flops on clock leaf                     ``clkroutenet_114147023``, 9.6 to
                                        11.9 um away, 2 to 4 loads
scan                                    end of chain 16 (304 to 306 flops)
nets routed again                       1,315
cells inserted or moved (FLW-0918)      281 inserted, 0 moved (limit 300)
router stops (DRT-1231)                 3, each at a scan pin of a net the ECO
                                        had not touched
router markers after 64 iterations      1,734
======================================  =======================================

The ECO area is the rectangle from (117.744, 205.340) to (137.744,
225.340) um. In ``stepb_01_units.png`` (``scripts/layout_picture.sh`` on
the ECO database) its cells are the dark square below the counter banks,
counted as top level because the ECO names them ``eco_b_*``.

2 Routing
=========

The detailed route runs its iterations over the whole die, so each run
held about 36 GB and took about 45 minutes. It stopped with DRT-1231 at
``u_rx_path.lmem_r_data[112]/SE`` at the start of the first run, at
``u_order_table.g_entry[22].counter_q[10]/SE`` at the second iteration of
the second run and at ``u_order_table.state[30][1]/SI`` at the second
iteration of the third. Each time the ECO removed the wires of that cell's
nets and ran the route again. Clearing a known cell's nets before the
first run did not stop the router at that cell's pin, so that setting was
reverted. The fourth run completed, with 1,734 markers left after 64
iterations. The markers by type are listed below.

==========================  =======
Type                        Markers
==========================  =======
short                       604
end-of-line keep-out        521
metal spacing               240
cut spacing table           230
spacing end of line         117
recheck, cut short          22
==========================  =======

Half of them (868) lie inside the ECO area widened by 5 um on each side,
299 more within 20 um of it, and 567 elsewhere, scattered in small groups
(at most 42 in a 20 um square). 949 are on M2 and 276 on M3. The 281
cells and their nets crowd a 20 x 20 um area, so the area needs to be
larger, or the cells spread over the free sites next to it, before the next
run. The scattered markers lie on nets of the rerouted cells' neighbours,
which were not read one by one.

3 Compare-to-enable path
========================

``scripts/compare_enable.sh`` read the compare-to-enable path at SS on
each database with its own extraction. The slack is listed below.

==========================================  =============================================
Database                                    Worst slack
==========================================  =============================================
stepping A, top run 17 after its ECO        +121.2 ps at ``u_counter_store.g_bank[7]``
                                            ``.u_bank.u_ram/ce_in`` (reserve 94.1 ps)
stepping B, its ECO with 1,734 markers      +96.8 ps at ``u_counter_store.g_bank[0]``
                                            ``.u_bank.u_ram/ce_in``
==========================================  =============================================

Stepping B spends 24.4 ps of the reserve, on a route that still has
markers.

4 Sign-off, in part
===================

``signoff run signoff/pse_top_b.toml -D a_stage=eco17d --only
lock,design,frozen,placement,parasitics,corners,slack,clocks,goals`` read
the ECO database (``build/signoff/pse_top_b_eco17d``). The checks that had
ended at the time of this record are listed below.

=============  ======  ====================================================
Check          Result  Figure
=============  ======  ====================================================
frozen         pass    ports, pins, pin order, outline and clock tree kept,
                       the three flops excepted
placement      pass    --
parasitics     pass    --
slack          fail    setup func SS -4,463.9 ps (3,089 endpoints),
                       hold func FF -85.0 ps (784 endpoints)
=============  ======  ====================================================

The worst setup path runs from ``u_order_table.copy_pending[1]`` to
``u_order_table.service_state[0]`` through the new admission logic. Its
cells in and out of the ECO area drive nets of 70 to 92 fF (an INVx1 at
82.6 fF, ``eco_b_546`` at 71.9 fF with 1.9 ns of delay, ``eco_b_195`` at
92.2 fF), because the ECO area lies 60 to 85 um from the order-table
registers and the ECO neither buffers nor sizes those nets. Stepping A's
hold misses stay as they were (-81.5 ps on A). The clocks and goals checks
had not ended, and drc, LVS, routing, bench, gatesim, equivalence and RTL
comparison were not run on this database.

5 Next
======

Place the ECO area beside the order table's registers, or buffer and size
the nets that cross to it, and spread the new cells over enough free sites
that the router can finish. Then route, and read the database by sign-off
in full.
