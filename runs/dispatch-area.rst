Dispatch's area
===============

Release 1.1 routed dispatch at 65.5% utilization in its outline of 88.83 um, frozen at RTL freeze (core 84.51 um square, 7,141.9 um2), against the 64% of the requirements. Reaching 64% meant taking about 107 um2 out of the cells, taps and clock tree, and the floorplan check now also holds a routed layout to at least 62%. This record counts the area by class, finds its causes, and gives what was changed and what was tried and not kept. The figures before are from the release 1.1 layouts (commit 02917d3), and those after from the layouts that ``make`` built from commit 0cb0730, where only the stages whose inputs changed were redone, unless a line names another run.

Area by class
-------------

The reports stage of each level now writes the area by class at synthesis, placement and the final stage (``reports/area_*.txt``, from ``flow/area.tcl``), and ``make synth-units-LEVEL`` synthesizes the level again with every unit kept as a module, since the flat netlist that the layout reads gives its logic no unit names.

==================== ================== ================== ==================== ====================
class                synthesized before synthesized after  routed before (um2)  routed after (um2)
==================== ================== ================== ==================== ====================
registers            1,327.4            1,327.4            1,666.7              1,661.8
clock gates          none               8.4 (32)           none                 11.1 (32)
logic                1,300.4            1,153.1            1,294.5              1,133.3
hold buffers                                               61.1 (867)           79.1 (1,180)
repair and buffering                                       110.5 (1,233)        114.6 (1,288)
port buffers                                               59.6 (818)           59.6 (818)
clock tree                                                 41.4 (154)           58.6 (266)
taps                                                       36.8 (1,262)         36.8 (1,262)
scan buffers                                               0.1                  0.1
total                2,627.8            2,488.9            3,270.8              3,155.2
utilization                                                65.5%                63.8%
==================== ================== ================== ==================== ====================

The registers grow by a quarter from synthesis to placement because the scan flops replace the plain ones. Counts of cells are in parentheses. The two SRAMs take 1,404.5 um2 more in both layouts.

Synthesized by unit, with every unit kept (``make synth-units-wgs_dispatch``, 4,014.9 um2 before and 3,876.8 um2 after, SRAMs included):

======================== ============= =============
unit                     before (um2)  after (um2)
======================== ============= =============
descriptor queue         966.5         973.8
completion ports (4)     633.6         477.3
launch ports (4)         363.0         362.8
completion engine        324.1         324.7
packet builder           307.4         309.4
dispatch registers       25.8          26.0
dispatch's own logic     17.2          17.4
in-flight table logic    1.4           1.1
======================== ============= =============

Two units hold most of the area: the descriptor queue (16 entries of 109 bits) and the four completion ports (an input register and eight entries of 31 bits each). In both, every entry bit had a multiplexer that held its value when no push wrote it, about a third of the unit's logic.

Changes
-------

**Completion queues.** Each of the 32 completion-queue entries now has a clock gate of its own behind the ``wgs_clock_gate`` wrapper, opened by a push to that entry and by scan, in place of the hold multiplexer on each of its bits. The completion ports fall from 633.6 to 477.3 um2 synthesized, and the level from 3,270.8 to 3,155.2 um2 routed. The bench (12 runs), coverage, mutants, the four-state run, scan shift and equivalence pass on the change.

The entries were first written as one array under the 32 gated clocks (commit b25a047, 63.5% routed). Synthesis for the sign-off command's mutant prover then read the array as a memory with eight write clocks, which it could not model, so the survivors of the dispatch and top mutant runs went untried for equivalence. Each entry is now a register of its own (commit 0cb0730), and the prover models the design again. The synthesized area is the same (2,488.9 um2, 16,420 cells against 16,418), and the layout moved from 63.5% to 63.8%, with more hold buffers (1,180 against 1,008) on other paths.

**Hold budget of the cluster inputs.** The launch credit and completion inputs pass the top without a register, and dispatch took the top's wire and port buffer as nothing for hold, so every bit was padded inside dispatch. Flat timing of release 1.1 gives the shortest route from the top's pin to dispatch's first cell as 20.1, 15.0 and 11.2 ps at SS, TT and FF. The route quoted for these links before (32 ps at FF) is the budget for their longest route, not the shortest. Dispatch's constraints now credit 70% of the shortest, rounded down (``south_hold_route``: 14, 10 and 7 ps), and the flat timing fails where a cluster input's shortest route is under it. The hold buffers behind the cluster inputs fell from 346 to 159.

Dispatch's timing views then ask more hold delay of the top on those pins, and the top's hold repair, with its 25 ps margin on estimated wires, added buffers behind the port buffers: the longest cluster route at SS grew to 75.5 ps, against dispatch's setup budget of 62 ps, and flat timing failed on it. The top now holds those nets from repair, as it already did for the launch outputs. With that, the top's own flow reads hold +11.7 ps, and the flat timing passes with routes of 24.8 to 44.5 ps at SS and 12.7 to 20.6 ps at FF.

Causes found and left
---------------------

- **Scan hops and SRAM inputs.** The other hold buffers sit on the SRAM inputs (about 100, for the SRAMs' own hold requirement in their timing view) and behind scan flops (524). Of those, 160 are on the new completion-queue entries, whose gated clock arrives later than that of the port registers that feed them, and most of the rest are on scan hops, where a scan input is fed straight from the previous flop. Neither rests on a budget that the top already meets, so both were left.
- **Repair and buffering.** The largest group is the buffer tree of ``scan_en``, which drives every scan flop and clock gate (267 buffers and 24.6 um2, against 350 and 27.9 um2 in release 1.1). It is needed, since the layout leaves ``scan_en`` free so that scan hops get hold repair. Next come buffers behind hold buffers (249, 23.3 um2) and on wide enables and selects (OR2 drivers, 91 buffers). No pass that sizes gates down to their slack was run.
- **Returned-launch logic.** Each launch port chooses between the new packet and the returned one when it loads its output register, and the in-flight table's write makes the same choice once more. One shared choice, in the packet builder, was tried. It raised the synthesized area from 4,003.8 to 4,010.1 um2 (flat, with the level's own synthesis script), because synthesis had already folded each port's choice into the cell that holds its register, and the shared one added 128 cells. It was not kept.
- **Descriptor queue.** Clock gates on the 15 entries of the descriptor queue's memory took the synthesized level from 4,003.8 to 3,742.7 um2, which would put the routed layout near 61.8%, below the floorplan check's window of 62 to 64%. It was not kept.

Result
------

========================================== =================== ===================
figure                                     release 1.1         this run
========================================== =================== ===================
routed utilization (floorplan check)       65.5%               63.8%
setup at SS, sign-off                      +30.9 ps            +36.5 ps
hold at FF, sign-off                       +11.3 ps            +3.3 ps
hold buffers                               867 cells, 61.1 um2 1,180 cells, 79.1 um2
hold buffers' power at TT (a)              516.1 uW            546.8 uW
level's power at TT (a)                    41.4 mW             35.9 mW
sign-off power                             13.81 mW            12.68 mW
========================================== =================== ===================

(a) From ``reports/power_tt.txt``, written by ``flow/power.tcl``, with every input toggling one cycle in ten, which serves to compare the two layouts and is no workload. The sign-off's power comes from the bench's activity.

The whole sign-off of dispatch on the layout of commit b25a047 passed every check but ``record``, whose figures moved (cell area 3,094.3 against 3,234.1 um2, power and synthesized cells). On the layout of commit 0cb0730 it says SIGNOFF PASS in a run with ``--record``, which wrote the figures above to ``runs/signoff.csv``. Its worst hold, +3.3 ps at FF, is on a completion input (``completion1_data[12]`` to its port register), against +8.0 ps on the layout of b25a047 with the same constraints. The flat timing gives dispatch +10.4 ps of hold at FF, with the top's route in place of the budget. The mutants leave one survivor, ``u_completion_engine.read_drop`` stuck at 0, as in the release 1.1 run. The testbench is locked for this work, so no run was added for it, and it stays listed as a miss (run ``bench``).
