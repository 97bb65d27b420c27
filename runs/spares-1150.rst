Run spares-1150
===============

The 1.15 GHz grade laid out again with spare cells in every level and decaps in the fill, and the producer-limit change (Interface, section Producer limit of 0) made on the bank's spares as a metal-only ECO (Plan, sections Spare cells and decap fill and Metal-only ECO on the spares). The RTL, outlines, pins, partition placement and channels are release 1.4's. Every figure below is from ``make GRADE=1150`` and ``make meco`` at the commit named in its paragraph, on the machine's 15 cores with 8 threads a level.

Spares and the bank's window
----------------------------

The first layout with spares (groups of 26 gates and a flop, with this release's flow before its synthesis and hold changes) routed both partitions over their windows. The spares were 52.1 um2 in the bank, and the bank had been at 59.89% without them.

=================================== ============= ============== ====================================
attempt                             bank          dispatch       what it showed
=================================== ============= ============== ====================================
first layout with spares            60.02%        64.1%          bank over by 5 um2
hold margin of 6 ps at repair       60.02%                       hold buffers are on real misses
setup recovery in the routed ECO    60.02%        63.9% (10 ps)  the bank's passes all ended 0.3 to
                                                                 2 ps under their margin and were
                                                                 taken back
slack given back by setup repair    60.06%                       more area, not less
recovery at global route (10 ps)    60.1%                        the layout moved, CTS lost 14 ps
delay cells for hold only           59.97%                       12 um2 less, on the same tree
groups of 28 gates (review row K1)  60.1%                        4 um2 more spares, and the layout
                                                                 moved by more
synthesis with the longer search    59.8%         63.5%          60 um2 less of logic in the bank
=================================== ============= ============== ====================================

The runs showed a spread of about 0.1 point from any change that moved the placement, against 0.1 point of room. The cause of the bank's fullness at 869 ps is its logic as synthesized for the clock: the 1.05 GHz bank routes at 59.6% with 308 um2 of repair and buffering, release 1.4's 1.15 GHz bank at 59.9% with 342, and the first with spares had 431. Synthesis with the longer search (``synthesize -effort high``) gives 20,735 cells and 15,058.4 um2 in place of 21,403 and 15,118.6 um2, with 1 ps of estimated slack in place of 9, and the routed repair and buffering came to 218 um2. Both partitions keep it, and the bank keeps the delay cells for hold.

========================== =================== ===================== =====================
bank, routed               release 1.4         first with spares     release 1.5
========================== =================== ===================== =====================
utilization                59.9%               60.02%                59.8%
cell area (um2)            3,727.7             3,761.1               3,689.5
spares (um2)               none                52.1 (26 a group)     56.5 (28 a group)
repair and buffering (um2) 341.5               430.5                 217.8
hold buffers (um2)         64.6                43.2                  44.3
SLVT share                 18.4%               not kept              17.5%
========================== =================== ===================== =====================

Dispatch routes at 63.5% with 490 spare cells (46.5 um2, 1.5% of its cell area), and the top carries 13 groups (455 cells).

Decaps
------

The decap stage fills every gap of four sites or more with the largest decap that fits, in the implant of the cells beside it, and the router then mends the wires around them with no violation left. The bank holds 33,886 decaps and 14,798 plain fillers, dispatch 11,068 and 9,506. Their capacitance and leakage are in ``build/1150/LEVEL/reports/decap.txt`` (``make decap-figures``), and the release record gives them.

Metal-only ECO
--------------

The changed RTL gives the eight ``u_bank_registers.producer_limit`` registers new D cones. Their fan-in differs from the base only under a write of 0 to address 3, which 256 random patterns did not find (the first run reported no change), and 2^20 patterns did. The cone of synthesis holds 30 gates, of which 26 nets were found in the layout.

=================================================== =================== ===================================
binding                                             worst patched path  spares
=================================================== =================== ===================================
every spare type, each gate to the nearest spare    -21.9 ps setup      36, OR2 spares up to 45 um away
types that every group holds twice, and the NOR2    -8.6 ps setup       38, an AND chain through three
                                                                        groups, an AO32 with a fanout of 9
the same, four passes toward the bound neighbours   +113.7 ps setup,    38
                                                    +59.7 ps hold
=================================================== =================== ===================================

The stage stops on a miss, so the first two rows ended as findings, and the last is the committed flow (commit 19592ae). It uses 11 ``AND2x2``, 8 ``AO21x1``, 9 ``AO32x1``, 7 ``INVx1`` and 3 ``NOR2x1`` spares, reroutes 87 nets, and adds, removes, moves or resizes no cell. The patched registers' worst setup slack is +113.7 ps and their worst hold slack +59.7 ps on the routed wires.
