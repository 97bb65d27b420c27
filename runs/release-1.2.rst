Release 1.2
===========

Release 1.2 is commit 9e0ce72 (tag ``v1.2`` in the repository where it was made). It brings dispatch's routed utilization within the 64% of the requirements (run ``dispatch-area``; design review, row F4), has the top drive every partition's clock pin within the edge that the partition's constraints assume (run ``partition-clock-pins``; row F1), holds a routed layout in the floorplan check to at most its target and at least 2 points below it (row F3), and removes the pending row that listed no miss (row F2).

Against release 1.1 (commit 02917d3), dispatch's RTL, dispatch's constraints and the top's layout flow changed. The bank's RTL, constraints and layout flow, and the key ECO, are unchanged, so the bank and the ECO bank are the layouts of release 1.1, built again.

The release run was made from a clean checkout of commit 9e0ce72 in an empty build folder, with a copy of the locked limits beside it, with ``make signoff SIGNOFF_ARGS=--release``. It rebuilt every level and the key ECO to GDS at the pinned thread counts, ran the sign-off command with the release bars on all five configurations (the three partitions side by side on 5 cores each, then the two tops on 7 cores each), each compared with the figures recorded in ``runs/signoff.csv``, and then the project's own checks. It took 72 minutes and ended with exit 0.

Before it, a whole sign-off run of each configuration on the layouts that ``make`` built from commit 1b4abc9, with ``--record``, wrote the figures of ``runs/signoff.csv`` (commit 9e0ce72). The release run measured the same figures.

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

Against release 1.1 (run ``release-1.1``):

=============================== ============ ============ ============ ============ ============
figure                          wgs_bank     wgs_dispatch wgs_top      wgs_bank_eco wgs_top_eco
=============================== ============ ============ ============ ============ ============
verdict, release 1.1            PASS         PASS         PASS         PASS         PASS
verdict, release 1.2            PASS         PASS         PASS         PASS         PASS
setup slack, SS, release 1.1    +41.1 ps     +30.9 ps     +46.9 ps     +21.3 ps     +46.9 ps
setup slack, SS, release 1.2    +41.1 ps     +36.5 ps     +60.5 ps     +21.3 ps     +60.5 ps
hold slack, FF, release 1.1     +7.6 ps      +11.3 ps     +5.6 ps      +8.4 ps      +5.6 ps
hold slack, FF, release 1.2     +7.6 ps      +3.3 ps      +5.0 ps      +8.4 ps      +5.0 ps
static IR drop, release 1.1     0.45%        0.30%        1.14%        0.45%        1.14%
static IR drop, release 1.2     0.45%        0.29%        1.14%        0.45%        1.14%
power, release 1.1              38.8 mW      13.8 mW      179.6 mW     38.9 mW      179.8 mW
power, release 1.2              38.8 mW      12.7 mW      178.5 mW     38.9 mW      178.6 mW
cell area, release 1.1          3,518 um2    3,234 um2    3,413 um2    3,569 um2    3,413 um2
cell area, release 1.2          3,518 um2    3,118 um2    3,421 um2    3,569 um2    3,421 um2
mutants caught, all/control     93%, 85%     97%, 100%    100%, 90%    93%, 85%     100%, 90%
=============================== ============ ============ ============ ============ ============

The mutant figures are the same in both releases. Dispatch's hold at FF, +3.3 ps on a completion input (``completion1_data[12]`` to its port register), is the thinnest margin of the release; the flat timing gives the same path +10.4 ps with the top's route in place of dispatch's budget. The IR drop is the higher of the two rails.

The project's own checks
------------------------

All passed in the same run: flat timing across the levels and with the ECO bank, the edge at every partition clock pin, scan shift through every chain of both designs (4 chains in the bank, 2 in dispatch, 20 in the top, 4 in the ECO bank with its 17 added registers), the four-state simulation (49,036 checks on the RTL and on the synthesized netlists), the flow checks and the floorplan and scan targets of every level, and equivalence of every level and of the ECO bank.

Floorplan check at the routed stage::

    PASS utilization: 59.6% against 60% (window 58.0 to 60.0 at route)
    PASS utilization: 63.8% against 64% (window 62.0 to 64.0 at route)

The first line is the bank, the second dispatch, which release 1.1 routed at 65.5%. SLVT takes 5.9% of the bank's 22,031 cells and 1.4% of dispatch's 19,702; the top has none.

Flat timing, func, in the sign-off timer's delay model, with the timer's joint-input term timed over the whole block as well in each session:

========================================= ======================== ========================
flat timing                               release 1.1              release 1.2
========================================= ======================== ========================
setup at SS, sign-off timer's delay model +24.2 ps (dispatch)      +27.1 ps
setup at SS, with the joint-input term    +1.9 ps (u_bank2)        +1.9 ps (u_bank2)
setup at TT                               not recorded             +198.8 ps
hold at SS / FF                           +25.3 / +7.7 ps          +23.8 / +6.4 ps
hold with the joint-input term, SS / FF   not recorded             +23.8 / +6.4 ps
setup at SS with the ECO bank             +6.7 ps (+6.4 ps with    +6.7 ps (+6.4 ps with
                                          the joint-input term)    the joint-input term)
hold at SS / FF with the ECO bank         not recorded             +23.8 / +6.4 ps
shortest cluster input route, SS / TT /   not checked              24.8 / 17.1 / 12.7 ps,
FF, against dispatch's hold budget                                 budget 14 / 10 / 7 ps
========================================= ======================== ========================

Shift mode passes at SS and FF in both designs, with setup over 5.5 ns and hold as in func. Every copy agrees with its partition timed alone within the 5 ps limit.

Edge at each partition's clock pin, flat, the slower of the two edges, against the edge that the partition's own constraints assume at its ``clk`` port:

============ ===================== ===================== =====================
pin          SS                    TT                    FF
============ ===================== ===================== =====================
u_bank0..3   9.56 to 9.99 ps of    6.65 to 6.74 ps of    5.09 to 5.32 ps of
             14.17 ps              9.38 ps               6.93 ps
u_dispatch   10.30 ps of 18.53 ps  7.12 ps of 12.12 ps   5.63 ps of 8.78 ps
============ ===================== ===================== =====================

The smallest margin is 1.62 ps, at ``u_bank2`` at FF. The release 1.1 top missed at every bank pin at every corner and at dispatch at FF (run ``partition-clock-pins``).

Runs made on the release build after the release run
----------------------------------------------------

- ``make flat-timing`` with the joint-input term throughout (func at SS, TT and FF), on the released and on the ECO bank. The worst setup is +1.9 ps (u_bank2) and +6.4 ps, and hold +23.8 ps at SS and +6.4 ps at FF in both. On the ECO bank every session passes. On the released bank the SS session fails the check's agreement rule, since the term lands on the bank copies and not on the bank alone (three bank copies at 1.9, 11.1 and 25.0 ps against 33.5 ps alone): that is the run that ``make flat-agreement-fails`` holds as a bad input, and the sign-off timer's delay model is the one that the check signs off (run ``flat-copies``).
- ``make clock-pin-slews`` from commit bf0576a, which also fails on a pin that carries no clock, passed at every corner with the figures above. Until that commit the check passed a partition ``clk`` pin left unconnected as a 0 ps edge (run ``partition-clock-pins``).

Open
----

``signoff/pending`` is empty. The mutant ``read_drop`` stuck at 0 in dispatch's completion engine survives the bench, as in release 1.1, and the testbench is locked, so it stays a listed miss (run ``bench``). Dispatch reaches its 64% with 0.2 points to spare, and its hold at FF is +3.3 ps. The lock and the targets are unchanged.
