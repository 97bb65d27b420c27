Madikeri-WGS design plan
========================

Madikeri-WGS is the work-graph launch scheduler of one graphics engine. It tracks 8,192 graph nodes in four identical node banks, keeps a 16-bit priority key for each node, and launches the node with the highest key. A launch packet built from the node's record goes to one of four shader-engine clusters. Completions from the clusters add records to successor nodes and end launches, and every update rebuilds the key of the node that it touches, so that leaves drain before producers add more work.

The block is implemented on ASAP7 at 1.05 GHz (952 ps) in one clock domain, with a functional mode and a 100 MHz scan-shift mode. Ports, formats, registers and the behaviour at the ports are specified in the interface document (Interface). This document gives the structure, the update loop, the floorplan, the clocking and the sizes derived from them.

Levels
------

=========== ================ ================ ============== ============== ===========================================
level       module           instances        estimate       synthesized    macros
=========== ================ ================ ============== ============== ===========================================
top         ``wgs_top``      1                25,000         15,407         none of its own
node bank   ``wgs_bank``     ``u_bank0`` to   55,000 each    21,026 each    8 ``fakeram_256x128``, 4 ``fakeregfile_128x64``
                             ``u_bank3``
dispatch    ``wgs_dispatch`` ``u_dispatch``   35,000         16,096         2 ``fakeram_256x64``
=========== ================ ================ ============== ============== ===========================================

The banks and dispatch are hardened partitions. The top holds the command port, the pressure port, the event router, the final compare, the descriptor path and the reset distribution. The estimates came with the requirements. The synthesized counts are those of the first synthesis at full size (run ``trial-netlist``), and the die holds about 100,000 cells in all.

``NODES_PER_BANK`` sets the number of key groups (``NODES_PER_BANK / 16``) and the depth of the winner tree. It is 2,048, the full size. Its accepted range is 512 to 2,048, and the macros keep their count and size at every setting. At 2,048 a bank synthesizes to 21,026 cells, well below the estimate of 55,000, so the setting stays at the top of its range and the planned size is corrected here. The design is neither padded nor cut to reach the estimate.

Node bank
---------

A bank holds 2,048 node records of 128 bits in eight 256 x 128 single-port SRAMs and 2,048 keys in four masked 128 x 64 register files, sixteen keys to a row. It takes one event at most every second cycle and never stalls.

=================== ======================== ===========================================================
unit                module                   function
=================== ======================== ===========================================================
event input         ``wgs_bank_event``       port registers and event decode
record store        ``wgs_record_store``     8 SRAMs, one-entry write buffer, forwarding
node update         ``wgs_node_update``      count, fill, pointers and producer count
key builder         ``wgs_key_builder``      key function, one stage between registers
key store           ``wgs_key_store``        4 register files, row read merged with keys in flight
group compare       ``wgs_group_compare``    16-way compare of the merged row, two stages
group winners       ``wgs_group_winners``    128 winners of 20 bits (key and lane) in flip-flops, one clock gate per group
winner tree         ``wgs_winner_tree``      128-way tournament tree, three stages
bank registers      ``wgs_bank_registers``   batch limit, depth shift, fill cap, producer limit, pressure levels
=================== ======================== ===========================================================

Reads of the record store never wait. A write-back that meets a read in the same SRAM waits one cycle in the write buffer, and reads take their data from the buffer and from the pipeline where it is newer than the SRAM. The key row that the group compare reads is the SRAM row merged with the keys of events still in flight to that row.

Dispatch
--------

=================== ============================ ===========================================================
unit                module                       function
=================== ============================ ===========================================================
descriptor queue    ``wgs_descriptor_queue``     16 entries, one pick credit returned for each entry freed
packet builder      ``wgs_packet_builder``       record address (pipelined multiply), tag from a 256-entry free list, 128-bit packet
in-flight table     ``wgs_inflight_table``       256 entries of 128 bits in two 256 x 64 SRAMs
launch ports        ``wgs_launch_port`` x4       credit counter, output register, round-robin choice of a cluster
completion ports    ``wgs_completion_port`` x4   input register, 8-entry queue, credit return
completion engine   ``wgs_completion_engine``    up to one completion a cycle, fill and done updates, tags in flight, search for parked launches
dispatch registers  ``wgs_dispatch_registers``   cluster enables and limits
=================== ============================ ===========================================================

Returned launches
~~~~~~~~~~~~~~~~~

The packet builder holds one returned launch, read from the in-flight table by its return, until a cluster qualifies for it. A return that the completion engine takes while that launch waits, other than in the cycle in which it is sent, is parked instead. Its table read frees the returning cluster's count as any return does, and in the next cycle the engine writes the entry back with bit 127 set. Launches and re-sends write that bit as 0, and it is not part of the packet. A return whose entry already has the bit set, whose tag is not in flight, or whose tag a done ahead of it frees, changes nothing and writes no mark. A tag is in flight from the launch that writes its entry until its done, so a mark left in the SRAM from before a reset is never read as a parked launch.

A count of parked launches, with the table accesses of the parking return before it, keeps new launches back. While no returned launch waits and the count is not zero, the engine reads the table itself, one tag every second cycle, or every third after a tag in flight, from a pointer that is loaded with each parked tag and then counts up, and the first entry that is in flight with bit 127 set loads the packet builder as a return's table data does. No return is taken while it searches. Since a done's tag may be parked, a done frees its tag in the check stage, once the table data shows bit 127 clear, and a second completion of that tag in the read stage behind it is dropped.

Top
---

=================== ============================ ===========================================================
unit                module                       function
=================== ============================ ===========================================================
command input       ``wgs_command``              input register, 8-entry queue, decode
pressure input      ``wgs_pressure``             west port register, broadcast to the banks
event router        ``wgs_event_router``         one arbiter a bank, update queues, event spacing, refresh sweep
final compare       ``wgs_final_compare``        4-way compare of the bank winners, hold table of 16 nodes, pick credits
descriptor path     ``wgs_descriptor_path``      four-entry buffer a bank, one descriptor a cycle into dispatch
reset               ``wgs_reset``                registered reset to each partition, block ready
=================== ============================ ===========================================================

Every interface between partitions is registered on both sides, and no ready signal crosses a partition boundary. The top sends a bank at most one event every second cycle and always takes its descriptors and winners. At most one pick is made a cycle, so a descriptor buffer never holds more than two entries. Interfaces to and from dispatch use valid with credits.

SRAMs and clock gates are reached only through wrappers (``wgs_sram_256x128``, ``wgs_sram_128x64``, ``wgs_sram_256x64`` and ``wgs_clock_gate``, which holds ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``). The kit's simulation model of ``fakeregfile_128x64`` does not have the pins of its LEF and Liberty, and the ``fakeram`` models OR a write into the old word, so the project has its own macro models for simulation (in ``sim/``).

Update loop
-----------

The update loop runs from the pick register at the top through the bank and back to the final compare. It is 12 cycles without contention.

====== ======= ==============================================
cycle  level   stage
====== ======= ==============================================
0      top     pick register, node held
1      bank    event input register
2      bank    record SRAM read
3      bank    record register
4      bank    node update, key builder input register
5      bank    key register, record write-back, key row read
6      bank    merged key row register, key SRAM write
7      bank    group compare stage 1
8      bank    group winner register
9      bank    tree levels 1 and 2
10     bank    tree levels 3 to 5
11     bank    tree levels 6 and 7, bank winner and release output registers
12     top     bank winner input register, final compare sees the new key
====== ======= ==============================================

The key row is read in the cycle in which the new key is registered, so the only key in flight to that row that the merge must add is the event's own key and the key of an event two cycles ahead. The requirement allows 15 cycles. The design budget is 12, with one more cycle allowed for a single wire stage that placement may show to be needed. A second wire stage must be paid for by merging tree or compare levels.

While a picked node is held, its stale key remains the bank winner, so a bank gives one pick every loop plus one cycles. With the 12-cycle loop a node relaunches every 13 cycles, and four banks give 4 / 13 = 0.308 picks a cycle, or 308 launches per 1,000 cycles, against the target of 250. The margin of 58 launches per 1,000 cycles leaves room for event slots held by updates. At 15 cycles the four banks would give exactly 250 with no contention allowed.

The router keeps a bank's event slot free in the cycle before that bank's next pick can be due, so the two-cycle event spacing never delays a relaunch.

Floorplan
---------

The macro areas come from their LEF views.

====================== ================= ===== ==============
macro                  size (um)         count area (um2)
====================== ================= ===== ==============
``fakeram_256x128``    16.72 x 84.00     8     11,236
``fakeregfile_128x64`` 8.36 x 33.60      4     1,124
``fakeram_256x64``     16.72 x 42.00     2     1,404
====================== ================= ===== ==============

With the estimated cell counts a bank would be 176 um square (30,976 um2 at 60% leaves 18,586 um2, of which 12,360 um2 are macros and 6,227 um2 cells) and dispatch 90 um square. The outlines are fixed from the cell area of the first routed layout of each partition (taps, clock tree, hold and repair buffers included, and at least 1.15 times the synthesized area) plus its macros, so that the final layout reaches the stated utilization. Utilization counts cells, taps and macros over the core, and the core lies 2.16 um inside the die on every side.

========= ================ ================== ============ ============ ============ ================================
level     outline (um)     die area (um2)     routed cells utilization  top layer    supply pins
========= ================ ================== ============ ============ ============ ================================
bank      168.21 x 168.21  28,294.6           3,718 um2    60%          M6           M6
dispatch  88.83 x 88.83    7,890.8            3,159 um2    64%          M5           M5
top       449.2 x 348.3    156,465.4                       not a target M7           grid up to M9
========= ================ ================== ============ ============ ============ ================================

A bank's core at 60% is (3,718 + 12,359) / 0.60 = 26,795 um2, 163.69 um a side and 168.01 um with its margins, which the placement grid rounds to 168.21 um. Dispatch's is (3,159 + 1,404) / 0.64 = 7,130 um2, 84.44 um a side and 88.76 um with its margins, rounded to 88.83 um.

The top is three columns: a bank, a 12 um channel, the middle column as wide as dispatch, a 12 um channel and a bank, and two banks with a 12 um channel between them in height. With the frozen partitions that is 168.21 + 12 + 88.83 + 12 + 168.21 = 449.25 um by 168.21 + 12 + 168.21 = 348.42 um, which the placement grid rounds down to 449.2 x 348.3 um so that no channel exceeds 12 um. With the estimated sizes it would have been 466 x 364 um. The banks form the outer columns, two to a column with a 12 um channel between them. The middle column holds dispatch at the south edge and the top logic above it. Every channel between partitions is 12 um.

Banks are mirrored and never rotated, because every routing layer has a fixed direction.

========== ========= ============
instance   corner    orientation
========== ========= ============
u_bank0    NW        R0
u_bank1    NE        MY
u_bank2    SW        MX
u_bank3    SE        R180
========== ========= ============

Each bank has its ports on its inner edge at the corner that faces the die centre (the east edge, south end, in the R0 view), so all four port groups lie within about 60 um of the final compare. The 40 x 40 um thermal keep-out at the northeast corner holds a placement blockage and routing blockages on M1 to M7. It moves ``u_bank1`` west by 42 um, so the top logic between the two north banks narrows to about 47 um and the loop wire to ``u_bank1`` is asymmetric. Power straps on M8 and M9 may cross the keep-out.

Command, clock, reset and scan pins are on the north edge above the middle column. The 784 launch and completion pins (4 x 130 launch and 4 x 66 completion) are on the south edge below dispatch, on M3 and M5, grouped by cluster with cluster 0 at the west. The pressure pins are on the west edge at the channel between ``u_bank0`` and ``u_bank2``.

Inside a bank (R0 view) the eight record SRAMs stand along the outer north edge in four facing pairs (MY and R0) that share a pin channel. The key register files sit in the middle of the bank. The group winners and the tree fill the half toward the port corner at a lower placement density, because 2,560 flip-flop bits feed the tree in every cycle. The key builder keeps a region of lower density for the later change of the key function. Dispatch places its two SRAMs as a facing pair at its north edge, with the completion and launch registers along its south edge.

Clocking
--------

``clk`` is the only clock, 952 ps in ``func`` and 10 ns in ``shift``. The top's tree runs from the north ``clk`` pin down the middle column to the partitions' clock pins and the top's own registers, with its buffers up to 150 um apart. Each partition builds its own tree, and the top balances each partition's clock pin by the latency of that partition's port registers behind the pin, which the partition's own timing report gives. The port registers then meet the top's registers, while the rest of a partition's registers may come earlier or later. Skew at port registers must stay within 30 ps at each level and across levels.

Inside a partition every SRAM clock pin is driven by a buffer of its own beside the pins. Where that buffer stands far from the registers, its long input wire has a driver of its own at the same depth of the tree, so that no branch of registers carries the SRAM's wire. Every port buffer stands at its pin and is fixed there once the tree is built, so that a pin is never driven over a long wire.

The top's clock latency adds on-chip variation to every path between levels. With the partitions balanced by their port registers it is about 410 ps at SS (the mean arrival at the top's registers), against 392 ps when the partitions were balanced by their earliest register.

Every register is on the rising edge. The group winners have one clock gate for each group, enabled only in the cycle in which the group's winner is written and in every cycle of reset.

Budgets between levels
----------------------

Every partition port is registered next to its pin. A port between the top and a partition that is registered on both sides gets half the period on each side (476 ps). A port that the top passes through without a register (the launch and completion links into dispatch, ``scan_en``, ``scan_in`` and ``scan_out``) gets the top-level budget plus the top's wire and buffer delay and the top's clock latency to the partition's clock pin, at each corner. In ``func`` ``scan_en`` is held at 0 by case analysis, and in ``shift`` at 1.

=================== ============= ========================
interface           edge          budget at the top (func)
=================== ============= ========================
command             north         430 ps in and out
launch              south         475 ps in and out
completion          south         520 ps in and out
pressure            west          380 ps in
reset and scan      north         430 ps in, 475 ps out
=================== ============= ========================

The credit return of a link takes that link's budget. In ``shift`` every port is held to 40% of the 10 ns period.

Scan
----

Full scan uses ``SDFHx1`` and its larger sizes. These flip-flops have QN only, so the chains invert. There are four chains in each bank, two in dispatch and two in the top logic, 20 in all, each inside one level and balanced within it. Chains are stitched by location after the first global placement. There is no lockup latch, because every flip-flop is on the rising edge of the one clock.

Power
-----

A bank's grid has M1 and M2 rails with M5 and M6 straps, and dispatch's stops at M5. The top adds M7 straps over the partitions and an M8 and M9 mesh over the die. M5 and M7 both run vertically, so over dispatch the top adds horizontal M6 straps that join dispatch's M5 supply pins to the M7 straps. The top's M6 is free there because dispatch routes only up to M5.

The static IR-drop limit of 3% per rail is shared between the levels, whose drops add: 1.0% within each partition and 2.0% at the top. The SRAM power estimates are 3 mW for each ``fakeram_256x128`` and 2 mW for each ``fakeregfile_128x64`` and ``fakeram_256x64``. Their Liberty views carry internal power of their own, so power analysis is given run-time copies of those views without internal power, and each estimate is counted once. Figures that rest on the typical-only SRAM views are estimates.

The top's grid is fed at bumps on a 43.2 um pitch for each rail, with VDD and VSS in a checkerboard. Each bump has a 16 um pad that joins every M9 strap of its rail under it. A bank draws 38.9 mW in its own sign-off run, which is 55.6 mA from each rail at 0.7 V. Sign-off's IR analysis takes a hardened block's current in at one node of each supply pin, at the block's centre. A bank's current therefore enters each of its 31 M6 pin straps of a rail in the bank's middle column (1.8 mA a strap), runs along the strap to the via arrays of the M7 straps on either side, and rises to M8. M8 carries it sideways to the M9 straps, and M9 carries it to the bumps.

Sign-off counts M7, M8 and M9 at 0.401 ohm a square, and a cut of V6, V7 or V8 at 8.2, 8.2 and 6.3 ohm. Every crossing has a via array of 28 cuts or more, so the vias add well under 1 mV. The M6 pins from the middle column to the nearest M7 straps (4.32 and 6.48 um away at the 10.8 um pitch) take 5 to 7 mV of the top's 14 mV share. M8 and M9 are sized to leave that path most of the share. One M8 strap of a rail over a bank carries the bank's current times its pitch over the bank's height of 168.2 um. Half of it flows each way over half a pitch to the next M9 strap of the rail, so the drop along M8 is the bank's current times the square of the pitch and the sheet resistance, over four times the height and the strap's width.

================================ ============= =============
M8 and M9 straps                 first grid    present grid
================================ ============= =============
width                            1.6 um        2.0 um
pitch of one rail's straps       21.6 um       6.0 um
resistance of one strap          0.251 ohm/um  0.200 ohm/um
M8 straps of a rail over a bank  7.8           28
current in one M8 strap          7.1 mA        2.0 mA
half pitch to the next M9 strap  10.8 um       3.0 um
drop along M8                    9.7 mV        0.6 mV
================================ ============= =============

The straps are 2.0 um wide, the widest that the deck allows on M8 and M9, and the two rails alternate 3.0 um apart with 1.0 um between them. Their vias are cut at a pitch of 0.114 um between M8 and M9 and 0.078 um between M6 and M7, to keep the cut spacing rules.

With this grid sign-off's analysis gives the top 1.14% on VDD and 1.10% on VSS, both at a bank's entry, of which the M6 pins take 5.6 and 5.2 mV (run closure-ir). With the bank's own 0.43% that is 1.57% of the 3% per rail.

Threshold voltage
-----------------

SLVT cells are at most 28% of the cells of each level and of the die. LVT is unrestricted.

Late change of the key
----------------------

After sign-off the bank's key function changes: below a configured pressure threshold fill dominates, and above it depth does. The threshold is a new bank register written through the existing register-write event, which the top forwards by address without decoding it, so the top's RTL does not change. The key builder is its own module with registered inputs and outputs, and all 16 pressure bits already reach it. A threshold crossing raises the existing ``refresh_request``. The key builder's placement region is kept at a lower density so that the change can be placed without moving macros or pins.

RTL freeze
----------

The RTL was frozen as of commit 76ccc93, together with the outlines above, which stay frozen. A change of the bank's function asked for after sign-off is an ECO, made as a patch on a copy, with its own sign-off configuration. The RTL of dispatch and of the top was changed in place after the freeze, each time to mend a fault of the function that every configuration shares, and each change was followed by new layouts and sign-off of every configuration that holds the changed level.

Dispatch's RTL was changed after the freeze, in the RTL itself rather than as an ECO patch. Sign-off's rtl report showed that no output depended on the in-flight table's low SRAM, because only the node and cluster of a stored launch were ever read, by a done completion, so the check's synthesis dropped that macro. The change gives the stored launch a function: a returned launch is read back from the table and sent again unchanged (Interface, section Launches), so both SRAMs' read data now reach the launch ports.

The completion engine was changed after the freeze as well, so that returns are taken from every completion queue while a returned launch waits (section Dispatch, Returned launches), and the layouts of every configuration were made again with it.

The top's RTL was changed after the freeze too, in the event router's refresh sweep. A request during a sweep restarted it at node 0, so a pressure that crossed a level more often than a sweep lasts (2,048 refresh events, at least 4,096 cycles) restarted it for ever, and an idle node with a high id kept a key built under the old level. The sweep now goes on from where it is and ends 2,048 refresh events after the latest request (Interface, section Where requests meet). The bench's sweep run, with the pressure crossing level 1 every 1,000 cycles, covers it.

The 1.15 GHz speed grade
------------------------

A faster bin of the block has the same function, outlines, pins, partition placement and channels at 1.15 GHz: a functional clock of 869 ps, scan shift at 10 ns, 30 ps of setup and 8 ps of hold uncertainty, setup at SS 0.63 V 100 C with 5% OCV and hold at SS and FF. Its function is that of the key change (section Late change of the key): the bank is the released RTL with the key patch. The speed grade builds beside them (``make GRADE=1150``, under ``build/1150``), with its constraints in ``constraints/1150``, which set the figures that differ and read the released constraints, and its layout settings in ``flow/levels/1150``, read after each partition's own. Inside each partition the macro placement, grid, clock tree and placement and repair settings may change, each for a reason that a report of the speed grade gives.

The released layouts timed at 869 ps (``make baseline-1150``, setup at SS, with extracted wires: the key-change bank, dispatch, the top with the key-change bank's views, and the flat design) show where the 1.05 GHz layout misses. The key-change bank's key update misses most because its new cones were placed into the released bank's frozen placement and synthesized for 952 ps.

============ ========= =========== ========== ==================================================================
level        WNS (ps)  TNS (ps)    endpoints  failing endpoints by class (count, worst ps)
============ ========= =========== ========== ==================================================================
ECO bank     -76.6     -9,412      530        winner tree 498 (-40.7), key update 23 (-76.6), scan ports 8
                                              (-26.8), bank registers 1 (-31.0)
dispatch     -56.1     -2,909      165        completion ports and engine 53 (-53.6), in-flight table SRAM
                                              writes 26 (-56.1), launch ports 59 (-27.7), packet builder 21
                                              (-30.2), scan inputs 6 (-26.0)
top          -39.0     -519        34         top wire 32 (-39.0, final compare to the event router's
                                              credits), scan ports 2 (-12.6)
flat         -76.3     -31,920     2,002      winner tree 1,724 (-40.4), key update 92 (-76.3), dispatch 150,
                                              top wire 30 (-32.0), bank registers 4 (-30.8), scan ports 2
                                              (-9.8); no SRAM read and no clock gate enable fails
============ ========= =========== ========== ==================================================================

Budgets at 869 ps
~~~~~~~~~~~~~~~~~

The external delays at the top stay those of 1.05 GHz, because the links' wires and the neighbours' registers do not get faster with this block's clock: 430 ps on command, 475 ps on launch, 520 ps on completions, 380 ps on pressure, 430 ps in and 475 ps out on reset and scan. What the block keeps of a period for its own logic therefore shrinks by the whole 83 ps. Both tables below give what is left after the 30 ps of setup uncertainty:

=================== ======================== ============================================================
interface           budget at the top (func) left inside the block at 869 ps
=================== ======================== ============================================================
command             430 ps in and out        409 ps
launch              475 ps in and out        364 ps, of which dispatch's launch registers take their
                                             clock-to-output and the top its one port buffer
completion          520 ps in and out        319 ps
pressure            380 ps in                459 ps
reset and scan      430 ps in, 475 ps out    409 ps in, 364 ps out
=================== ======================== ============================================================

A port between the top and a partition that is registered on both sides keeps half the period on each side, 434.5 ps: every such port is registered next to its pin, and none of the baseline's misses ends on one.

A port that the top passes through without a register keeps the released partition budget: the top's budget, plus the top's wire and buffers between the partition pin and the top's pin, plus the lateness of the partition's registers against the top's. The wire figures are the released top's routes with their margins, since the speed grade keeps its pins, placement and channels. What that leaves inside a partition at 869 ps:

========================= ============================ ============================ ==========================
partition ports           setup budget (SS)            left inside at 869 ps        hold: top route counted
========================= ============================ ============================ ==========================
dispatch launch out       475 + 62 + 15 ps             287 ps                       none
dispatch launch credit in 475 + 62 + 20 ps             282 ps                       14, 10, 7 ps (SS, TT, FF)
dispatch completion in    520 + 62 + 20 ps             237 ps                       14, 10, 7 ps
dispatch completion       520 + 62 + 15 ps             242 ps                       none
credit out
dispatch scan in, out     430 + 190 + 20, 475 + 190 +  199, 159 ps                  in 31 ps, out 35 ps
                          15 ps
bank scan in, out         430 + 170 + 15, 475 + 230 +  224, 114 ps                  in 20 ps, out 23 ps
                          20 ps
========================= ============================ ============================ ==========================

Every one of these ports is registered next to its pin inside the partition. The hold credit is the route less the lateness of the partition's registers against the top's (20 ps at SS, 15 ps at FF), as the setup budget adds it. The hold budgets of the scan ports are new in the speed grade. At 1.05 GHz they counted no route of the top for hold, since the top may add its route later than its clock. At 869 ps that left a window of 14 ps between setup and hold on the bank's scan_out ports once each chain ended next to its pin, and the hold buffers that it called for behind scan_in took scan_in paths past setup in both partitions. The scan ports now count half of the released top's shortest route at FF to or from their pins, rounded down: 41.8 ps in and 47.0 ps out at a bank, 62.8 and 70.8 ps at dispatch. Half, not the 70% of dispatch's cluster inputs, because these routes run 150 to 360 um across the top and moved by 40 ps from one build of the top to the next. A first choice of 70% at the banks failed the flat timing's check below: the speed grade's top gave bank 0 a scan_in route of 26.2 ps at FF, against a credit of 29 ps. The FF figure serves every corner, because the layout flow times hold at FF in a session whose constraints carry the slow corner's figures: with the slow corner's larger credit the bank's layout read 8.6 ps of hold on a scan_in path that the sign-off timed at -1.0 ps. The speed grade rebuilds the top, and its routes can come out shorter than the released top's. The flat timing therefore measures the shortest route of every credited link at SS and FF and fails where one is shorter than its credit. In the speed grade's top the shortest bank scan_in route at FF is 26.4 ps against a credit of 20 ps, the closest of all (run ``speed-1150``).

Clock pin edges
~~~~~~~~~~~~~~~

Each partition's constraints assume the edge that a ``BUFx2_ASAP7_75t_R`` gives at its ``clk`` port. The top's tree must deliver an edge no slower than that at every partition clock pin, at every corner; ``make GRADE=1150 clock-pin-slews`` checks it, as for the released levels. The top balances each partition's clock pin by the latency of that partition's port registers, which the speed grade's own partition reports give.

Threshold voltage plan
~~~~~~~~~~~~~~~~~~~~~~

SLVT stays at most 28% of the cells of each level and of the die. Repair chooses the threshold voltage of each cell by slack, so SLVT goes to the classes that miss: the winner tree and the key builder, a quarter of whose cells are SLVT, and the repair buffers on their paths. The top keeps none, so the die's share is the partitions' share diluted by the top. The speed grade's signed-off layouts (run ``speed-1150``) use:

=============== ========================= =======================================================
level           SLVT                      by unit (SLVT of cells)
=============== ========================= =======================================================
bank            4,223 of 22,999 (18.4%)   winner tree 2,120 of 8,377, key builder 124 of 490,
                                          group winners 183 of 4,683, record store 26 of 271,
                                          node update 12 of 259, repair and tree cells 1,706 of
                                          8,224
dispatch        586 of 19,479 (3.0%)      no unit over 3.6%
top             0 of 21,837               the top uses no SLVT
die             17,478 of 133,312 (13.1%) four banks, dispatch and the top together
=============== ========================= =======================================================

SLVT leaks more than LVT. In the sign-off's power at TT on the bench's workload, a bank's leakage goes from 0.028 mW in the released key-change bank to 0.068 mW, and dispatch's from 0.007 to 0.011 mW, under 0.2% of their power either way (runs ``speed-1150`` and ``release-1.4``). The layout flow's own power report counts the SRAMs' internal power and leakage, which sign-off replaces by the estimates below. Power, and with it the IR drop, grows with the clock: the SRAM estimates rise by 10% (3.3 mW for each ``fakeram_256x128``, 2.2 mW for each ``fakeregfile_128x64`` and ``fakeram_256x64``), and the logic's switching by about as much. Scaled from the released sign-off (a bank at 38.9 mW with 0.43% of drop, the top at 1.14%), the bank comes to about 0.5%, within its 1.0% share, and the top to about 1.25%, within its 2.0%. No partition changes its grid or its supply pins. The sign-off measured 43.0 mW and 0.59% in a bank, 14.1 mW and 0.38% in dispatch, and 197.6 mW and 1.26% at the top, so the drop at a bank's entry is 1.85% of the 3% per rail (run ``speed-1150``).

RTL
~~~

The speed grade changes no RTL. Its first bank layout missed by 104.7 ps in the node update and key builder, a ripple structure that synthesis built without a clock because it could not read the speed grade's constraints. Synthesized against 869 ps, with the scan chains ending next to their pins, the hold credits above and the timing ECO on the routed database, both partitions met 869 ps, and so did the rebuilt top and the flat design (run ``speed-1150``). A change of the RTL would need a timing report of the speed grade that no placement, cell choice or clock tree change closes, and would be planned here and reviewed before it was written.

Spare cells and decap fill
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every level of the speed grade, the top included, carries spare cells, so that a late change of a dozen or a few hundred gates can be made in the metal layers alone. The key change's patch (run ``eco``) is the size of change that this block has needed: 434 gates and 17 registers in one bank, mostly AND-OR and OR-AND gates and inverters. Its gates are folded by family into one spare group of 28 gates and a scan flop. The bank gets a group for each of the patch's registers, and dispatch and the top get as many groups as the patch's share of the bank's logic cells (434 of 13,559, 3.2%) asks of their own logic cells, rounded up. Logic cells are the area report's class of that name at release 1.4 (11,435 in dispatch), and at the top the cells that are neither registers, buffers nor fill (11,128).

========================= ===== ================================================ ======================
family of the patch       gates spares in a group (RVT)                          in the bank's 17 groups
========================= ===== ================================================ ======================
inverters                 122   7 ``INVx1``                                      119
AND, OR                   43    2 ``AND2x2``, 1 ``OR2x2``                        51
NAND, NOR                 9     1 ``NAND2x1``, 1 ``NOR2x1``                      34
AND-OR                    157   2 ``AO21x1``, 2 ``AO22x1``, 6 ``AO32x1``         170
OR-AND                    64    2 ``OA21x2``, 2 ``OA22x2``                       68
AND-OR-invert, OR-AND-inv 15    1 ``AOI21x1``                                    17
adder, majority, XOR      24    1 ``FAx1`` (with its carry input tied, an XOR)   17
registers                 17    1 ``SDFHx1``                                     17
========================= ===== ================================================ ======================

The bank's spares hold 476 gates for the patch's 434. Three families fall short of the patch's own cells (inverters by 3, the adder family by 7), and a mapping onto the spare types covers them from the families with room (a NAND2 or NOR2 with joined inputs is an inverter). A change is carried over by that mapping, never by the patch's own cells, and the mapping of the producer-limit change used 35 spares for 28 gates of synthesis (run ``spares-1150``).

============ ====== ============ =========== ===========================================
level        groups spare gates  spare flops spare cells and area, share of cell area
============ ====== ============ =========== ===========================================
bank         17     476          17          595 cells, 56.5 um2 (1.5%)
dispatch     14     392          14          see run ``spares-1150``
top          13     364          13          see run ``spares-1150``
============ ====== ============ =========== ===========================================

The spares are placed after global placement (``flow/spares.tcl``). One group stands at the centroid of each unit's registers, largest units first, because a change lands in a unit's logic near its registers, and the groups beyond the units go on a grid over the core, off the macros' halos. Detailed placement legalizes them with every other cell. Their inputs are tied low, by one ``TIELOx1`` for every 16 inputs of a group, and their outputs are open. The gates and ties are dont_touch, so that no repair sizes, buffers or removes them.

The spare flop of each group takes the clock of the ungated flops and the scan enable, and its D input is tied low. The tree builder takes it as a sink like any flop, and the chains are stitched after it is placed, so it lies in a scan chain and is shifted like any flop.

The spares hold to the project's rules as follows, each through a check that runs on every layout:

* Utilization counts the spares as cells (floorplan check at route). Decaps and plain fill are not counted. With spares the bank routes at 59.7% and dispatch at 63.4% (run ``release-1.6``), because both partitions of the speed grade are synthesized with the longer search, which took 60 um2 off the bank's logic, and because a park writes only the in-flight table's high SRAM, so that the table's read data reaches one SRAM's write data and not both.
* A spare drives nothing in the functional mode, since its output is open and the spare flop's output reaches only the next flop's scan input. Equivalence therefore needs no entry for them, in sign-off or in the project's own check. A later change that uses a spare flop keeps the spare's instance name, and the equivalence checks pair registers by function as well as by name.
* The scan targets count the spare flops: every scan flop must lie in a chain, and the chains stay balanced (floorplan check, scan shift).
* The area report gives the spares as a class of their own, so that the routed cell area and count can be read with and without them.

After the routed timing ECO, decaps fill the gaps of the rows, from ``DECAPx10`` down to ``DECAPx1``, each in the implant of the cells beside it, and the plain filler takes what no decap fits (a gap of fewer than four sites). Decaps carry M1 shapes beside their rails, so the router then checks and mends the wires around them (``flow/decap.tcl``). At the top they go in before detailed routing. Signal wires start on M2 at every level, so a decap meets only the vias to cell pins. The kit has no timing or power view of the decaps, so their count, capacitance and leakage are taken from the layout and the kit's cell netlists (``make decap-figures``), and the sign-off's power figure holds none of them.

Metal-only ECO on the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A late change to the speed grade's bank is made on its routed base without placing a cell (``make meco``):

1. The changed RTL is synthesized as the base was.
2. The registers, macro inputs, clock-gate enables and outputs whose fan-in differs from the base's synthesis are found by random simulation of both netlists, with 2^20 patterns, because a change that shows only under one register write (17 bits at fixed values for the producer limit) would pass unseen under a few hundred. Their new cones are carried over, and each net of the cone that the routed base already holds is reused. A run that finds no difference fails, and one that misses a part of the change fails the equivalence check of the patched netlist against the changed RTL, which ends the ECO's checks in CI and in sign-off.
3. The cone's gates are synthesized again onto the spare types alone. A buffer of that mapping is taken for a wire.
4. Each mapped gate takes the free spare of its type nearest the middle of the cells that it reads and the registers that it feeds. The spare's inputs leave their tie, the changed registers take the new cones, and only the nets so touched lose their wires and are routed again.
5. The patched paths are timed on the routed wires (``reports/eco_patch.txt``). Timing is closed by changes of wiring alone: a gate bound to another spare, a spare ``AND2x2`` with joined inputs as a buffer, or a pair of spare inverters as a delay for hold. No cell moves, and no cell is added or removed, fill included.

Sign-off's frozen check holds the ECO bank to its base on ports, pins, pin order, outline, placement and base layers, with no exception. The ECO top is the speed grade's top with the ECO bank's views and layout in its four copies, and its frozen check holds the top's own layout to its base the same way. A change that does not fit the spares, their places or their timing is a finding about the spare plan: the plan is changed and the base laid out again, and the change is never made by placing cells. The spares of dispatch and the top serve later changes of those levels, made by the same stage on their own bases.
