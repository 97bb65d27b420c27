Integration notes
=================

Madikeri-WGS is delivered as one hardened top level, ``wgs_top``, that contains four copies of the node bank ``wgs_bank`` and one dispatch partition ``wgs_dispatch``. The die holds two copies of the block, one for each graphics engine. This note lists what chip integration needs beyond the interface specification. Two designs are handed over: the released design, and the design after the key ECO, in which all four banks take the pressure threshold (Interface, section Key with a pressure threshold). The top level and dispatch are the same in both. A third design is the 1.15 GHz speed grade: the same function as the key-change design, outlines and pins, at a clock of 869 ps, which drops into the die's floorplan in place of the 1.05 GHz block. The hand-off is release 1.6 (run ``release-1.6``).

Views
-----

``make`` writes the hand-off views of every level under ``build/handoff/NAME/``, where NAME is ``wgs_top``, ``wgs_bank``, ``wgs_dispatch``, ``wgs_bank_eco``, ``wgs_top_eco``, ``wgs_bank_1150``, ``wgs_dispatch_1150``, ``wgs_top_1150``, ``wgs_bank_1150_meco`` or ``wgs_top_1150_meco``. The ECO folders hold the views of the changed bank, and of the top with the changed bank merged in, and the ``_1150`` folders the speed grade's. Their file names keep the cell names ``wgs_bank`` and ``wgs_top``.

==================== ========================================== ==============================================
view                 file                                       note
==================== ========================================== ==============================================
layout               ``CELL.gds``                               kit cells and partitions merged, SRAMs as the kit's abstracts
abstract             ``CELL.lef``                               pins and obstructions of the routed block
timing               ``CELL_ss.lib``, ``_tt``, ``_ff``          one corner each, written with only that corner loaded
netlist              ``CELL.v``                                 routed netlist with scan inserted
parasitics           ``CELL_ss.spef``, ``_tt``, ``_ff``         extracted from the routed layout
constraints          ``CELL_MODE_ss.sdc``, ``_tt``, ``_ff``     each mode and corner as sign-off reads it (partitions)
constraints          ``CELL_func.sdc``, ``CELL_shift.sdc``      each mode as sign-off reads it (top level)
==================== ========================================== ==============================================

A partition's constraints differ by corner, since its port budgets hold the top's route and clock lateness at that corner. The bank and dispatch are therefore handed off with one file for each mode and corner, for example ``wgs_dispatch_func_ss.sdc``, ``wgs_dispatch_func_tt.sdc``, ``wgs_dispatch_func_ff.sdc`` and the same three for ``shift``, and each is read only at its own corner. At FF in ``func`` the cluster inputs of dispatch carry a hold input delay of -8 ps, and ``scan_out`` a hold output delay of -15 ps. The top's constraints are the same at every corner, so the top keeps one file for each mode. Every figure is a number, and each port budget counts from the clock pin of the register nearest the mean clock arrival at that corner, found on the level's own parasitics (sign-off's extraction can pick a neighbouring register). The hand-off of each partition compares every file with the constraints that sign-off reads for that mode and corner, on the routed layout, and stops on any difference in a port's delays, clock, reference register, load or driver.

The top's netlist and parasitics hold the partitions as instances. The partitions' own netlists and parasitics complete the hierarchy. The kit has one set of extraction rules, so the three parasitics files of a level are equal. The SRAM timing views of the kit are typical only, and every path that touches an SRAM is an estimate.

Clock and reset
---------------

``clk`` is the only clock. It runs at 952 ps in functional operation (869 ps in the 1.15 GHz speed grade) and at 10 ns during scan shift. Every register is on the rising edge. ``rst_n`` is synchronous and active low, and must be held low for at least 16 cycles. After it rises the block clears its SRAMs for 256 cycles before ``command_ready`` rises and the first completion credits are sent.

``scan_en`` must be 0 in functional operation. It is a static mode pin and is not timed as a functional path.

The top's clock tree reaches each partition's clock pin early enough that the partition's port registers meet the top's own registers. The first table gives the clock arrival at each partition's ``clk`` pin, from the top's final stage with the partitions' timing views, and the second the partition's own insertion delay to its port registers, from each partition's whole sign-off run. Both are the mean of early and late arrival, on the layouts of release 1.2.

=========== ================= ================= =================
corner      bank pins         dispatch pin      top registers
=========== ================= ================= =================
SS          203.9 to 208.2 ps 204.3 ps          439.6 ps
FF          110.6 to 121.3 ps 117.6 ps          248.0 ps
=========== ================= ================= =================

=========== ======================== ==========================
corner      bank insertion delay     dispatch insertion delay
=========== ======================== ==========================
SS          241.1 ps                 204.4 ps
TT          174.3 ps                 147.5 ps
FF          136.4 ps                 115.5 ps
=========== ======================== ==========================

Flat timing places the port registers of all levels within 18.1 ps of each other at SS, 15.8 ps at TT and 18.3 ps at FF, against the plan's 30 ps.

The edge at each partition's ``clk`` pin is part of that partition's clock budget. Each partition is closed with ``clk`` driven from a BUFx2, and the top drives each pin from a BUFx12f placed against it, so that at every corner the edge at the pin is no slower than the one that the partition assumes. ``make clock-pin-slews`` times each partition alone and the whole block flat and fails on a slower edge (run ``partition-clock-pins``). The figures below are the slower of the two edges, flat, on the layouts of release 1.2.

=========== ============== ================== ================== ==================
corner      bank assumes   bank pins          dispatch assumes   dispatch pin
=========== ============== ================== ================== ==================
SS          14.17 ps       9.56 to 9.99 ps    18.53 ps           10.30 ps
TT          9.38 ps        6.65 to 6.74 ps    12.12 ps           7.12 ps
FF          6.93 ps        5.09 to 5.32 ps    8.78 ps            5.63 ps
=========== ============== ================== ================== ==================

Port timing
-----------

The top's port budgets below count from the mean clock arrival at the top's registers.

=================== ============= ================================
interface           edge          budget (func)
=================== ============= ================================
command             north         430 ps in and out
launch              south         475 ps in and out
completion          south         520 ps in and out
pressure            west          380 ps in
reset and scan      north         430 ps in, 475 ps out
=================== ============= ================================

In ``shift`` every port is held to 40% of the 10 ns period.

Partition budgets
-----------------

Each partition is closed against the budgets below. Ports registered on both sides of a boundary take half the period on each side. Ports that pass the top without a register take the top's port budget, plus the top's route between the partition's pin and the top's pin, plus a lateness window of the partition's registers against the top's. The measured figures are from flat timing at SS in ``func`` (``make flat-timing``), with the worst slack of any path through the group.

============ ===================== =================================== =============================== ==============
partition    port group            budget at SS                        measured route and lateness     worst slack
============ ===================== =================================== =============================== ==============
bank         links to the top      476 ps in and out                   registered at the top           +443.6 ps
bank         ``scan_in``           430 ps + 170 ps route, -15 to 20 ps up to 148.4 ps, -3.1 to +3.5 ps  +75.3 ps
bank         ``scan_out``          475 ps + 230 ps route, -15 to 20 ps up to 161.4 ps, -2.0 to +3.9 ps  +113.9 ps
dispatch     links to the top      476 ps in and out                   registered at the top           +460.0 ps
dispatch     launch outputs        475 ps + 62 ps route, -20 to 15 ps  up to 50.4 ps, +2.4 to +8.1 ps   +91.9 ps
dispatch     launch credits        475 ps + 62 ps route, -20 to 15 ps  up to 44.5 ps, +1.5 to +8.3 ps   +159.6 ps
dispatch     completion inputs     520 ps + 62 ps route, -20 to 15 ps  up to 44.5 ps, +1.5 to +8.3 ps   +115.4 ps
dispatch     completion credits    520 ps + 62 ps route, -20 to 15 ps  up to 50.4 ps, +2.4 to +8.1 ps   +112.8 ps
dispatch     ``scan_in``           430 ps + 190 ps route, -20 to 15 ps 116.7 ps, +4.3 to +5.3 ps       +117.7 ps
dispatch     ``scan_out``          475 ps + 190 ps route, -20 to 15 ps 153.2 ps, +3.0 to +5.6 ps       +109.8 ps
============ ===================== =================================== =============================== ==============

The route budgets at TT and FF are 125 and 100 ps (bank ``scan_in``), 170 and 135 ps (bank ``scan_out``), 44 and 32 ps (dispatch's cluster links) and 145 and 115 ps (dispatch's scan ports). For hold, the launch credits and completion inputs take the top's shortest route to dispatch as at least 14, 10 and 7 ps at SS, TT and FF, 70% of the shortest in release 1.1, and the top's port buffer on each of those links, and on the launch outputs, is held from the top's hold repair. Flat timing fails where such a route is shorter (24.8 ps at SS and 12.7 ps at FF in release 1.2). The other links take no route for hold. Flat hold is +6.4 ps at FF and +23.8 ps at SS, and setup +27.1 ps at SS, in both modes, in the sign-off timer's delay model, and each partition copy times within 0.05 ps of the partition alone. With the layout flow's joint-input delay, which that timer adds to the bank's gates when four copies are linked, setup is +1.9 ps, in bank 2's winner tree (run ``flat-copies``).

Scan
----

There are 20 chains, each from ``scan_in[n]`` to ``scan_out[n]``. Chains shift on the rising edge of ``clk`` with ``scan_en`` at 1, at the 10 ns shift period, and do not invert.

=============== =================== ==================== ====================
chains          level               length, released     length, after ECO
=============== =================== ==================== ====================
0 to 3          ``u_bank0``         1210, 1210, 1210,    1210, 1210, 1210,
                                    1209                 1226
4 to 7          ``u_bank1``         as bank 0            as bank 0
8 to 11         ``u_bank2``         as bank 0            as bank 0
12 to 15        ``u_bank3``         as bank 0            as bank 0
16 and 17       ``u_dispatch``      2276, 2276           2276, 2276
18 and 19       top logic           2417, 2418           2417, 2418
=============== =================== ==================== ====================

The longest chain takes 2,418 shift cycles. The scan shift simulation (``make scan-shift``, ``make scan-shift-eco``) flushes every chain on the routed netlists.

Floorplan
---------

The block is 449.2 x 348.3 um, with a 40 x 40 um keep-out at its northeast corner that holds no cells and no routing on M1 to M7. The die's thermal monitor sits there. The chip's M8 and M9 straps may cross it. Signal routing inside the block stops at M7.

Command, clock, reset and scan pins are on the north edge above the middle of the block. The launch and completion pins of the four clusters are on the south edge, cluster 0 at the west, on M3 and M5. The pressure pins are on the west edge.

Power
-----

The block's grid rises to an M8 and M9 mesh of 2.0 um straps, every 6.0 um for each rail, with the two rails 3.0 um apart. The chip feeds it from bumps on the M9 straps. The block's sign-off assumes bumps of each rail 43.2 um apart in a checkerboard, 158 in all, each feeding every M9 strap of its rail under a 16 um pad. The abstract gives the supply pins as the grid's shapes on M1, M2, M6, M8 and M9, and the chip connects to the M9 straps.

The static drop is budgeted at 2.0% for the top level and 1.0% within each partition, 3% in all. Total power at TT with the SRAM estimates is about 180 mW. The SRAM power estimates are 3 mW for each ``fakeram_256x128`` and 2 mW for each ``fakeregfile_128x64`` and ``fakeram_256x64``.

Key ECO
-------

The ECO adds the pressure threshold to every bank as register 7 (Interface, section Key with a pressure threshold). It is written with a register write (opcode 3) with target 0 to 4 and address 7, resets to 0, and is 16 bits wide. At reset the key is the released one. The top forwards the write unchanged, and neither the top's RTL nor dispatch changed.

The change was made on the routed bank. Outline, pins and macro placement are as released, and the top's own layout is unchanged. The new cells were placed in the key builder's region.

========================================== ==========================
change in each bank                        count
========================================== ==========================
cells added                                567
cells removed                              102
cells moved or resized                     0
nets rerouted                              878
registers added (threshold and regime)     17, on scan chain 3
========================================== ==========================

The ECO netlist is proved equal to the changed RTL (``make equivalence-wgs_bank_eco``), and flat timing with the ECO bank in all four copies gives setup +6.7 ps at SS (+6.4 ps with the joint-input delay) and hold +6.4 ps at FF (release 1.2).

Spares and later changes
------------------------

Every level of the 1.15 GHz grade carries spare cells: 17 groups in each bank, 14 in dispatch and 13 at the top, each group 28 gates (``INVx1``, ``AND2x2``, ``OR2x2``, ``NAND2x1``, ``NOR2x1``, ``AO21x1``, ``AO22x1``, ``AO32x1``, ``OA21x2``, ``OA22x2``, ``AOI21x1``, ``FAx1``) and one scan flop, named ``spare_GROUP_TYPE_N`` and ``spare_GROUP_flop``. Their inputs are tied low by ``spare_GROUP_tie_N`` cells and their outputs are open. The spare flops are clocked, lie in the scan chains and capture 0. The rows' gaps hold the kit's decaps, and plain filler where no decap fits.

A later change of gates is made on a routed base without placing a cell, as the producer-limit change was (Interface, section Producer limit of 0). The changed RTL is kept as a patch in ``eco/`` on top of the earlier ones, and ``make meco`` synthesizes it, carries the changed cones onto free spares near the logic that they join, and routes only the touched nets again. It stops where a patched path misses timing, since such a miss is a finding about the spares and not a reason to place cells. The sign-off configuration of the changed level keeps ports, pins, pin order, outline, placement and base layers against its base, so only the metal and via masks change.

========================================== ==========================
producer-limit change in each bank         count
========================================== ==========================
spares used                                38 (11 AND2x2, 9 AO32x1, 8 AO21x1, 7 INVx1, 3 NOR2x1)
cells added, removed, moved or resized     0
nets rerouted                              87
worst patched path                         setup +113.7 ps, hold +59.7 ps
========================================== ==========================

The change's hand-off views are under ``build/handoff/wgs_bank_1150_meco/`` and ``build/handoff/wgs_top_1150_meco/``.
