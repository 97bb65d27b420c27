Release 1.1
===========

Release 1.1 is commit 02917d3 (tag ``v1.1`` in the repository where it was made). It closes the two findings that stood between release 1.0 and a finished late ECO: the ECO top's frozen check (run ``eco``, design review row Q6) and the bank copies that timed apart in the flat timing (run ``flat-copies``, row Q7). No design file changed: the RTL, the constraints and the layout flow are those of release 1.0, so every layout is the one that release 1.0 built.

The release run was made from a clean checkout of commit 02917d3 in an empty build folder, with a copy of the locked limits beside it, with ``make signoff SIGNOFF_ARGS=--release``. It rebuilt every level and the key ECO to GDS at the pinned thread counts, ran the sign-off command with the release bars on all five configurations (the three partitions side by side on 5 cores each, then the two tops on 7 cores each), each compared with the figures recorded in ``runs/signoff.csv``, and then the project's own checks. It took 71 minutes and ended with exit 0.

Before it, a whole sign-off run of each configuration on the layouts built from commit 6fd37de in an empty build folder gave the same verdicts and figures. No figure moved, so none was recorded again.

Verdicts
--------

::

    SIGNOFF PASS wgs_dispatch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wgs_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wgs_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wgs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS wgs_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Against release 1.0 (run ``release``):

=============================== ============ ============ ============ ============ ====================
figure                          wgs_bank     wgs_dispatch wgs_top      wgs_bank_eco wgs_top_eco
=============================== ============ ============ ============ ============ ====================
verdict, release 1.0            PASS         PASS         PASS         PASS         FAIL (frozen)
verdict, release 1.1            PASS         PASS         PASS         PASS         PASS
setup slack, SS                 +41.1 ps     +30.9 ps     +46.9 ps     +21.3 ps     +46.9 ps
hold slack, FF                  +7.6 ps      +11.3 ps     +5.6 ps      +8.4 ps      +5.6 ps
static IR drop                  0.45%        0.30%        1.14%        0.45%        1.14%
power                           38.8 mW      13.8 mW      179.6 mW     38.9 mW      179.8 mW
mutants caught, all/control     93%, 85%     97%, 100%    100%, 90%    93%, 85%     100%, 90%
=============================== ============ ============ ============ ============ ====================

Every figure equals release 1.0's. The record check of each run compared its figures with ``runs/signoff.csv``::

    record     pass  0 figures are not in runs/signoff.csv (--record writes them)
    record     pass  0 recorded figures were not measured

The ECO top's configuration has no frozen section any more (run ``eco``, note), so its frozen check has nothing to judge::

    N/A   frozen       the configuration freezes nothing

The bank's pins, pin order, outline, placement and clock tree are held by the ECO bank's own frozen check, which passed in this run, and its abstract by ``make eco-top-frozen`` in CI.

The project's own checks
------------------------

All passed in the same run: flat timing across the levels and with the ECO bank, scan shift through every chain of both designs, the four-state simulation, the flow checks and the floorplan and scan targets of every level, and equivalence of every level and of the ECO bank. The flat timing now holds each copy to its partition alone (run ``flat-copies``):

========================================= ======================== ========================
flat timing, func                         release 1.0              release 1.1
========================================= ======================== ========================
setup at SS, sign-off timer's delay model not timed                +24.2 ps (dispatch)
setup at SS, with the joint-input delay   +1.9 ps (u_bank2)        +1.9 ps (u_bank2)
bank copies, setup at SS                  +1.9 to +29.8 ps with    +34.6 ps in each, the
                                          the joint-input delay,   bank alone +34.6 ps
                                          the bank alone not timed
hold at SS / FF                           +25.3 / +7.7 ps          +25.3 / +7.7 ps
setup at SS with the ECO bank             +6.4 ps                  +6.7 ps (+6.4 ps with
                                                                   the joint-input delay)
========================================= ======================== ========================

Release 1.0's flat timing ran with the joint-input delay throughout, so its +1.9 ps and release 1.1's +1.9 ps with that delay are the same path and figure.

Open
----

``signoff/pending`` holds no row for the five configurations. Its one row is the project's own, ``flat_timing:joint_inputs``, a ``tool:`` row for the layout flow's timer, which adds a joint-input delay to the bank's gates only when four bank copies are linked (run ``flat-copies``). The flat check meets that delay as well, and its cause inside the timer was not found.

Dispatch's utilization stays 65.5% against the 64% of the requirements, in the outline frozen at RTL freeze (README). The lock and the targets are unchanged.
