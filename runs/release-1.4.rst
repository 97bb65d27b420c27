Run release-1.4
===============

Release 1.4 is commit 25f0048. It adds the 1.15 GHz speed grade beside the released design and its key ECO: the configurations ``wgs_bank_1150``, ``wgs_dispatch_1150`` and ``wgs_top_1150``, built by ``make`` under ``build/1150`` (run ``speed-1150``). The released RTL, outlines and layouts are those of release 1.3. Their constraints, flow scripts and checks gained the speed grade's settings, which leave the released levels as they were, and the release run's record check holds every released figure to ``runs/signoff.csv``.

Each release run was made from a clean checkout in an empty build folder, with a copy of the locked limits beside it and an empty environment but ``PATH`` and ``HOME``, with ``make signoff SIGNOFF_ARGS=--release``. It rebuilds every level of both speed grades and the key ECO to GDS at the pinned thread counts, runs the sign-off command with the release bars on all eight configurations, each compared with the figures recorded in ``runs/signoff.csv``, and then the project's own checks.

First release run, commit b0efc78
---------------------------------

It took 114 minutes and ended with exit 2, because one sign-off run did not finish. The script ran the three top-level sign-off runs side by side, beside a CI run on the same machine, and the system's memory ran out: the kernel killed the run of ``wgs_top_eco`` after 16 of its checks had passed (``Out of memory: Killed process``, with 9.3 GB resident). The other seven configurations said SIGNOFF PASS, with the verdicts and figures of the second run below, and every project check passed. ``wgs_top_eco`` was then run alone with the release bars on that run's build folder, at 12 cores with nothing else running, and said SIGNOFF PASS with 30 checks, its record check passing 18 of 18 items, in 1,280 s.

Two commits followed, and commit 25f0048 was released in its place:

- ``flow/eco_cells.tcl`` holds the cell bookkeeping (where the cells stand, legalizing the new and resized cells alone, the nets to route again) that the key ECO's patch stage and the speed grade's routed timing ECO had each held a copy of. The ECO bank and the speed grade's three levels, rebuilt with it, wrote DEFs identical byte for byte to the first release run's (MD5 compared).
- ``scripts/signoff.sh`` runs the three tops' sign-off one at a time, each with all the cores.

Second release run, commit 25f0048
----------------------------------

It took 106 minutes (8 minutes to build both speed grades and the ECO to GDS) and ended with exit 0. The machine's used memory, sampled every 30 s, peaked at 24.5 GB while one top's sign-off ran alone and at 23.7 GB while the three 1.05 GHz partitions' runs went side by side, of 47 GB.

Verdicts
--------

================== ========================== =====================================================
configuration      release run                record check
================== ========================== =====================================================
wgs_bank           SIGNOFF PASS (29 checks)   every figure equal to release 1.3's
wgs_dispatch       SIGNOFF PASS (29 checks)   every figure equal to release 1.3's
wgs_top            SIGNOFF PASS (30 checks)   every figure equal to release 1.3's
wgs_bank_eco       SIGNOFF PASS (30 checks)   every figure equal to release 1.3's
wgs_top_eco        SIGNOFF PASS (30 checks)   every figure equal to release 1.3's
wgs_bank_1150      SIGNOFF PASS (30 checks)   every figure within its bar of run ``speed-1150``
wgs_dispatch_1150  SIGNOFF PASS (30 checks)   every figure within its bar of run ``speed-1150``
wgs_top_1150       SIGNOFF PASS (31 checks)   every figure within its bar of run ``speed-1150``
================== ========================== =====================================================

Figures
-------

=============================== ============ ============ ============ ============ ============ ============
figure                          wgs_bank     wgs_bank_eco wgs_dispatch wgs_top      bank 1.15    dispatch
                                                                                    GHz          1.15 GHz
=============================== ============ ============ ============ ============ ============ ============
setup slack, SS                 +41.1 ps     +21.3 ps     +36.5 ps     +60.5 ps     +22.9 ps     +24.0 ps
hold slack, FF                  +7.6 ps      +8.4 ps      +3.3 ps      +5.0 ps      +8.4 ps      +8.9 ps
static IR drop, VDD             0.45%        0.45%        0.29%        1.14%        0.59%        0.32%
power at TT, bench workload     38.8 mW      38.9 mW      12.7 mW      178.5 mW     43.0 mW      14.1 mW
leakage at TT                   0.025 mW     0.028 mW     0.007 mW     0.004 mW     0.068 mW     0.011 mW
cell area                       3,518 um2    3,569 um2    3,118 um2    3,421 um2    3,599 um2    3,126 um2
=============================== ============ ============ ============ ============ ============ ============

The 1.15 GHz top: SIGNOFF PASS with 31 checks, setup +27.3 ps at SS, hold +11.3 ps at FF, 1.26% and 1.21% of static drop, 197.6 mW at TT (178.6 mW for the released key-change top), every figure within its bar of run ``speed-1150``. Leakage stays under 0.2% of every level's power at TT. Power at 1.15 GHz is 10.5% more in a bank, 11.4% in dispatch and 10.7% at the top than at 1.05 GHz with the key change.

The project's own checks
------------------------

All 28 project checks of both speed grades passed in the second run, as in the first: flat timing across the levels, with the ECO bank and at 1.15 GHz, the edge at every partition clock pin at both speed grades, scan shift through every chain of the released design, the ECO bank and the speed grade, the four-state simulation, the flow checks and the floorplan and scan targets of every level of both speed grades, and equivalence of every level, of the ECO bank and of the speed grade's three levels. At 1.15 GHz the flat timing gives setup +25.7 ps at SS (+16.1 ps with the joint-input term), hold +26.5 ps at SS and +8.6 ps at FF, and holds every credited scan route to its credit.

CI
--

A CI run of commit 7218c95, which holds the release's code and prints each step's time, in a clean clone with an empty environment but ``PATH`` and ``HOME``, passed all 59 steps in 5,217 s (87 minutes), beside the last sign-off runs of the release on the same machine. Its longest steps, in seconds::

    2733 threshold test fails on the released bank and on broken copies
    1187 flow to routing at every level and in the speed grade
     145 mutant proofs: survivors proved to change no output
      91 early sign-off wgs_bank
      89 sign-off wgs_bank_eco: lock, design, bench, coverage
      77 flat timing of the speed grade

An earlier CI run of commit 9da1a44 took 78 minutes beside the release run and failed the five scan-shift steps alone, whose cell models need the kit's folder, which an empty environment lacks; commit b0efc78 exports it from the Makefile. A CI run of commit 25f0048, the release commit, in a clean clone with an empty environment but ``PATH`` and ``HOME``, passed all 59 steps in 4,160 s (69 minutes), with two mutant proofs at 4 threads each beside it for most of its time (run ``mutant-proofs``). Its longest steps were the threshold test (2,424 s), the flow to routing at every level and in the speed grade (605 s) and the mutant proofs (133 s). The CI run of the landing of commit 2d4d2d8, which holds the same code, passed in 3,952 s (66 minutes), as the landing reported; its step times were not kept. CI stays under 90 minutes, and is well over the 30 minutes that the requirements aim at, mostly for the threshold test, which builds the simulation model again for the released bank and for each of its eight broken copies of the changed bank.

Open
----

- Six mutant survivors of the bank and the top rest on reasoning (run ``mutant-proofs``); they hold for the speed grade's bank too.
- At 1.15 GHz bank 0's shortest scan_in route through the top is 26.4 ps at FF against a hold credit of 20 ps, the closest margin of the speed grade.
- At 1.05 GHz dispatch's hold at FF is +3.3 ps.
- ``signoff/pending`` is empty, and the lock is unchanged.
