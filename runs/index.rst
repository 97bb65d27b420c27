Runs
====

One row for each run that decided something. Setup slack is at SS with 5% OCV and 30 ps of setup uncertainty in ``func``, hold at FF. Slack before the clock tree is with ideal clocks, and the routed figures are the sign-off command's. Area is the standard-cell area without macros.

====================== ============ ============= =============== ========== ========== ========== ======== ===== ============
run                    commit       level         stage reached   WNS (ps)   TNS (ps)   hold (ps)  overflow DRC   area (um2)
====================== ============ ============= =============== ========== ========== ========== ======== ===== ============
trial-netlist          8425f5b      wgs_bank      placement       +40.8      0          +2.3       0 (a)    n/a   2,958 (b)
trial-netlist          8425f5b      wgs_dispatch  placement       +57.2      0          -21.3      0 (a)    n/a   2,457 (b)
trial-netlist          8425f5b      wgs_top       placement       +42.0      0          +5.7       0 (a)    n/a   3,108
first-route            a096767      wgs_bank      GDS             +26.2      0          +10.5      0        0     3,602
first-route            a096767      wgs_dispatch  GDS             +35.2      0          +9.1       0        0     3,142
top-route              7ecadcd      wgs_top       GDS             +16.4      0          +7.1       0        0     3,335
signoff                c514f99      wgs_bank      sign-off PASS   +26.2      0          +10.5      0        0     3,602
signoff                c514f99      wgs_dispatch  sign-off OPEN   +35.2      0          +9.1       0        0     3,142
signoff                c514f99      wgs_top       sign-off FAIL   +16.4      0          +7.1       0        0     3,335
closure                06b4a78      wgs_bank      sign-off PASS   +41.1      0          +7.6       0        0     3,518
closure                06b4a78      wgs_dispatch  sign-off PASS   +30.9      0          +11.3      0        0     3,234
closure                06b4a78      wgs_top       sign-off PASS   +46.9      0          +5.6       0        0     3,413
eco                    06b4a78      wgs_bank_eco  sign-off PASS   +21.3      0          +8.4       0        0     3,569
eco                    06b4a78      wgs_top_eco   sign-off FAIL   +46.9      0          +5.6       0        0     3,413
release                0ec0cea      wgs_bank      release PASS    +41.1      0          +7.6       0        0     3,518
release                0ec0cea      wgs_dispatch  release PASS    +30.9      0          +11.3      0        0     3,234
release                0ec0cea      wgs_top       release PASS    +46.9      0          +5.6       0        0     3,413
release                0ec0cea      wgs_bank_eco  release PASS    +21.3      0          +8.4       0        0     3,569
release                0ec0cea      wgs_top_eco   release FAIL    +46.9      0          +5.6       0        0     3,413
release-1.1            02917d3      wgs_bank      release PASS    +41.1      0          +7.6       0        0     3,518
release-1.1            02917d3      wgs_dispatch  release PASS    +30.9      0          +11.3      0        0     3,234
release-1.1            02917d3      wgs_top       release PASS    +46.9      0          +5.6       0        0     3,413
release-1.1            02917d3      wgs_bank_eco  release PASS    +21.3      0          +8.4       0        0     3,569
release-1.1            02917d3      wgs_top_eco   release PASS    +46.9      0          +5.6       0        0     3,413
dispatch-area          0cb0730      wgs_dispatch  sign-off PASS   +36.5      0          +3.3       0        0     3,118
partition-clock-pins   e038158      wgs_top       sign-off (c)    +36.4      0          +8.2       0        0     n/a
release-1.2            9e0ce72      wgs_bank      release PASS    +41.1      0          +7.6       0        0     3,518
release-1.2            9e0ce72      wgs_dispatch  release PASS    +36.5      0          +3.3       0        0     3,118
release-1.2            9e0ce72      wgs_top       release PASS    +60.5      0          +5.0       0        0     3,421
release-1.2            9e0ce72      wgs_bank_eco  release PASS    +21.3      0          +8.4       0        0     3,569
release-1.2            9e0ce72      wgs_top_eco   release PASS    +60.5      0          +5.0       0        0     3,421
release-1.3            a36fdc9      wgs_bank      release PASS    +41.1      0          +7.6       0        0     3,518
release-1.3            a36fdc9      wgs_dispatch  release PASS    +36.5      0          +3.3       0        0     3,118
release-1.3            a36fdc9      wgs_top       release PASS    +60.5      0          +5.0       0        0     3,421
release-1.3            a36fdc9      wgs_bank_eco  release PASS    +21.3      0          +8.4       0        0     3,569
release-1.3            a36fdc9      wgs_top_eco   release PASS    +60.5      0          +5.0       0        0     3,421
speed-1150 baseline    c0b98e6      wgs_bank_eco  GDS (869 ps)    -76.6      -9,412     n/a        0        0     3,569
speed-1150 baseline    c0b98e6      wgs_dispatch  GDS (869 ps)    -56.1      -2,909     n/a        0        0     3,118
speed-1150 baseline    c0b98e6      wgs_top       GDS (869 ps)    -39.0      -519       n/a        0        0     3,421
speed-1150             383cd0e      wgs_dispatch  sign-off PASS   +24.0      0          +8.9       0        0     3,126
                       _1150
speed-1150             223af24      wgs_bank_1150 sign-off PASS   +22.9      0          +8.4       0        0     3,599
speed-1150             (d)          wgs_top_1150  sign-off PASS   +27.3      0          +11.3      0        0     3,487
release-1.4            25f0048      wgs_bank      release PASS    +41.1      0          +7.6       0        0     3,518
release-1.4            25f0048      wgs_dispatch  release PASS    +36.5      0          +3.3       0        0     3,118
release-1.4            25f0048      wgs_top       release PASS    +60.5      0          +5.0       0        0     3,421
release-1.4            25f0048      wgs_bank_eco  release PASS    +21.3      0          +8.4       0        0     3,569
release-1.4            25f0048      wgs_top_eco   release PASS    +60.5      0          +5.0       0        0     3,421
release-1.4            25f0048      wgs_bank_1150 release PASS    +22.9      0          +8.4       0        0     3,599
release-1.4            25f0048      wgs_dispatch  release PASS    +24.0      0          +8.9       0        0     3,126
                                    _1150
release-1.4            25f0048      wgs_top_1150  release PASS    +27.3      0          +11.3      0        0     3,487
spares-1150            19592ae      wgs_bank_1150 sign-off PASS   +22.7      0          +9.6       0        0     3,560
spares-1150            19592ae      wgs_dispatch  sign-off PASS   +19.3      0          +6.4       0        0     3,097
                                    _1150
spares-1150            19592ae      wgs_top_1150  sign-off PASS   +35.1      0          +6.9       0        0     3,461
spares-1150            19592ae      wgs_bank_1150 sign-off PASS   +24.6      0          +9.6       0        0     3,560
                                    _meco
spares-1150            19592ae      wgs_top_1150  sign-off OPEN   +35.1      0          +6.9       0        0     3,461
                                    _meco         (e)
release-1.6            4ff75e8      wgs_bank      sign-off PASS   +41.4      0          +7.9       0        0     3,518
release-1.6            4ff75e8      wgs_dispatch  sign-off PASS   +46.4      0          +3.0       0        0     3,042
release-1.6            4ff75e8      wgs_top       sign-off PASS   +37.9      0          +7.8       0        0     3,418
release-1.6            4ff75e8      wgs_bank_eco  sign-off PASS   +52.6      0          +7.9       0        0     3,572
release-1.6            4ff75e8      wgs_top_eco   sign-off PASS   +37.9      0          +7.8       0        0     3,418
release-1.6            4ff75e8      wgs_bank_1150 sign-off PASS   +21.3      0          +9.7       0        0     3,560
release-1.6            4ff75e8      wgs_dispatch  sign-off PASS   +19.4      0          +7.2       0        0     3,086
                                    _1150
release-1.6            4ff75e8      wgs_top_1150  sign-off PASS   +28.1      0          +10.1      0        0     3,519
release-1.6            4ff75e8      wgs_bank_1150 sign-off PASS   +20.9      0          +9.7       0        0     3,560
                                    _meco
release-1.6            4ff75e8      wgs_top_1150  sign-off OPEN   +28.1      0          +10.1      0        0     3,519
                                    _meco         (e)
====================== ============ ============= =============== ========== ========== ========== ======== ===== ============

(a) From a trial global route of the placed layout, not from a routed layout.
(b) Synthesized area less the macros' Liberty area (bank 15,066 um2 less 12,108 um2 of SRAM, dispatch 3,833 um2 less 1,376 um2).
(c) The slack, clocks and electrical checks alone, which passed, on the top rebuilt on the release 1.1 partitions.
(d) The commit that records the speed grade's sign-off, after 223af24. The baseline rows are the released layouts timed at 869 ps, setup at SS.
(e) Every check passed but frozen, which refuses a top whose layout the ECO leaves as its base, a ``tool:`` row of ``signoff/pending``.

Records:

- ``trial-netlist.rst``: the first full-size synthesis and placement of every level.
- ``first-route.rst``: the partitions routed, their outlines frozen, and their first sign-off failures closed.
- ``top-route.rst``: the top routed against the partitions' views, and the flat timing across the levels.
- ``bench.rst``: the testbench, coverage and mutants on the RTL.
- ``signoff.rst``: the whole sign-off of every level on the layouts that ``make`` builds.
- ``closure-ir.rst``: the top's static drop at the banks' entry, and the wider M8 and M9 straps.
- ``closure.rst``: every level to SIGNOFF PASS, dispatch's utilization, the flat timing of the budgets.
- ``eco.rst``: the bank key ECO, its sign-off and its checks.
- ``release.rst``: release 1.0, from a clean checkout with the release bars.
- ``flat-copies.rst``: why the bank copies timed apart in the flat timing, and the flat check held to each partition alone.
- ``release-1.1.rst``: release 1.1, the ECO top signed off, against release 1.0.
- ``dispatch-area.rst``: dispatch's area by class and unit, its completion-queue clock gates and the cluster inputs' hold budget.
- ``partition-clock-pins.rst``: the edge at each partition's clock pin, and the top's pin buffers that meet it.
- ``release-1.2.rst``: release 1.2, dispatch at 64% and the partition clock pins, against release 1.1.
- ``mutant-proofs.rst``: the proofs of the mutant check's survivors, and why six of them stand on reasoning.
- ``release-1.3.rst``: release 1.3, the second-return runs and the mutant proofs, against release 1.2.
- ``speed-1150.rst``: the 1.15 GHz speed grade: the baseline at 869 ps, each run that decided a change, and its sign-off.
- ``release-1.4.rst``: release 1.4, the 1.15 GHz speed grade beside the released design, against release 1.3.
- ``spares-1150.rst``: the 1.15 GHz grade with spare cells and decaps, its utilization windows, and the producer-limit change as a metal-only ECO.
- ``release-1.5.rst``: release 1.5, each new configuration's sign-off with its record; no release run was made.
- ``regfile-view.rst``: both banks routed against the kit's view of the register file, whose M4 supply bars stand 24 nm from its pins.
- ``park-returns.rst``: the hang on a returned launch that no cluster could take, the parked returns that mend it, and the park test failing on two broken copies of the RTL.
- ``handoff-corners.rst``: the partitions' hand-off constraints for each mode and corner, and their check.
- ``release-1.6.rst``: release 1.6, all ten configurations laid out and signed off again with the three mends.
