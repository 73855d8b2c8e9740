.. ---------------------------------------------------------------------
.. top_13_port_mends.rst: top run 20, the top with the port mends
.. ---------------------------------------------------------------------

======================================
Top run 20: the top with the port mends
======================================

1 Cause
=======

Three mends at the top's ports change stepping A's RTL (commit 0b4ced1):
the local-memory R pin register drops beats until the counter clear ends,
the command port counts queued commands by key slot for a pending key
load, and the register port decodes its start from flops. Top run 17 and
stepping B's ECO routes on it were made from the RTL before them, so the
top is built again from an empty build folder with ``make pse_top-eco`` at
12 threads, on lane run 18's views (``lane_18_rebuild.rst``).

2 Progress
==========

The run started at synthesis and had finished the clock-tree stage when
this record was written. The flow's figures so far are listed below beside
top run 17's.

==========================================  ====================  ====================
Figure (flow)                               Top run 17            Top run 20
==========================================  ====================  ====================
synthesized cells (flow's count)            52,833                52,826
setup after detailed placement, SS          --                    -168.2 ps, -119.5 ns
registers' mean after the tree, SS          818.0 ps              827.2 ps
setup after the tree, before its repair     --                    -286.7 ps
setup after the tree's setup repair         --                    -41.7 ps, -8.9 ns
hold endpoints before the tree's hold       --                    9,302
repair
setup at the end of the tree stage          -115.4 ps, -18.4 ns   -116.6 ps, -12.5 ns
hold at the end of the tree stage, SS       -80.2 ps              -124.5 ps
==========================================  ====================  ====================

The setup repair after the tree ended at -41.7 ps on
``u_rx_path.u_cg_host_r.u_icg_copy14/ENA`` (236 buffers, 2,599 cells
resized, 20 cloned). The hold repair that followed in the same call (41
minutes for both) inserted one hold buffer and stopped with "Unable to repair all
hold checks within margin", and the stage ended at -116.6 ps of setup and
-124.5 ps of hold. The loss comes from the detailed placement after that
call, which legalized the setup repair's 236 buffers and 555 upsized cells
(26,836 um of displacement in all, at most 19.2 um for one cell, wirelength
up 3%), not from the single hold buffer. The hold repair itself resized
101 cells and took the worst hold from -227.5 to -125.6 ps before it gave up.

The tree differs from top run 17's, so this run does not repeat it. The
stages after the tree, the ECO, stepping B's ECO and sign-off had not
ended.
Each stage's database is saved in the build folder, from which a later
session goes on when the stage's inputs are unchanged.
