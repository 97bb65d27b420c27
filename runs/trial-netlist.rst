Trial netlist
=============

The first synthesis of every level at full size (``NODES_PER_BANK`` = 2,048), placed at the 952 ps clock. Commit 8425f5b.

Cell counts
-----------

============== ============ ============== ========== =================
level          planned      synthesized    registers  area (um2, macros included)
============== ============ ============== ========== =================
wgs_bank       55,000       21,026         4,839      15,066
wgs_dispatch   35,000       16,096         4,380      3,833
wgs_top        25,000       15,407         4,791      (partitions as blocks)
============== ============ ============== ========== =================

Every level came out well below the plan's estimate. ``NODES_PER_BANK`` is at the top of its range (2,048), so it stays there, and the plan's cell counts are corrected rather than met by padding. The whole die has about 100,000 synthesized cells (4 x 21,026 + 16,096 + 15,407) against the 280,000 that the requirements estimate. The outlines that follow from the synthesized area are 166.6 um for a bank and 85.9 um for dispatch, against the plan's 176 and 90 um, and the top is 443 x 345 um.

The bank's synthesis estimate showed -1,824 ps because it counts wires by fan-out alone, and the 20 nets of the group compare's second stage each load 128 group-winner registers. Placement buffers those nets, and the placed bank has +40.8 ps.

Placement
---------

All three levels placed within the -48 ps bound on the first run, at SS with 5% OCV and ideal clocks.

============== ========== ========== ========== ============= ======
level          WNS (ps)   TNS (ps)   hold (ps)  utilization   SLVT
============== ========== ========== ========== ============= ======
wgs_bank       +40.8      0          +2.3       60.7%         8.7%
wgs_dispatch   +57.2      0          -21.3      59.2%         1.7%
wgs_top        +42.0      0          +5.7       n/a           0%
============== ========== ========== ========== ============= ======

The bank's worst path runs from the group winners into the first tree stage, a chain of eight OA332 cells that takes 850 of the 922 ps. The top's worst path is ``scan_out[15]`` from ``u_bank3``, which crosses the die on the scan link.

Dispatch misses hold at FF on its completion inputs::

    Startpoint: completion3_data[16] (input port clocked by clk)
    Endpoint: u_completion_port3.incoming_count[0]$_DFF_P_
     -25.0  -25.0 v input external delay
        -21.3   slack (VIOLATED)

The input's minimum delay is -25 ps because these ports pass the top without a register and the top's clock can reach dispatch up to 25 ps late at FF. Hold is repaired after the clock tree, so this was left.

The top's picture (``wgs_top_place.png``) shows the four mirrored banks, dispatch at the south of the middle column, the top logic between the north banks and the keep-out at the northeast corner. The bank's picture (``wgs_bank_place.png``) shows the eight record SRAMs in pairs along the north edge and the key register files in the middle.

Not run: clock tree, routing, sign-off, equivalence. The trial global route reported no overflow at any level.
