Release 1.0
===========

The release run was made from a clean checkout of commit 0ec0cea in an empty build folder with ``make signoff SIGNOFF_ARGS=--release``, which rebuilt every level and the key ECO to GDS at the pinned thread counts and then ran the sign-off command with the release bars on all five configurations, three partitions side by side and then the two tops, each compared with the figures recorded in ``runs/signoff.csv``. A first attempt with ``--record`` as well stopped every sign-off run at once ("CI and releases compare figures with the record"), after a rebuild of 18 minutes in which all the project's own checks passed.

Verdicts
--------

::

    SIGNOFF PASS wgs_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wgs_dispatch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wgs_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wgs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL wgs_top_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

=============================== ============ ============ ============ ============ ============
figure                          wgs_bank     wgs_dispatch wgs_top      wgs_bank_eco wgs_top_eco
=============================== ============ ============ ============ ============ ============
setup slack, SS                 +41.1 ps     +30.9 ps     +46.9 ps     +21.3 ps     +46.9 ps
hold slack, FF                  +7.6 ps      +11.3 ps     +5.6 ps      +8.4 ps      +5.6 ps
static IR drop                  0.45%        0.30%        1.14%        0.45%        1.14%
power                           38.8 mW      13.8 mW      179.6 mW     38.9 mW      179.8 mW
mutants caught, all/control     93%, 85%     97%, 100%    100%, 90%    93%, 85%     100%, 90%
=============================== ============ ============ ============ ============ ============

Every figure of the partitions and of the top equals the closure and ECO runs' (runs ``closure`` and ``eco``), so the layouts that ``make`` builds from a clean checkout are those that were signed off. The record check of each run compared its figures with ``runs/signoff.csv``, for example::

    record     pass  0 figures are not in runs/signoff.csv (--record writes them)
    record     pass  0 recorded figures were not measured

The project's own checks passed in the first attempt on the same commit and build: flat timing across the levels and with the ECO bank, scan shift through every chain of both designs, the four-state simulation, the flow checks and the floorplan and scan targets of every level, and equivalence of every level and of the ECO bank.

Open
----

The ECO top passed 30 checks, its record included, and failed its frozen check alone::

    frozen     error run: frozen.start is the final layout itself

The ECO leaves the top's own layout as signed off, and the check refuses a start equal to the final layout. The pending list holds it as a ``tool:`` row (run ``eco``), and a release fails on any open item. Release 1.0 therefore signs off the released design (wgs_bank, wgs_dispatch, wgs_top) and the ECO bank, and not the ECO top.

*Note added later:* the frozen failure above is not a fault of the sign-off command. The configuration asked a frozen check of a top whose layout the ECO does not change; the command refuses a start equal to the final layout on purpose. Release 1.1 removes that section and the ``tool:`` row (run ``release-1.1``). What this run saw is left as it was.
