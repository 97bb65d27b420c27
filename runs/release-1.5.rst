Run release-1.5
===============

Release 1.5 lays out the 1.15 GHz grade again with spare cells and decap fill, and makes the producer-limit change as a metal-only ECO on the bank's spares, in two new configurations, ``wgs_bank_1150_meco`` and ``wgs_top_1150_meco`` (run ``spares-1150``). The 1.05 GHz configurations keep their RTL, constraints, settings and recorded figures.

No release run was made: ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout rebuilds both speed grades and runs all ten configurations, about two and a half hours on this machine, and it was not started. Each new layout was instead signed off on its own, with ``--record``, on the layouts that commit 19592ae's flow builds (the later commits add the decap figures and change documents, hand-off rules and the pending list, none of them a layout).

Sign-off runs
-------------

================== ========================== ========== ========= ======= ========== ===========
configuration      verdict                    setup (ps) hold (ps) IR drop power (mW) cell area
                                                                                       (um2)
================== ========================== ========== ========= ======= ========== ===========
wgs_bank_1150      SIGNOFF PASS (29 checks)   +22.7      +9.6      0.40%   42.8       3,560.3
wgs_dispatch_1150  SIGNOFF PASS (29 checks)   +19.3      +6.4      0.47%   13.6       3,096.7
wgs_top_1150       SIGNOFF PASS (30 checks)   +35.1      +6.9      1.25%   196.2      3,460.5
wgs_bank_1150_meco SIGNOFF PASS (29 checks)   +24.6      +9.6      0.40%   42.8       3,560.3
wgs_top_1150_meco  SIGNOFF OPEN (30 passed)   +35.1      +6.9      1.25%   196.2      3,460.5
================== ========================== ========== ========= ======= ========== ===========

Each ran with ``-j 5`` (partitions) or ``-j 12`` (tops), with the record check not applicable under ``--record``. The first runs of the three partitions, without ``--record``, passed every check but the record, which held them to release 1.4's figures (``synth_cells`` 20,723 against 21,391, ``cell_area_um2``, ``wire_length_um``, ``power_mw``) or found no row for the new configuration.

The ECO bank's frozen check passed 6 of 6 items (ports, pins, pin order, outline, placement and base layers, 0 changes each), with 0 cells added, removed, resized or moved and 87 nets rerouted. Its equivalence check passed against the resynthesized changed RTL, and its gate-level simulation, bench (with the ``limit`` run behind ``reset``), coverage and mutants passed as the base bank's did: 28 of 30 and 17 of 20 mutants caught, 100% of lines.

The ECO top's frozen check ended in an error, ``frozen.start is the final layout itself``: the top's DEF is its base's byte for byte, because the change is inside the bank. It stays open as the ``tool:`` row ``wgs_top_1150_meco:frozen`` of ``signoff/pending``, and ``make meco-top-frozen`` stands in (the DEF compared with its base, 0 differences in the ECO bank's abstract). A run after the row was added, with the record check against the recorded figures, said SIGNOFF OPEN with 30 checks passed and frozen open.

Project checks
--------------

Run on the same build folder:

================================================= =================================================================
check                                             result
================================================= =================================================================
flat timing of the speed grade (``flat-timing``)  setup +25.0 ps at SS, hold +21.7 ps at SS and +7.7 ps at FF, 0
                                                  failed in all five runs; shortest credited scan route bank 0
                                                  scan_in 42.1 ps at FF against 20 ps
the same with the joint-input term                setup +25.0 ps, hold +7.7 ps at FF, 0 failed
flat timing with the ECO bank                     ``make flat-timing-meco``: setup +25.0 ps, hold +21.7 ps at SS and
                                                  +7.7 ps at FF, 0 failed, and the same with the joint-input term
edge at every partition clock pin                 pass
ECO top's frozen stand-in                         ``make meco-top-frozen``: top DEF equal to its base, abstract 0
                                                  differences
decap figures (``make decap-figures``)            bank 33,886 decaps, 135.5 pF, 0.459 uW; dispatch 11,068, 32.3 pF,
                                                  0.102 uW; top 88,106, 427.1 pF, 1.318 uW, each under 0.002% of
                                                  its power figure
``tb/limit_fails.sh``, the producer-limit run on   pass at commit dfcaace, 8 cases fail with their named errors
the base and on broken copies                     (662 s)
floorplan and scan targets                        bank 59.8%, dispatch 63.5%, SLVT 17.5% and 4.1%, every scan flop
                                                  in a balanced chain
================================================= =================================================================

The die's SLVT share is 16,570 of 131,486 cells (12.6%): four banks of 3,945, dispatch's 790 and none at the top.

The decap leakage comes from a circuit simulation of the kit's cell netlists, which reads an ``INVx1``'s leakage at 0.71 times its Liberty value, so it may be about 30% low. Its capacitance method reads the inverter's input at 0.615 fF against Liberty's 0.620 fF.

Not run for this release: the four-state simulation and scan shift of the 1.15 GHz levels (CI runs scan shift of both grades and of the ECO bank), and ``make equivalence-meco`` outside CI (sign-off's own equivalence check passed).

CI
--

A CI run of commit f70523b, in a clean clone with an empty environment, took 4,374 s and passed 69 of its 70 steps: the flow step failed on the ECO top's hand-off rule, which lacked its scripts' environment, and commit 93b65b8 mended it. A CI run of commit dfa1b49, in the same way, passed all 70 steps in 3,789 s. Its longest steps were the threshold test (974 s), the flow of both speed grades and the ECO (723 s), the producer-limit run's bad inputs (642 s) and the mutant proofs (125 s).
