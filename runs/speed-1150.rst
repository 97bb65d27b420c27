Run speed-1150
==============

The 1.15 GHz speed grade of the block: the released function with the key change, in the released outlines, pins, partition placement and channels, at a functional clock of 869 ps. ``make GRADE=1150`` builds it under ``build/1150`` beside the released design, from ``constraints/1150`` and ``flow/levels/1150``. This record keeps the baseline and each run that decided something. The plan's section The 1.15 GHz speed grade gives the budgets.

Baseline
--------

``make baseline-1150`` times the released layouts at 869 ps with the speed grade's constraints, setup at SS with extracted wires (commit c0b98e6):

============ ========= =========== ========== ======================================================
level        WNS (ps)  TNS (ps)    endpoints  worst classes (count, worst ps)
============ ========= =========== ========== ======================================================
ECO bank     -76.6     -9,412      530        winner tree 498 (-40.7), key update 23 (-76.6), scan
                                              ports 8 (-26.8), bank registers 1 (-31.0)
dispatch     -56.1     -2,909      165        completion ports and engine 53 (-53.6), in-flight
                                              table SRAM writes 26 (-56.1), launch ports 59 (-27.7)
top          -39.0     -519        34         top wire 32 (-39.0), scan ports 2 (-12.6)
flat         -76.3     -31,920     2,002      winner tree 1,724 (-40.4), key update 92 (-76.3),
                                              dispatch 150, top wire 30 (-32.0)
============ ========= =========== ========== ======================================================

The worst path of the key-change bank runs from ``u_bank_registers.fill_cap[0]`` through 25 cells of the new key function, placed into the frozen bank for 952 ps, to ``u_key_builder.key[9]``::

    265.4 ^ u_bank_registers.fill_cap[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    364.3 v u_bank_registers.fill_cap[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    410.7 ^ _11700_/Y (INVx1_ASAP7_75t_R)
    ...
    978.1 v eco_376/Y (AO21x2_ASAP7_75t_SL)
    -76.6   slack (VIOLATED)

No SRAM read and no clock-gate enable misses at any level.

Runs
----

Each row is a layout of the speed grade that decided the next change. Slack is the layout flow's routed figure at SS (setup) and FF (hold, func), unless the sign-off is named.

==== ================================================ ============= ============= ==================================
run  change                                           bank          dispatch      what it showed
==== ================================================ ============= ============= ==================================
1    released settings at 869 ps                      -104.7 ps     +14.2 ps      synthesis could not read the
                                                                                  speed grade's constraints, which
                                                                                  read the released ones, and built
                                                                                  for area: a ripple of OA332 cells
                                                                                  from ``batch_limit`` to
                                                                                  ``update_record`` (40 levels)
2    synthesis reads ``constraints/``                 -24.8 ps      +12.2 ps,     bank: scan_out ports -21.2 ps,
                                                                    hold -5.6 ps  chains ending in the record store
                                                                                  and behind group clock gates,
                                                                                  clocked 43 to 46 ps late; key
                                                                                  update -18.4 ps; winner tree -4.5
                                                                                  ps. Setup repair stopped at the
                                                                                  scan_out miss (over 4% of the
                                                                                  period)
3    chains end on the ungated flop nearest the pin;  +10.8 ps,     as run 2      the flops next to the ports are
     repair closes the ends within reach              hold -7.2 ps                clocked 25 ps early at FF, so
                                                                                  scan_out missed hold
4    chains end on an ungated flop not next to a      +1.6 ps,      +8.1 ps,      scan_out kept a 14 ps window
     port; timing ECO on the routed database, with    hold +0.6 ps  hold +4.7 ps  between setup and hold; a buffer
     buffers before ends that hold repair leaves                                  before the port cost 20 to 28 ps of
                                                                                  setup for 10 to 12 ps of hold
5    scan ports count part of the top's route for     sign-off      sign-off      the top clocked dispatch 50 ps
     hold; the ECO aims 6 ps of hold                  +33.0 ps,     +25.4 ps,     early at SS: its tree read the
                                                      hold +1.2 ps  hold +8.3 ps  released dispatch's port latency
6    the top's tree reads the speed grade's           as run 5      as run 5      flat timing passes; the frozen
     partitions; flat timing checks the credited                                  check failed, since placed afresh
     routes                                                                       117 of the bank's pins moved
7    pins copied from the released layouts; dispatch  +18.5 ps,     +21.2 ps,     with the slow corner's larger
     gives setup slack back as smaller cells          hold +8.7 ps  hold +10.7 ps credit in the layout's hold
                                                                    at 63.9%      session, the sign-off found -1.0
                                                                                  ps on a bank scan_in path; the
                                                                                  credit is now the FF figure
8    scan credits of half the route at the banks      see below     see below     the speed grade's top gave bank 0
                                                                                  a scan_in route of 26.2 ps at FF
                                                                                  against a 70% credit of 29 ps
==== ================================================ ============= ============= ==================================

Run 1 is why synthesis reads ``constraints/`` (tools README). The scan-chain ends, the hold credits and the dispatch settings are in ``flow/levels/1150`` and ``constraints/1150``, each with its figure.

Sign-off
--------

The whole sign-off of the three configurations with ``--record`` (wgs_dispatch_1150 at commit 383cd0e, wgs_bank_1150 at 223af24, wgs_top_1150 at the commit that records it), against the key-change layouts of release 1.3 timed at 869 ps:

=============================== ============== ============== ============== ==============================
figure                          wgs_bank_1150  wgs_dispatch   wgs_top_1150   baseline at 869 ps (bank,
                                               _1150                         dispatch, top)
=============================== ============== ============== ============== ==============================
verdict                         SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS   n/a
                                (29 checks)    (29 checks)    (30 checks)
setup slack, SS                 +22.9 ps       +24.0 ps       +27.3 ps       -76.6, -56.1, -39.0 ps
hold slack, FF                  +8.4 ps        +8.9 ps        +11.3 ps       n/a
power at TT, bench workload     43.0 mW        14.1 mW        197.6 mW       38.9, 12.7, 178.6 mW (1.05 GHz)
static drop, VDD and VSS        0.59%, 0.44%   0.32%, 0.38%   1.26%, 1.21%   0.45%, 0.29%, 1.14%
cell area                       3,599 um2      3,126 um2      3,487 um2      3,569, 3,118, 3,421 um2
utilization (floorplan check)   59.9%          63.9%          n/a            59.8%, 63.8%
SLVT share                      18.4%          3.0%           0%             6.8%, 1.4%, 0%
=============================== ============== ============== ============== ==============================

The last column gives the baseline's slack at 869 ps, and the other figures of the released key-change design at 1.05 GHz (run ``release-1.3``).

The top's 197.6 mW counts its partitions, against 178.6 mW for the released key-change top: 10.6% more for a clock 9.6% faster. Leakage at TT is 0.068 mW in a bank (0.028 mW in the released key-change bank, whose SLVT share is 6.8% against 18.4%), 0.011 mW in dispatch (0.007 mW) and 0.007 mW in the top's own cells, under 0.2% of each level's power. The drop at a bank's entry adds to 0.59% + 1.26% = 1.85% of the 3% per rail.

The worst setup paths now start or end at ports that pass the top without a register, against their budgets: ``scan_in[1]`` to a winner-tree register at the bank (+22.9 ps), and ``completion0_data[22]`` to ``u_completion_port0.incoming_count[6]`` at dispatch (+24.0 ps). The worst hold path of the bank is a scan hop in the winner tree (+8.4 ps). Dispatch's routed ECO gave 1,103 cells smaller sizes for setup slack beyond 5 ps, which kept it at 63.9%.

Flat timing and clock pins
--------------------------

``make GRADE=1150 flat-timing`` passes in both modes at SS, TT and FF, in the sign-off timer's delay model and with the joint-input term: setup +25.7 ps at SS (+16.1 ps with the term, in the winner tree of bank 0), hold +26.5 ps at SS and +8.6 ps at FF. Every copy times within 5 ps of its partition alone, and every partition's registers lie within the lateness that its constraints assume. The shortest credited routes at FF against their hold credits:

=============== ============== ==================== ===================
partition       link           shortest route (ps)  hold credit (ps)
=============== ============== ==================== ===================
u_bank0         scan_in        26.4                 20
u_bank0         scan_out       51.1                 23
u_bank1 to 3    scan_in        38.4 to 57.4         20
u_bank1 to 3    scan_out       57.9 to 76.6         23
u_dispatch      scan_in        62.7                 31
u_dispatch      scan_out       69.1                 35
u_dispatch      cluster inputs 10.3                 7
=============== ============== ==================== ===================

``make flat-scan-hold-route-fails`` gives a bank a scan_out credit of 200 ps and sees the check fail (``FAIL u_bank0 scan_out: shortest route 51.1 ps under the hold budget of 200``). ``make GRADE=1150 clock-pin-slews`` passes at SS, TT and FF, with 2.8 ps of margin at the banks' clock pins at FF.

Unchecked and open
------------------

- The hold credits rest on the speed grade's top as routed. A later build of the top is held to them by the flat timing's check, not by a constraint of the top.
- Bank 0's scan_in route of 26.4 ps at FF is the closest to its credit (20 ps).
