Hand-off constraints by corner
==============================

Each partition was handed off with one SDC per mode, written with the slow corner's role. The partitions' constraints choose the top's route, hold credit and clock lateness by corner, and sign-off reads them once for each corner. The handed-off files therefore carried the slow figures at TT and FF too. At FF the cluster inputs of dispatch got a hold input delay of -1 ps where sign-off read -8 ps (the FF budget of 7 ps less 15 ps of lateness), 7 ps more hold credit than the top guarantees, against a signed-off FF hold margin of +3.3 ps in the released dispatch.

Mend
----

``flow/handoff.sh`` now writes each partition's constraints once for each mode and corner (``CELL_func_ss.sdc``, ``_tt``, ``_ff``, and the same for ``shift``), each with that corner's role, after that corner's parasitics, in the timer that sign-off uses. The reference register of each port budget is then the one that the timer picks on the same parasitics. The top's constraints have no figure that depends on the corner, so the top keeps one file for each mode (Integration notes, section Views).

Check
-----

``scripts/handoff_check.py`` (``make handoff-check-LEVEL``, run by every partition's hand-off rule) reads, for each mode and corner of the level's sign-off configuration, the level's constraints as sign-off reads them on the routed layout and the handed-off file, and compares every port's delays, clock, reference register, load and driver, and the clock, case-analysis and derate lines. It fails on a difference, a missing file, a failed session or a line that it cannot read.

=========================================================== ==========================================================
hand-off                                                    result
=========================================================== ==========================================================
dispatch, one slow-role file per mode (the files as they    FAIL, 0 of 6 (no file for any corner)
were)
the slow-role file copied under each corner's name          FAIL, 0 of 6, 1,924 differing lines in each mode and corner
dispatch, one file per mode and corner                      PASS, 6 of 6
bank, one file per mode and corner                          PASS, 6 of 6
``make handoff-check-fails`` (slow role at every corner, a   each fails as expected
missing corner, an unreadable line)
=========================================================== ==========================================================

Lines that it printed on the slow-role file::

    FAIL wgs_dispatch func FF: completion0_data[0] set_input_delay -min -add_delay: sign-off -8 ... | hand-off -1 ...
    FAIL wgs_dispatch func FF: completion0_credit set_output_delay -min -add_delay: sign-off -15 ... | hand-off -20 ...
    FAIL wgs_dispatch func TT: completion0_data[0] set_input_delay -min -add_delay: sign-off -5 ... | hand-off -1 ...

In the full build of run ``release-1.6`` the check passed 6 of 6 on every partition of both speed grades and both ECO banks.

Not checked: sign-off extracts its own parasitics, and on them it can pick a neighbouring register as a budget's reference. A comparison of the handed-off figures with the constraints that sign-off records found every delay equal at every mode and corner of dispatch and the reference register different in all six, which the check, on the level's own parasitics, cannot see. The top's reference registers are chosen at SS without parasitics, and the check does not cover the top.
