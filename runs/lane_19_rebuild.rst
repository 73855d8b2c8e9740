.. ---------------------------------------------------------------------
.. lane_19_rebuild.rst: lane run 19, the lane rebuilt from empty again
.. ---------------------------------------------------------------------

==============================================
Lane run 19: the lane rebuilt from empty again
==============================================

1 Run
=====

The build folder was empty again, so the lane was rebuilt with ``make
pse_lane-eco`` at eight threads, the first step of ``make signoff``. Synthesis
to the final stage ran on the files of commit 1279e52 and took 3 hours 56
minutes, detailed routing 3 hours 7 minutes of it, against 1 hour 51
minutes for the whole flow in lane run 18. The ECO was stopped in its second routing iteration by the end
of a session and started again from the saved final stage on the files of
commit 0907d57, whose flow files are those of 1279e52. It took 2 hours 39
minutes, with other runs beside it. ``make FLOW_VIEW_STAGE=eco
pse_lane-views`` then wrote the views that the top reads, and ``signoff run
signoff/pse_lane.toml -j 3`` read the layout (36 minutes, the top's flow
running at twelve threads beside it).

2 Results
=========

The runs are compared below.

==================================  ==================  ==================
Item                                Lane run 18         Lane run 19
==================================  ==================  ==================
router markers after the ECO's      21,863              21,863
first iteration
router markers at the end           0                   0
setup at SS (sign-off)              +3.973 ps           +3.973 ps
hold (sign-off)                     +3.067 ps           +3.067 ps
power (bench workload)              24.25 mW            24.25 mW
wire length                         333,880 um          333,880 um
synthesized cells (sign-off)        41,467              41,467
verdict                             ``SIGNOFF PASS``    ``SIGNOFF PASS``
==================================  ==================  ==================

Every figure is that of lane run 18, so the committed files rebuild the
lane exactly at eight threads. The flow's own report after the ECO reads
-3.58 ps of setup and +7.77 ps of hold, on its estimate of the parasitics;
sign-off's extraction gives the figures above. ``--release`` was not run.
The check lines are in ``lane_19_signoff.txt``.
