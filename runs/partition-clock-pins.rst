Edge at the partitions' clock pins
==================================

Each partition is closed with its ``clk`` port driven from a BUFx2 (``set_driving_cell`` in its constraints, left out only while its timing views are written). The edge that this gives at the port is part of the partition's clock budget: the partition's clock latency, and the timing views that the top's sign-off reads, rest on it. The top's tree of release 1.1 drove each partition pin from a leaf buffer of its own, 16 to 62 um from the pin, and at every corner the banks got a slower edge than they assume. Inside each bank the root buffer restores the edge, so the banks' own paths were not at fault (run ``flat-copies``), but their latency and views did not hold on the top as built. Dispatch met its edge at SS and TT and missed it at FF by 0.2 ps.

All figures below are the latest slew of either edge, in the sign-off timer's delay model, with each level's extracted parasitics. The assumed edge is read on each partition alone (routed netlist and parasitics, its own constraints in ``func`` with the role of the corner), at the loads behind its ``clk`` port. The top's edge is read flat, at the same loads inside each copy. The top alone with the partitions' timing views reads 0.1 to 0.2 ps lower at every pin. Before is the release 1.1 top, after is the top rebuilt on the release 1.1 partitions with the change below (run ``partition-clock-pins``).

============ ========= ========================= ========================= =========================
pin          assumed   SS before, after (ps)     TT before, after (ps)     FF before, after (ps)
             by
============ ========= ========================= ========================= =========================
u_bank0      wgs_bank  24.06, 10.26              17.16, 7.22               13.69, 5.71
u_bank1      wgs_bank  27.63, 10.03              18.80, 6.82               14.40, 5.29
u_bank2      wgs_bank  27.36, 10.04              18.78, 7.05               14.49, 5.57
u_bank3      wgs_bank  21.18, 9.90               16.52, 6.72               14.63, 5.21
u_dispatch   dispatch  15.57, 9.46               10.88, 6.50               8.65, 5.16
============ ========= ========================= ========================= =========================

============== ========== ========== ==========
assumed edge   SS (ps)    TT (ps)    FF (ps)
============== ========== ========== ==========
wgs_bank       14.17      9.38       6.93
wgs_dispatch   16.68      11.10      8.25
============== ========== ========== ==========

Cause and fix
-------------

The tree builder took the partition pins as sinks and hung each on a leaf that also drove the wire to the pin. A 40 um wire is about 8 fF, and at that load no buffer of the kit has an edge as fast as a BUFx2 into the 0.8 fF of the bank's root buffer. Moving and sizing those leaves after the tree was tried first, on estimated wires. It gave 12.4 ps at SS and 6.5 ps at FF, too little margin, because the leaves' input wires then ran 60 to 107 um from their branch (input slews of 77 to 90 ps at SS). It also clocked the top's registers 23 ps later against the partitions, outside the bank's budget.

The clock tree stage now puts a BUFx12f against each partition's ``clk`` pin before the tree is built (2.3 to 3.0 um from the pin after legalization), and holds it and its net from repair. The tree builder then balances each pin buffer's input as a sink that carries the buffer's delay and the partition's latency, and builds its own leaves to it with normal input slews (45 to 50 ps at SS). The pin buffer adds a stage in front of each partition, so the tree reaches the pin buffers where it used to reach the pins, and the top's registers are clocked later to match.

From the top's clock report (top alone, final stage):

=========================== ======================== ========================
clock arrival (ps)          SS before, after         FF before, after
=========================== ======================== ========================
top registers, mean         418.7, 449.5             238.5, 257.0
bank pins                   176.6 to 180.1,          100.2 to 104.9,
                            210.1 to 214.3           119.4 to 128.1
dispatch pin                220.3, 243.9             125.3, 141.0
=========================== ======================== ========================

The partitions' registers moved earlier against the top's. Dispatch's moved most, by about 9 ps. From the flat timing, as lateness of the port registers against the top's mean:

==================================== ================ ================= ==========
link                                 before (ps)      after (ps)        budget (ps)
==================================== ================ ================= ==========
bank scan ports, SS                  -3.5 to +3.2     -6.9 to +0.2      -15 to 20
bank scan ports, FF                  -4.7 to +3.9     -6.9 to +5.9      -15 to 20
dispatch cluster links, SS           -5.3 to +1.4     -14.8 to -8.1     -20 to 15
dispatch cluster links, FF           -7.6 to +1.1     -11.4 to -2.8     -15 to 15
port registers of all levels, SS     13.2 spread      19.7 spread       30
==================================== ================ ================= ==========

Results
-------

Top's final stage: setup +25.1 ps at SS (was +34.0), hold +10.5 ps at FF (was +8.6), 21,496 cells (was 21,252, most of the difference being hold buffers added at global route), router DRC 0.

``make clock-pin-slews`` (new, in CI) times each partition alone and the top, flat and alone, at SS, TT and FF, and fails on a slower edge at any partition pin, a missing pin or an unread figure::

    clock pin ff flat: u_bank0    5.71 ps rise, 5.71 ps fall, against 6.93 ps assumed by wgs_bank, margin 1.22 ps
    clock pin ff flat: u_dispatch 5.16 ps rise, 4.91 ps fall, against 8.25 ps assumed by wgs_dispatch, margin 3.09 ps
    clock pin ff flat: 0 failed

The smallest margin is 1.22 ps, at ``u_bank0`` at FF. Run on the release 1.1 top, the check fails at every bank pin at every corner and at dispatch at FF::

    clock pin ff flat: FAIL u_dispatch/clk: 8.65 ps, slower than the 8.25 ps that wgs_dispatch assumes
    clock pin ff flat: 5 failed

``make clock-pin-slews-fails`` (in CI) runs it at SS against the bank's constraints without their port drivers, an ideal edge (``tests/cases/clock_pin_bad``), and passes only on the failure::

    clock pin edges against a bank that assumes an ideal edge: failed as expected: clock pin ss top: FAIL u_bank0/clk: 10.25 ps, slower than the 0.22 ps that wgs_bank assumes

``make flat-timing`` passes all five sessions: setup +24.2 ps at SS (+1.9 ps with the joint-input term, in ``u_bank2``'s winner tree, both as before), +170.5 ps at TT, hold +25.7 ps at SS and +9.8 ps at FF. Every copy agrees with its partition alone within the 5 ps limit. ``make flat-timing-eco`` passes as well: setup +6.7 ps at SS (+6.4 ps with the term), hold +25.8 ps at SS and +9.8 ps at FF. The shortest cluster input route is 24.7 ps at SS and 11.2 ps at FF, unchanged.

The top's sign-off, slack, clocks and electrical alone, passes all three (SIGNOFF PARTIAL, since the other checks were left out):

==================================== ============== ==============
sign-off figure                      release 1.1    after
==================================== ============== ==============
setup slack, SS                      +46.9 ps       +36.4 ps
hold slack, FF                       +5.6 ps        +8.2 ps
clock latency, SS                    421.2 ps       452.4 ps
clock skew                           9.4 ps         8.7 ps
port skew                            3.7 ps         3.2 ps
clock slew at registers, TT          25.8 ps        24.8 ps
==================================== ============== ==============

::

    PASS  electrical   13 of 13 items passed, 224 s
    PASS  slack        36 of 36 items passed, 224 s
    PASS  clocks       10 of 10 items passed, 510 s
    figures: period_ns=0.952 setup_slack_ns=0.036428 hold_slack_ns=0.008186

Not run: the top's whole sign-off (only slack, clocks and electrical), the ECO top's sign-off, the hand-off views' own checks, equivalence and scan shift of the rebuilt top, and ``make ci``. The partitions were not rebuilt, since neither changed. The balance of the tree builder against the pin buffers is about 7 ps earlier for the partitions than it was against the pins, already at the clock tree stage, and that was not corrected. The integration notes' table of clock arrival (Integration notes, section Clock and reset) still gives the release 1.1 figures.

On the layouts of release 1.2, with dispatch's completion-queue clock gates and the top rebuilt on it (commit 1b4abc9), ``make clock-pin-slews`` passes at every corner. Dispatch's own clock port now sees a slower edge from its BUFx2, since its clock tree changed (18.53, 12.12 and 8.78 ps at SS, TT and FF), and its pin gets 10.30, 7.12 and 5.63 ps. The bank pins get 9.56 to 9.99, 6.65 to 6.74 and 5.09 to 5.32 ps, and the smallest margin is 1.62 ps, at ``u_bank2`` at FF.

The missing-pin path had no bad input until after release 1.2 was built. Run on the routed top of commit 1b4abc9 with bank 0's ``clk`` pin left unconnected (``tests/cases/clock_pin_missing``), the check passed: the open pin, and flat the loads behind it, read a slew of 0 ps, which is no slower than any assumed edge::

    clock pin ss flat: u_bank0    0.00 ps rise, 0.00 ps fall, against 14.17 ps assumed by wgs_bank, margin 14.17 ps
    clock pin ss flat: 0 failed

The check now fails on a pin that carries no ``clk`` or reads no edge, and ``make clock-pin-slews-missing-fails`` (in CI) passes only on that failure::

    clock pin edges with bank 0's clk pin unconnected: failed as expected: clock pin ss top: FAIL no edge at u_bank0/clk: u_bank0/clk carries no clk
    clock pin ss flat: FAIL no edge at u_bank0/clk: u_bank0/clkbuf_0_clk/A carries no clk

``make clock-pin-slews`` still passes at every corner on the same layouts, with the same figures.
