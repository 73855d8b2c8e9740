.. ---------------------------------------------------------------------
.. top_12_grt_hold.rst: top run 19, hold repair at global route
.. ---------------------------------------------------------------------

==========================================
Top run 19: hold repair at global route
==========================================

1 Cause
=======

Top run 17 after its footprint-only ECO misses hold at FF on 752 endpoints
at sign-off (-81.5 ps). The tree stage repairs hold, but the global-route
stage then moves leaves and adds delay buffers to balance the clock on
routed wires (``flow/pse_top/route_global_clock.tcl``), and repairs only
setup. Most misses are scan SI hops, the pack data into the leaf store's
write data and the lane stages' skid-to-output paths, whose setup has room.
Top run 19 repairs hold again at the end of the global-route stage, after
the balance and the setup repair, in at most 200 passes (commit f1a1fc4).
It also puts the balancing buffers back at their leaf's driver
(``CTS_BALANCE_AT_LOADS = 0``, commit 8498263), since top run 18 with them
at their registers read worse after its ECO (setup -141.5 ps against -86.0,
hold -126.7 against -81.5 ps, ``top_11_footprint_eco.rst``).

The run was made from a clean build of commit 8498263 (synthesis to tree)
and f1a1fc4 (global route), at 12 threads.

2 Results
=========

The tree stage gave exactly top run 17's figures, so the committed files
rebuild that run through the tree. The figures of both runs are listed
below, read by the flow (SS for setup, the worst of SS and FF for hold).

==========================================  ====================  ====================
Figure                                      Top run 17            Top run 19
==========================================  ====================  ====================
after the tree, setup / TNS                 -115.4 ps / -18.4 ns  -115.4 ps / -18.4 ns
after the tree, hold                        -80.2 ps              -80.2 ps
global route, after setup repair            --                    -96.8 ps
global route, hold before its repair        not repaired          -78.1 ps, 2,039
global route, hold after its repair         --                    -30.8 ps, 750 cells
global route, end of stage, setup / TNS     -126.6 ps / -52.2 ns  -465.9 ps / -63.1 ns
global-route overflow                       0                     0
==========================================  ====================  ====================

The hold repair took 46 minutes and stopped at
``u_order_table.cpl_status[1]`` (-30.8 ps), whose setup has no room. Setup
then read -465.9 ps on ``lmem_rdata[235]`` into
``u_rx_path.lmem_r_data[235]``: three HB3xp67 delay cells and the input
buffer lie on the path, and two of the delay cells drive 13.6 and 23.3 fF
at 321 and 558 ps of slew. Nothing repairs slew or setup after the hold
cells go in, and legalization moved cells to make room for 750 of them.

3 Decision
==========

The run was stopped after global route and not routed, so that the
stepping-B ECO could route and be signed off within the session. The hold
repair at global route is taken out again (commit 6df9434), and the flow
is back to top run 17's form. A next attempt should repair slew and setup
after the hold cells, or keep delay cells off inputs whose wires are long.
