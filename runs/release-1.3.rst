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

``signoff/pending`` is empty. Six survivors stand on reasoning (bank 4, 91, 92, 102 and top 93, 95; README, section Release 1.3). The take cycle of two returns in the 6-cycle re-send case is found from the spacing of their completion credits, which the Interface does not fix. Dispatch reaches its 64% with 0.2 points to spare, and its hold at FF is +3.3 ps. The lock and the targets are unchanged.
