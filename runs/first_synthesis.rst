.. ---------------------------------------------------------------------
.. first_synthesis.rst: cell counts, digit width and outlines
.. ---------------------------------------------------------------------

=====================================================
First synthesis: cell counts, digit width and outline
=====================================================

1 Cell counts
=============

The first synthesis of each level at full size is compared with the planned
sizes below. The counts are those of the flow's own synthesis
(``make pse_lane-synth``, ``make pse_top-synth``, Yosys with the ASAP7 SS
libraries, scan flops not yet swapped in). The top's count is its own logic,
with the four lanes and the SRAMs as macros.

=====================  ===========  ==========  ==========  ====================
Level                  Planned      Synthesis   Flops       Record
=====================  ===========  ==========  ==========  ====================
``pse_lane`` (w = 16)  27,000       40,818      4,653       ``lane_04``
``pse_top``, first     16,000       53,949      12,544      ``top_02``
``pse_top``, reduced   16,000       44,752      11,618      ``top_02``
``pse_top``, timing    16,000       49,745      13,470      ``top_03``
=====================  ===========  ==========  ==========  ====================

The lane's registers are mostly state that the plan requires: a key copy
(1,024 flops) and an H value (512) for each slot, two job contexts with their
leaf blocks (about 1,340), and the lane bus edge stages (532). The 20 S-box
tables take about 31% of the cells and ``lane_ctrl`` about 38%. The top's
order table (32 entries with every field that stepping B needs), the four
two-entry tx hub stages and the key slots hold most of its flops. The
reduction of the top's first synthesis (decoded read ports, the version kept
in existing entry fields, key slots loaded through the port register) is
described in ``doc/top.rst``.

2 Digit width
=============

The GHASH unit alone was synthesized at both allowed digit widths with the
same scripts (``build/wsize``, Yosys and ABC on the SS libraries).

=======  ===========  ================================
w        GHASH cells  Cycles a multiply
=======  ===========  ================================
16       5,077        8
32       9,420        4
=======  ===========  ================================

w = 32 adds about 4,300 cells to each lane and moves the lane further from
27,000, and neither width brings it near the planned size. w stays 16, and
the planned size of a lane is corrected to about 41,000 cells, that of the
top's own logic to about 50,000 once its ports are registered (``top_03``),
about 45,600 without buffers and ties. Both stay within 1.5 times the locked
``cells`` of that time (54,000 for the lane, 32,000 for the top, so 81,000
and 48,000). At RTL freeze the limits took these corrected sizes, 41,000
and 50,000 cells, so the bars are now 61,500 and 75,000.

3 Outlines
==========

Each outline follows from the synthesized cell area plus the SRAM area over
the starting utilization. The top's core excludes the notch.

=====================  ==============  ============  =============  ===========
Item                   Cell area       SRAM area     Utilization    Core area
=====================  ==============  ============  =============  ===========
``pse_lane``           5,027 um2       2,809 um2     46%            17,035 um2
``pse_top``            6,549 um2       7,174 um2 +   54%            155,984 um2
                                       70,509 um2
                                       (four lanes)
=====================  ==============  ============  =============  ===========

The lane's core is 101.30 x 168.21 um (die 103.464 x 170.37 um), with both
page buffers stacked on its west side. The top's square die would be
430.9 um wide, but the lane row (four lanes and three channels of 11.88 um)
and the 54.7 um column for the 698 local-memory pins need 508.9 um. The die
is therefore 508.896 x 365.040 um, with a notch of 203.58 x 127.71 um (40% of
the width by 35% of the height) in its northeast corner. The corner strip
between the lane row and the notch is 62.6 um tall. Placed utilization
without the notch is 55.2% at the top (``top_02``) and 48.1% in the lane
(``lane_04``).
