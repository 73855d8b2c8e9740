.. ---------------------------------------------------------------------
.. lane_18_rebuild.rst: lane run 18, the lane rebuilt from an empty build
.. ---------------------------------------------------------------------

========================================
Lane run 18: the lane rebuilt from empty
========================================

1 Run
=====

The build folder was empty, so the lane was built again from the files of
commit 0b4ced1 with ``make pse_lane-eco`` and ``make FLOW_VIEW_STAGE=eco
pse_lane-views``, at eight threads. The port mends of that commit touch
the top alone. The flow took 1 hour 51 minutes from synthesis to the final stage
and the ECO 1 hour 49 minutes, while other runs shared the machine. The
views were then read by ``signoff run signoff/pse_lane.toml`` (three jobs,
27 minutes).

2 Results
=========

The runs are compared below.

==================================  ==================  ==================
Item                                Lane run 17         Lane run 18
==================================  ==================  ==================
router markers after the ECO's      21,863              21,863
first iteration
router markers at the end           0                   0
setup at SS (sign-off)              +3.973 ps           +3.973 ps
hold (sign-off)                     +3.067 ps           +3.067 ps
power (bench workload)              24.25 mW            24.25 mW
wire length                         --                  333,880 um
synthesized cells (sign-off)        41,467              41,467
verdict                             ``SIGNOFF PASS``    ``SIGNOFF PASS``
==================================  ==================  ==================

Every figure that both runs report is the same, so the committed files
rebuild lane run 17. ``--release`` was not run again on lane run 18. The
check lines are in ``lane_18_signoff.txt``.
