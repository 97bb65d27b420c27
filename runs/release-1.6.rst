Run release-1.6
===============

Release 1.6 mends three faults that every configuration shared: dispatch stopped on a returned launch that no cluster could take (run ``park-returns``), the layout and sign-off read an edited copy of the register file's view (run ``regfile-view``), and the partitions' hand-off constraints held the slow corner's figures at every corner (run ``handoff-corners``). Dispatch changed in every configuration and the bank's layout in every configuration, so all ten were laid out and signed off again.

Layouts
-------

``make`` built every level of both speed grades, the key ECO and the metal-only ECO from the RTL of commit 4ff75e8. Two faults showed on the way and were mended before the sign-off runs:

- With the parked returns the 1.15 GHz dispatch routed at 64.1%, over its window of 62 to 64%. Its repair and buffering had grown from 102.5 to 141.8 um2 on the in-flight table, whose read data now also reached the write data of both SRAMs for the park's mark. A park writes bit 127 alone, so it now writes the high SRAM alone, and the low SRAM's write data no longer takes the read data. The level then routed at 63.4%.
- The timing ECO of that dispatch then stopped in its legalization check (``DPL-0033``, one cell not in its row). Its area recovery had resized a cell of a flipped row and put it back in R0, and the ECO stages put unchanged cells back in their place but not in their orientation. They now restore the orientation too. The banks' layouts came out of the changed stages byte for byte as before (DEF), and their GDS equal apart from the structures' dates, so the files that had been signed off were kept.

The metal-only ECO bound the producer-limit patch to 38 spares again, with 0 cells added, moved or resized and 87 nets rerouted. Its patched paths are at +116.6 ps setup and +59.1 ps hold (``reports/eco_patch.txt``).

Sign-off runs
-------------

Each configuration ran with ``--record``, the partitions side by side with 4 or 5 cores each and the tops one at a time with 15 cores. The first run of ``wgs_top`` passed every check but levels: the banks' bench builds the whole design, so their reports, made before the in-flight table's change, no longer matched the RTL. The four bank configurations were signed off again on the same layouts, and the tops after them. The figures below are of those last runs.

================== ========================== ========== ========= ======= ========== ===========
configuration      verdict                    setup (ps) hold (ps) IR drop power (mW) cell area
                                                                                       (um2)
================== ========================== ========== ========= ======= ========== ===========
wgs_bank           SIGNOFF PASS (28 checks)   +41.4      +7.9      0.45%   38.8       3,518.3
wgs_dispatch       SIGNOFF PASS (28 checks)   +46.4      +3.0      0.29%   12.3       3,042.3
wgs_top            SIGNOFF PASS (29 checks)   +37.9      +7.8      1.14%   178.1      3,418.1
wgs_bank_eco       SIGNOFF PASS (29 checks)   +52.6      +7.9      0.45%   38.9       3,571.5
wgs_top_eco        SIGNOFF PASS (29 checks)   +37.9      +7.8      1.14%   178.3      3,418.1
wgs_bank_1150      SIGNOFF PASS (29 checks)   +21.3      +9.7      0.40%   42.8       3,559.7
wgs_dispatch_1150  SIGNOFF PASS (29 checks)   +19.4      +7.2      0.45%   13.6       3,086.4
wgs_top_1150       SIGNOFF PASS (30 checks)   +28.1      +10.1     1.25%   196.4      3,518.8
wgs_bank_1150_meco SIGNOFF PASS (29 checks)   +20.9      +9.7      0.40%   42.8       3,559.7
wgs_top_1150_meco  SIGNOFF OPEN (29 passed)   +28.1      +10.1     1.25%   196.4      3,518.8
================== ========================== ========== ========= ======= ========== ===========

The bench, coverage and mutant checks of every configuration ran the new ``park`` test behind the ``waiting`` run. Every level covers 100% of its lines. Dispatch caught 30 of 30 and 20 of 20 mutants at both speed grades, and every bank configuration 28 of 30 and 17 of 20, as before.

The ECO top's frozen check was run again and ended in the same error, ``frozen.start is the final layout itself``, since the top's own layout is its base's byte for byte. It stays the ``tool:`` row of ``signoff/pending``, with ``make meco-top-frozen`` standing in.

Project checks
--------------

The project's own checks of ``scripts/signoff.sh`` ran on the same build folder, beside the partitions' sign-off runs, and 34 of 35 passed at once. The decap figures failed on their first run, because they read the sign-off report of ``wgs_bank_1150`` while its second run had emptied its folder (below), and passed when run again once the tops' reports were written:

================================================= =================================================================
check                                             result
================================================= =================================================================
flat timing at 952 ps                             setup +28.9 ps at SS (+1.8 ps with the joint-input term), hold
                                                  +26.1 ps at SS and +9.9 ps at FF, 0 failed in all five runs
flat timing with the key ECO bank                 setup +28.9 ps (+7.1 ps joint), hold +9.8 ps at FF, 0 failed
flat timing at 869 ps                             setup +10.3 ps at SS (+9.5 ps joint), hold +27.0 ps at SS and
                                                  +7.4 ps at FF, 0 failed; the same with the metal-only ECO bank
edge at every partition clock pin                 pass at both speed grades
scan shift                                        20 chains at both speed grades and with both ECO banks
four-state simulation                             pass
floorplan and scan targets                        bank 59.6% and 59.7%, dispatch 62.8% and 63.4%; SLVT bank 5.9%
                                                  and 17.5%, dispatch 1.7% and 1.3%, top 0%
equivalence                                       every level of both speed grades, the key ECO bank and the
                                                  metal-only ECO bank
ECO top's frozen stand-in                         ``make meco-top-frozen``: pass
``tb/limit_fails.sh``                             pass, every case fails with its named error
decap figures (``make decap-figures``)            bank 33,889 decaps, 135.5 pF, 0.459 uW; dispatch 11,356, 32.1 pF,
                                                  0.099 uW; top 87,914, 426.0 pF, 1.313 uW
================================================= =================================================================

The die's SLVT share is 4.3% at 1.05 GHz and 12.2% at 1.15 GHz, from the floorplan checks' counts of each level.

Not run
-------

No release run: ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout was not made, and it would stop on the ``tool:`` row. The runs above are on the build of commit 4ff75e8, and the commits after it change documents, records, layout pictures and ``runs/signoff.csv`` alone.

CI after the release
--------------------

The CI run of commit 034d144, on landing, passed 74 of 75 steps in 7,048 s and failed ``mutant proof fails on an observable mutant``: the case's edit still named line 117 of the completion engine, where ``read_drop`` was set before the park change, so the edit changed nothing and the proof script stopped, as it must. Commit 0f4b16d moves the edit to line 144; the proof then ends in a difference after 11 s. The frozen check of ``wgs_top_1150_meco`` was tried again with sign-off 1.6d (``--only frozen``) and gave the same error.

Commit 525ef48 adds the park test's bad inputs (run ``park-returns``). A CI run of it in a clean clone with an empty environment, with nothing else running, passed all 76 steps in 7,153 s. Its longest steps were the threshold test's bad inputs (1,804 s), the flow to routing (1,485 s), the producer-limit run's bad inputs (1,161 s) and the park test's (573 s).

CI passed at the landing of commit 962e722 in 6,968 s. Commit c6e57b7 changes the Interface, the plan and the READMEs alone (take times of completions during a search, the search's read rate and its bound). A CI run of it in a clean clone with an empty environment, with nothing else running, passed all 76 steps in 7,470 s, with the threshold test's bad inputs at 1,935 s, the flow to routing at 1,647 s, the producer-limit run's bad inputs at 1,200 s and the park test's at 643 s. On a fresh build of every level (``make -j2 all``) the frozen check of ``wgs_top_1150_meco`` was tried again with sign-off 1.6d and gave the same error, and ``make meco-top-frozen`` passed:

::

    OPEN  frozen       0 of 1 items passed, 6 s
            error run: frozen.start is the final layout itself
    PASS top layout: build/1150/wgs_top_meco/final.def is its base's
    abstract match: wgs_bank 168.21 x 168.21 um, 243 pins and 546 shapes of the released abstract, 0 differences

Earlier CI runs
---------------

A CI run of commit 4ff75e8 in a clean clone with an empty environment ran beside the sign-off runs at the lowest priority. When this record was written it had passed 54 steps, none had failed, and the threshold test's bad inputs were running, so it gives no time for CI alone. An earlier CI run of commit 0cf1a98 passed 54 steps and failed one, the floorplan target of the 1.15 GHz dispatch at 64.1%, which led to the in-flight table's change above; it was stopped before its end.
