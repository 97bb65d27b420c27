Integration notes
=================

Madikeri-WGS is delivered as one hardened top level, ``wgs_top``, that contains four copies of the node bank ``wgs_bank`` and one dispatch partition ``wgs_dispatch``. The die holds two copies of the block, one for each graphics engine. This note lists what chip integration needs beyond the interface specification.

Views
-----

``make`` writes the views of every level under ``build/LEVEL/``.

==================== ========================================== ==============================================
view                 file                                       note
==================== ========================================== ==============================================
layout               ``final.gds``                              kit cells and partitions merged, SRAMs as the kit's abstracts
abstract             ``views/LEVEL.lef``                        pins and obstructions of the routed block
timing               ``views/LEVEL_ss.lib``, ``_tt``, ``_ff``   one corner each, written with only that corner loaded
netlist              ``final.v``                                routed netlist with scan inserted
parasitics           ``final_ss.spef``, ``_tt``, ``_ff``         extracted from the routed layout
constraints          ``constraints/LEVEL*.sdc``                 by mode, ``func`` and ``shift``
==================== ========================================== ==============================================

The kit has one set of extraction rules, so the three parasitics files are equal. The SRAM timing views of the kit are typical only, and every path that touches an SRAM is an estimate.

Clock and reset
---------------

``clk`` is the only clock. It runs at 952 ps in functional operation and at 10 ns during scan shift. Every register is on the rising edge. ``rst_n`` is synchronous and active low, and must be held low for at least 16 cycles. After it rises the block clears its SRAMs for 256 cycles before ``command_ready`` rises and the first completion credits are sent.

``scan_en`` must be 0 in functional operation. It is a static mode pin and is not timed as a functional path.

Port timing
-----------

The port budgets below count from the mean clock arrival at the block's registers.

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

Floorplan
---------

The block is a rectangle with a 40 x 40 um keep-out at its northeast corner, which holds no cells and no routing on M1 to M7. The die's thermal monitor sits there. The chip's M8 and M9 straps may cross it. Signal routing inside the block stops at M7.

Command, clock, reset and scan pins are on the north edge above the middle of the block. The launch and completion pins of the four clusters are on the south edge, cluster 0 at the west, on M3 and M5. The pressure pins are on the west edge.

Power
-----

The block's grid rises to an M8 and M9 mesh. The chip feeds it from bumps on the M9 straps. The static drop is budgeted at 2.0% for the top level and 1.0% within each partition, 3% in all. The SRAM power estimates are 3 mW for each ``fakeram_256x128`` and 2 mW for each ``fakeregfile_128x64`` and ``fakeram_256x64``.
