.. ---------------------------------------------------------------------
.. top_11_footprint_eco.rst: top run 17's ECO read, and top run 18
.. ---------------------------------------------------------------------

=============================================
Top run 17's ECO read again, and top run 18
=============================================

1 ECO of top run 17 read again
==============================

The routed database's ECO in its insert-and-reroute form (commit 53249bb)
had read -321.8 ps of setup and -95.0 ps of hold on its own extraction of
top run 17, against -153.0 and -78.1 ps at the final stage. Its database
and extraction were read in a session of their own at SS, and compared
cell by cell with the final stage's.

=====================================================  =====================================
Finding                                                Read on
=====================================================  =====================================
-1,016.7 ps after the hold-cell step-down is stale     worst path -150.2 ps in the same state
new or resized cells moved by legalization >2 um       283, at most 24.0 um (hold cells)
worst path, ``cpl_page[11]``                           +44.0 ps final, -321.8 ps ECO
its capture clock                                      769.4 ps final, 714.0 ps ECO
``store_data[133]`` from ``host_rdata[133]``           +29.5 ps final, -206.3 ps ECO
=====================================================  =====================================

The -1,016.7 ps was ``report_worst_slack`` after ``swapMaster``. The worst
path read -150.2 ps there (``report_checks`` and ``find_timing_paths``), so
the step-down had in fact gained 2.8 ps. The ECO now reads its worst path
after each swap step (FLW-0937).

The completion page register took its clock 55 ps earlier because the
ECO's clock-slew step had made its leaf's balancing buffer
(``clkbalance_19233131``) a BUFx6f SLVT in place of a BUFx4 LVT. Its data
path ran through new nets: ``place23676`` (BUFx2 LVT) drove 33.8 fF at
222.7 ps of slew, and ``wire48399``, a repair buffer of the test-enable
slew step, drove 54.9 fF at 362.3 ps on the host read path.

Stepped-down hold cells had been left free and padded by eight sites on
each side, so legalization moved them up to 24 um. They are narrower than
the cells they replace and now stay locked in place (commit 040bea6).

2 ECO trials on top run 17's final database
===========================================

Each trial ran ``flow/common/eco.tcl`` on a copy of top run 17's final
database with its extraction, 12 threads, in a work folder of its own.

=============================  ===========================  ===========================  ===========================
Step                           Insert, padding 2, locked    Insert, clock cells locked   Footprint only
=============================  ===========================  ===========================  ===========================
script                         commit 040bea6               trial of c5a0b65's lock      commit c5a0b65
setup after SLVT swaps         -86.0 ps                     -86.0 ps                     -86.0 ps
cells to SLVT                  4,707                        4,707                        5,078
hold buffers                   1,401 in three rounds        1,401 in three rounds        none
new cells over 5 um away       644 of 2,468 (31.9 um)       645 of 2,656 (31.9 um)       none
other cells over 5 um away     --                           31 of 60,325 (11.3 um)       none
routed                         stopped in global route      no (stops before routing)    not needed
own read after extraction      --                           --                           setup -86.0, hold -81.5 ps
=============================  ===========================  ===========================  ===========================

The first trial was stopped once its legalization read 645 cells moved
more than 5 um. The second left every cell that is not on a clock net
free, which changed nothing for the new cells: the legalizer moves only
cells that overlap, and the top's rows leave no room near their loads.
New cells in the routed top therefore cannot stay near their loads, so the
top's ECO now changes cell flavours only, each on its own footprint
(``ECO_FOOTPRINT_ONLY``, commit c5a0b65): threshold swaps for setup,
slower flavours for hold and SLVT clock buffers for clock-pin slew. The
routing stands as it is. Run on top run 17 in 5 minutes, it took setup
from -150.2 to -86.0 ps. Hold read -81.5 ps at its worst corner, 3.4 ps
worse than before, and 612 endpoints stay under the hold margin, since no
buffer can be placed for them. These are the ECO's own readings, not
sign-off's.

3 Hold at FF on top run 17's final stage
========================================

Read at FF with sign-off's extraction and effective constraints, 519
endpoints miss hold. The largest groups are listed below.

=====  ===============================================================================
Count  Start to end
=====  ===============================================================================
66     ``u_tx_path.pack_data`` to the leaf store SRAM's ``wd_in``
55     ``u_rx_path.g_stage[*].u_stage.skid_data`` to ``out_data`` (D)
32     ``u_order_table.g_entry[*].counter_q`` to the next ``counter_q``'s SI
30     ``u_order_table.g_entry[*].page_q`` to the next ``page_q``'s SI
29     ``u_tx_path.u_lmem_w.out_data`` to ``skid_data`` SI
25     ``u_rx_path.g_stage[*].u_stage.out_data`` to the next ``out_data``'s SI
24     ``u_tx_path.g_stage[*].u_stage.skid_data`` to ``out_data`` (D)
=====  ===============================================================================

The rx stage's miss is a skew between two branches at FF. The skid
register takes its clock through the skid gate and a global-route chain at
452.6 ps, the output register from the free register tree at 544.6 ps, and
the 27 ps path between them misses by 18.1 ps. The same endpoints miss
setup from the host read ID, so a buffer at the endpoint cannot mend them
(417 such rx stage endpoints in the ECO's log). The global route's clock
balance works at SS, where the two branches meet.

4 Top run 18 and the footprint-only ECO, read by sign-off
=========================================================

Top run 18 rebuilt the top from the files of commit e4d3fba, with the
tree stage's balancing buffers moved to their registers
(``CTS_BALANCE_AT_LOADS``). Its router left 0 violations. Its ECO stage
ran the footprint-only ECO of commit c5a0b65. Both ECO databases were
read by ``signoff run signoff/pse_top.toml`` with every check but drc,
mutants, coverage and gatesim (``build/signoff/pse_top18_eco`` and
``build/signoff/pse_top17_eco17d``).

==============================  ======================  ======================  ======================
Figure                          Top run 17 final        Top run 17, ECO trial   Top run 18, ECO
==============================  ======================  ======================  ======================
setup func SS                   -153.0 ps (1,730)       -86.0 ps (238)          -141.5 ps (402)
worst hold                      -78.1 ps at FF          -81.5 ps                -126.7 ps
slew pins at SS                 114                     110                     110
clock-pin slew at TT            341.4 ps (356)          336.0 ps (303)          555.6 ps (136)
port-register skew at SS        64.0 ps (4)             65.6 ps (13)            62.8 ps (3)
levels                          fail (old lane run)     pass                    pass
verdict                         SIGNOFF FAIL            SIGNOFF FAIL            SIGNOFF FAIL
==============================  ======================  ======================  ======================

Top run 18's final stage read -231.6 ps in the flow's report, on an
``lmem_rdata`` input path through three HB3 delay cells, one of them
driving 15.2 fF at 354.9 ps of slew. Fewer clock pins are slow, but one
leaf (``u_order_table.cs_back_leaf[0]``, behind ``clkload709``) reads
555.6 ps and a pulse-width miss. Top run 18's routing check failed; it was
not read before this record. The footprint-only ECO of top run 17's final
database is the best top database so far; it is not signed off.
