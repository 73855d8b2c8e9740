.. ---------------------------------------------------------------------
.. lane_11_port_skew.rst: lane ECO runs 11 and 12 on the port skew
.. ---------------------------------------------------------------------

==================================================
Lane runs 11 and 12: port registers in the ECO
==================================================

1 Runs
======

Both runs repeat the ECO stage on lane run 10's final database, which is
unchanged. They differ from lane run 10's last ECO only in how it treats the
port registers. Lane run 10 left the port skew at 51.77 ps against 47.06 ps,
because the ECO's search found only the registers that a port reaches
through at most one buffer. Each run was ``make pse_lane-eco`` on eight
threads, then the views of each corner in its own session, then ``signoff
run signoff/pse_lane.toml``, beside the top's tree and global-route stages.

2 Lane run 11
=============

The ECO now takes as port registers every register whose D input an input
port reaches through logic, or whose output reaches an output port, as the
timing graph traces them (557 registers), and compares each with their mean
clock arrival. Registers more than 41 ps after it took their clock from the
input net of their leaf buffer, one level up the tree, as before. Nineteen
registers moved, among them ``engine_id_q``, the fault and reset
registers, both stage buffers' control flops and the test-mode
synchronizer. The ECO read setup +3.40 ps and hold +10.03 ps after a
detailed route from 14,362 markers to 0.

Sign-off (the ECO script of commit 66bf210) gave ``SIGNOFF FAIL pse_lane`` with
27 checks passed. The port skew passed, but two new misses appeared:

==========================  ===============================================
Check                       Figure
==========================  ===============================================
clocks, clock-pin slew, TT  109.37 ps against 60 ps on the 20 moved
                            registers' pins (``u_test_mode_sync.data_out``)
electrical, slew at SS      22 pins over 320 ps, the worst
                            ``u_ctrl.g_key_slot[0].g_key_half[1]`` gate's
                            ``SE`` at 347.4 ps
setup, hold                 +3.606 ps, +7.601 ps
power                       24.24 mW
==========================  ===============================================

The net one level up the tree is a trunk net that runs to several leaf
buffers, so the moved clock pins sat at the end of long wires. The slew
misses are on the test-enable net, which the ECO's one ``repair_design``
judged on estimated wires; it buffered two nets, and the rerouted net read
8% slower at sign-off.

3 Lane run 12
=============

The late port registers now keep a leaf of their own: one buffer for each
group that shared a leaf, of the leaf buffer's type, placed at the group's
centre and driven from the leaf buffer's input net. A first attempt that
moved them onto another existing leaf was stopped before routing, because
its search also offered the leaves behind clock gates, and the free tree
had no leaf early enough nearby. The test-enable repair now keeps a 20%
slew margin.
The ECO read setup +3.40 ps and hold +10.03 ps, and the router went from
15,715 markers to 0. Sign-off (the ECO script of commit 8decb9f) gave
``SIGNOFF FAIL pse_lane`` with 26 checks passed, failed on slack and
electrical, and clocks open:

==========================  ====================  ====================
Check                       Lane run 11           Lane run 12
==========================  ====================  ====================
port skew at SS             18.0 ps (pass)        56.2 ps, 19 of 571
clock-pin slew at TT        109.4 ps, 20 pins     60.2 ps, 1 pin
test-enable slew at SS      22 pins, 347.4 ps     12 pins, 330.4 ps
hold at FF                  +7.6 ps               -1.33 ps, 2 SRAM
                                                  inputs
setup at SS                 +3.606 ps             +0.634 ps
power                       24.24 mW              24.26 mW
==========================  ====================  ====================

One buffer at the centre of a group left its registers on the group's
wires, so they arrived later than before. The 20% slew margin repaired 8
test-enable nets instead of 2, which was still not enough. The ECO's hold
reading before its reroute was 11 ps above sign-off's on an SRAM input.
The clock-pin miss is ``u_ctrl.out_item_q[7]``, whose balance buffer the
ECO swapped to SLVT, which left 60.2 ps at TT where it needed a stronger
buffer as well.

4 Lane run 13
=============

Lane run 13 repeats the ECO with a buffer beside each late port register
(19 of them, on their leaves' input nets), a second pass of the clock-pin
slew step, a slew margin of 35% on the test enables and an ECO hold margin
of 14 ps, in a separate checkout of commit 06e6981 with a copy of lane run
10's build, so that the top's runs kept lane run 12's files. Its first
attempt was stopped by the kernel for memory at 18.3 GB, beside the top's
sign-off and a CI run. The second reached detailed routing with the
ECO figures below and had not finished routing when this record was
written, so it has no sign-off reading.

=================================  ============  ============
ECO step                           Lane run 12   Lane run 13
=================================  ============  ============
cells to SLVT for setup            114           114
cells to a slower flavour, hold    56            750
hold buffers, three rounds         34            312
test-enable nets buffered          8             68
clock buffers swapped or upsized   1             2
nets routed again                  6,421         26,065
router markers, first pass         15,715        20,776
=================================  ============  ============

The hold margin of 14 ps put about twelve times as many cells on hold paths as
10 ps did, and the reroute grew with them, so the margin needs another
look before the next attempt.
