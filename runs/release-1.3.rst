Release 1.3
===========

Release 1.3 is commit a36fdc9. It answers the mutant check's survivors of release 1.2 with runs and proofs: the ``waiting`` run now places second returns of a returned launch around the cycle of its re-send and catches ``read_drop`` stuck at 0 (design review, row G1), and every other survivor was proved or is listed with the reason that its proof did not decide (row G2, run ``mutant-proofs``).

Against release 1.2 (commit 9e0ce72) the testbench, the reference model, the Interface's sections Launches and Completions, the mutant proofs and CI changed. The RTL, the constraints, the layout flow and the key ECO are unchanged, so every level is the layout of release 1.2, built again.

The release run was made from a clean checkout of commit a36fdc9 in an empty build folder, with a copy of the locked limits beside it, with ``make signoff SIGNOFF_ARGS=--release``. It rebuilt every level and the key ECO to GDS at the pinned thread counts, ran the sign-off command with the release bars on all five configurations, each compared with the figures recorded in ``runs/signoff.csv``, and then the project's own checks. It took 64 minutes and ended with exit 0. No recorded figure moved, since the testbench's figures come from runs that did not change, so the release run compared against the figures of release 1.2 and no run with ``--record`` was needed.

Verdicts
--------

::

    SIGNOFF PASS wgs_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wgs_dispatch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wgs_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wgs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS wgs_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check of each run compared its 18 recorded figures with ``runs/signoff.csv``::

    PASS  record       18 of 18 items passed, 0 s

Mutants
-------

================ ====================== ====================== ===================================================
configuration    release 1.2            release 1.3            survivors in release 1.3
                 all, control           all, control
================ ====================== ====================== ===================================================
wgs_bank         28/30, 17/20           28/30, 17/20           4, 24 (all); 91, 92, 102 (control)
wgs_dispatch     29/30, 20/20           30/30, 20/20           none; 12 (``read_drop`` stuck at 0) caught by
                                                               ``test=waiting``
wgs_top          30/30, 18/20           30/30, 18/20           93, 95 (control)
wgs_bank_eco     28/30, 17/20           28/30, 17/20           5, 25 (all); 91, 92, 103 (control), the bank's
                                                               4, 24, 91, 92 and 102
wgs_top_eco      30/30, 18/20           30/30, 18/20           93, 95 (control)
================ ====================== ====================== ===================================================

Only the dispatch configuration's draw holds ``read_drop``. Its repeat command in the release run ends with::

    error: cycle 1819: a second return from cluster 3, 0 cycles after the first from cluster 1,: tag 0 went out 2 times after the first return, 1 expected
    error: cycle 1819: a second return from cluster 3, 0 cycles after the first from cluster 1,: tag 0 went out 8 cycles after its return, not 5
    error: cycle 1848: launch to cluster 1: cluster 1 has 1 launches in flight, at its limit
    BENCH FAIL

Of the bank's and the top's survivors, bank 24 (the tail bit) is proved to change no output of the bank by ``make mutant-proofs``, which is a CI step and passed on a clean checkout of commit a36fdc9 (74 s). The sign-off still counts it as a survivor, because its own proof did not decide it. The other six rest on reasoning, as run ``mutant-proofs`` gives: their bank proofs found a difference at the bank's own outputs or had no answer within 300 s, and no proof at the top decided.

Coverage is the same as in release 1.2 at every configuration: 100% of lines and branches in the bank, dispatch and the ECO bank, and in the top 873 of 873 lines and 357 of 358 branches (881 and 364 of 365 in the ECO top). The twelve runs take 5.6 s of simulation on the RTL.

Figures
-------

Every figure equals release 1.2's (run ``release-1.2``):

=============================== ============ ============ ============ ============ ============
figure                          wgs_bank     wgs_dispatch wgs_top      wgs_bank_eco wgs_top_eco
=============================== ============ ============ ============ ============ ============
setup slack, SS                 +41.1 ps     +36.5 ps     +60.5 ps     +21.3 ps     +60.5 ps
hold slack, FF                  +7.6 ps      +3.3 ps      +5.0 ps      +8.4 ps      +5.0 ps
static IR drop                  0.45%        0.29%        1.14%        0.45%        1.14%
power                           38.8 mW      12.7 mW      178.5 mW     38.9 mW      178.6 mW
cell area                       3,518 um2    3,118 um2    3,421 um2    3,569 um2    3,421 um2
=============================== ============ ============ ============ ============ ============

The project's own checks
------------------------

All passed in the same run: flat timing across the levels and with the ECO bank, the edge at every partition clock pin, scan shift through every chain of both designs, the four-state simulation, the flow checks and the floorplan and scan targets of every level, and equivalence of every level and of the ECO bank. The routed utilization is 59.6% in the bank and 63.8% in dispatch. Flat timing in func, in the sign-off timer's delay model: setup +27.1 ps at SS (+1.9 ps with the joint-input term, at ``u_bank2``), hold +23.8 ps at SS and +6.4 ps at FF; with the ECO bank, setup +6.7 ps (+6.4 ps with the term) and the same hold. The mutant proofs (``make mutant-proofs`` and ``make mutant-proof-fails``) are CI steps and are not part of ``make signoff``.

Open
----

``signoff/pending`` is empty. Six survivors stand on reasoning (bank 4, 91, 92, 102 and top 93, 95; the README at release 1.3, below). The take cycle of two returns in the 6-cycle re-send case is found from the spacing of their completion credits, which the Interface does not fix. Dispatch reaches its 64% with 0.2 points to spare, and its hold at FF is +3.3 ps. The lock and the targets are unchanged.

The README at release 1.3
-------------------------

Release 1.4 shortened the README. Its sections on the status, the key ECO, releases 1.3 and 1.2 and the power feed points read as follows at release 1.3.

Status at release 1.3
~~~~~~~~~~~~~~~~~~~~~

Release 1.3 signs off every level: wgs_bank, wgs_dispatch, wgs_top and both ECO configurations say SIGNOFF PASS in the release run, made with the release bars from a clean checkout and an empty build folder (run ``release-1.3``). It changes the testbench, the Interface's statement of when a completion meets a waiting returned launch, and the mutant proofs, and no RTL, constraint or layout script. The project's own checks pass on the same layouts: flat timing across the levels in both modes at SS, TT and FF, the edge at every partition clock pin, scan shift through all 20 chains, the floorplan and scan targets, equivalence at every level, and the mutant proofs. ``signoff/pending`` is empty.

============== ============================ ====================================================
level          sign-off verdict             open items
============== ============================ ====================================================
wgs_bank       SIGNOFF PASS (29 checks)     none
wgs_dispatch   SIGNOFF PASS (29 checks)     none
wgs_top        SIGNOFF PASS (30 checks)     none
wgs_bank_eco   SIGNOFF PASS (30 checks)     none
wgs_top_eco    SIGNOFF PASS (30 checks)     none
============== ============================ ====================================================

================================== ============================== ============================================ =================
target                             requirement                    measured                                     run
================================== ============================== ============================================ =================
clock, setup at SS, 5% OCV         952 ps, slack >= 0             bank +41.1 ps, dispatch +36.5 ps,            release-1.3
                                                                  top +60.5 ps
hold at FF                         slack >= 0                     bank +7.6 ps, dispatch +3.3 ps, top +5.0 ps  release-1.3
flat timing across levels          slack >= 0                     setup +27.1 ps at SS (+1.9 ps with the       release-1.3
                                                                  joint-input delay), hold +23.8 ps at SS and
                                                                  +6.4 ps at FF, both modes
scan shift mode, 10 ns             slack >= 0                     setup +4.70 ns or more, hold as in func      release-1.3
launch rate                        >= 250 per 1,000 cycles        377                                          release-1.3
update loop                        <= 15 cycles (relaunch <= 16)  12 cycles, relaunch 13                       release-1.3
SLVT share                         <= 28% of cells                bank 5.9%, dispatch 1.4%, top 0%, die 4.2%   release-1.3
utilization                        bank 60%, dispatch 64%         59.6%, 63.8%                                 release-1.3
outline                            square partitions              bank 168.21 um, dispatch 88.83 um,           closure
                                                                  top 449.2 x 348.3 um
channels between partitions        <= 12 um                       at most 12 um                                closure
keep-out, 40 x 40 um northeast     no cells, no routing M1 to M7  clear                                        release-1.3
routing layers                     M6 bank, M5 dispatch, M7 top   kept                                         release-1.3
static IR drop                     3% per rail: 1.0% in each      bank 0.45%, dispatch 0.29%, top 1.14%        release-1.3
                                   partition, 2.0% at the top     (VDD) and 1.10% (VSS)
port-register skew                 30 ps (plan)                   bank 4.5 ps, dispatch 5.7 ps, top 5.9 ps,    release-1.3
                                                                  18.3 ps across levels
clock edge at partition pins       no slower than the partition   bank 9.99 ps against 14.17 ps, dispatch      release-1.3
                                   assumes (at SS)                10.30 ps against 18.53 ps
scan                               full scan, 20 chains           20 chains shift on the routed netlists       release-1.3
router DRC, DRC deck, LVS          clean                          clean at every level                         release-1.3
equivalence to the RTL             proved                         every level                                  release-1.3
coverage, mutants                  90%; 85% and 70% of mutants    100% lines; bank 28/30 and 17/20, dispatch   release-1.3
                                                                  30/30 and 20/20, top 30/30 and 18/20
================================== ============================== ============================================ =================

The SLVT share of the die counts four banks, dispatch and the top together (5,446 of 129,341 cells). Dispatch reaches its 64% with 0.2 points to spare, after clock gates on its completion queues and a hold budget on the cluster inputs that counts the top's shortest route (run ``dispatch-area``). The floorplan check holds every routed layout to at most its target and at least 2 points below it. Figures that rest on the SRAMs' typical-only timing views are estimates. The flat check times in the sign-off's delay model, must meet the layout flow's joint-input delay as well, and holds each copy to its partition timed alone within 5 ps (run ``flat-copies``).

Key ECO
~~~~~~~

The bank's key change (Interface, section Key with a pressure threshold) is built by ``make`` as a scripted ECO on the signed-off routed bank (run ``eco``): 567 cells added, 102 removed, none moved or resized, 878 nets rerouted, and 17 registers added on scan chain 3. The outline, pins and macros stay, and the top's own layout is unchanged. The ECO bank says SIGNOFF PASS, with setup +21.3 ps at SS and hold +8.4 ps at FF. Flat timing with the ECO bank in all four copies passes in both modes at every corner (setup +6.7 ps at SS, +6.4 ps with the joint-input delay, hold +6.4 ps at FF), the ECO netlist is proved equal to the changed RTL, and its four chains shift.

The ECO top's layout is the signed-off top's own, since the ECO changes the bank alone, so its configuration has no frozen section: a frozen check judges a layout that changed against the one it started from. What the ECO must keep is held where it could change. The ECO bank's own frozen check holds its pins, pin order, outline, placement and clock tree against the signed-off bank, and ``make eco-top-frozen`` (in CI) holds its abstract, outline and every pin shape, to the released one. The ECO top says SIGNOFF PASS with 29 checks, its figures equal to those recorded. Release 1.0 listed the refused frozen check as a fault of the sign-off command (``tool:`` row); that was wrong, and the row is gone.

Release 1.3
~~~~~~~~~~~

Release 1.3 is commit a36fdc9. It answers the mutant check's survivors with runs and proofs. Its release run, from a clean checkout in an empty build folder with ``make signoff SIGNOFF_ARGS=--release``, says SIGNOFF PASS for all five configurations, with every figure equal to those recorded in ``runs/signoff.csv``, and passes every project check (run ``release-1.3``). The RTL, constraints and layouts are those of release 1.2, and every figure is the same.

- The Interface states in which cycle a done or a return meets a waiting returned launch (the cycle dispatch takes it from its queue), the port cycles of the drop window, the cluster that a completion acts for, and the one-cycle hold that a second return puts on a 6-cycle re-send (sections Launches and Completions; design review, row G1).
- The ``waiting`` run places 45 second returns before, in and after the cycle of the re-send, and catches ``read_drop`` stuck at 0, so dispatch's mutants are 30 of 30 and 20 of 20 (run ``bench``).
- The ``reset`` run checks that a reset leaves every record of the nodes it used empty.
- ``make mutant-proofs`` proves that the bank's tail-bit survivor changes no output of the bank, and ``make mutant-proof-fails`` shows the proof finding an observable mutant; both run in CI (run ``mutant-proofs``; row G2).

Open: six survivors rest on reasoning, not on a run or a proof, because their proofs found a difference at the bank's own outputs or ran out of the 300 s budget, and no proof at the top decided (``make mutant-proofs-open`` runs them and fails; run ``mutant-proofs``):

=================== ============================================ ==========================================================
survivor            change                                       why it stands
=================== ============================================ ==========================================================
bank 4              group 88's winner is loaded, not cleared,    bank proof: ``winner_key`` differs 4 edges after reset;
                    while the reset is held                      top proof: no answer
bank 91, 102;       one group's clock gate is not opened by      bank proofs of 91 and 102: ``winner_key`` differs; of 93:
top 93              reset, so its winner keeps its power-up      no answer; top proofs: no answer. Inside the top the stale
                    value                                        winner's pick finds a cleared record and is cancelled
bank 92             record SRAM 0 enabled in every cycle         bank proof: no answer; the extra reads can reach the
                                                                 bank's descriptor outputs while not valid
top 95              bank 0's ``ready`` rises at the start of its bank proof: ``ready`` differs; top proof: no answer. The
                    clear, which still runs to its end           block is ready only when all four banks are
=================== ============================================ ==========================================================

The bank's tail-bit mutant (bank 24) also still counts as a survivor in the sign-off's figures, since the sign-off's own proof did not decide it. The second-return checks for a 6-cycle re-send find the take cycle from the spacing of completion credits, a delay that the Interface does not state. Dispatch's hold at FF is +3.3 ps at sign-off, the thinnest margin. The lock and the targets are unchanged.

Release 1.2
~~~~~~~~~~~

Release 1.2 is commit 9e0ce72. Its release run, from a clean checkout in an empty build folder with ``make signoff SIGNOFF_ARGS=--release``, says SIGNOFF PASS for all five configurations, with every figure equal to those recorded in ``runs/signoff.csv``, and passes every project check (run ``release-1.2``). The testbench is the locked one. After the release, commit bf0576a made the clock-pin edge check fail on a partition ``clk`` pin that carries no clock, which it had passed as a 0 ps edge; on the release layouts it passes with the same figures.

Closed since release 1.1 (commit 02917d3, run ``release-1.1``):

- Dispatch's utilization is 63.8% in its frozen outline, against 64% (run ``dispatch-area``; design review, row F4). The 32 completion-queue entries have clock gates in place of a hold multiplexer on every bit, and the cluster inputs take 70% of the top's shortest route to them for hold, which the flat timing holds the top to. The top keeps one port buffer on those links.
- The top drives every partition's clock pin within the edge that the partition's constraints assume, at SS, TT and FF, from a BUFx12f placed against each pin, and ``make clock-pin-slews`` checks it (run ``partition-clock-pins``; row F1). The top's registers are clocked about 20 ps later for it.
- The floorplan check holds a routed layout to at most its target and at least 2 points below it, and a miss stands only under a pending row that states its figure (row F3).
- The pending row ``flat_timing:joint_inputs``, which listed no miss, is gone (row F2).

Open at release 1.2: the mutant ``read_drop`` stuck at 0 in dispatch's completion engine survived the bench, and the testbench was locked for that release, so it was listed as a miss (run ``bench``); release 1.3 catches it. Dispatch's hold at FF is +3.3 ps at sign-off, on a completion input, the thinnest margin of the release. The lock and the targets are unchanged.

The RTL was frozen as of commit 76ccc93, with the outlines in the status table (bank 28,294.6 um2, dispatch 7,890.8 um2, top 156,465.4 um2 of die). After the freeze dispatch gained returned launches and the top's refresh sweep was changed to go on after a request, both for review findings (Plan, section RTL freeze).

The specification is ``doc/interface.rst`` (ports, formats, registers and behaviour) and ``doc/plan.rst`` (structure, update loop, floorplan, clocking and budgets). ``doc/design_review.rst`` holds the review findings and the test or run that covers each.

Power feed points
~~~~~~~~~~~~~~~~~

The top's grid is fed at bumps on its M9 straps, as a chip's bump array would feed it. Bumps of each rail sit 43.2 um apart, two strap pitches, with VDD and VSS in a checkerboard, 158 in all. Each bump is fed at five points along its strap over a 16 um pad, because M9 is thin and a single point would overstate the drop under the bump. ``flow/top/power_sources.py`` writes these points from the routed top into ``signoff/wgs_top.power.toml``, which the top's sign-off configuration includes. The partitions are fed over their own supply pins, as the sign-off command does by default.
