Flat timing of the bank copies
==============================

The flat timing of run ``closure`` gave the same winner-tree path four figures, one in each bank copy, and all of them below the bank's own: +11.1, +29.8, +1.9 and +25.0 ps worst setup at SS in ``u_bank0`` to ``u_bank3``, against +33.5 ps at the bank's final stage and +41.1 ps in its sign-off. In ``u_bank2`` one OR3 on the path (``u_winner_tree._14664_``, ``OR3x2_ASAP7_75t_SL``) took 49.2 ps, against 40.2 ps in ``u_bank0``. This record finds the cause, fixes the flat check at it, and measures what difference remains. Every figure below was read on the layouts that ``make`` built from commit 6fd37de in an empty build folder, at SS in ``func``, unless it names another corner.

The path side by side
---------------------

The path runs from ``u_group_winners.gen_group[31].winner[6]`` to ``u_winner_tree.gen_entry[39].gen_formed.gen_register.stored[7]`` through 18 gates. Read with the layout flow's timer, each column with the flow's own parasitics of the bank:

=========================================== ============== ============== ==============
figure                                      bank alone     flat u_bank0   flat u_bank2
=========================================== ============== ============== ==============
launch clock at the register                256.3 ps       449.0 ps       450.6 ps
capture clock at the register               1,169.9 ps     1,337.3 ps     1,338.7 ps
common-path pessimism removed               21.1 ps        46.5 ps        46.7 ps
capture less launch, after the removal      -17.3 ps       -17.3 ps       -17.3 ps
clock slew at the bank's root buffer input  14.2 ps        24.1 ps        27.4 ps
clock slew at its output, and below it      33.5 ps        33.5 ps        33.5 ps
derates, cells and wires                    0.95 / 1.05    0.95 / 1.05    0.95 / 1.05
data path, register output to D             721.6 ps       764.5 ps       773.5 ps
the OR3 arc, A fall to Y fall               40.3 ps        40.2 ps        49.2 ps
slack                                       +53.9 ps       +11.1 ps       +1.9 ps
=========================================== ============== ============== ==============

The clock is not the cause. The top's tree delivers a slower edge to each bank's clock pin than the bank's constraints assume (a BUFx2 driving the port), 20.7 to 27.6 ps against 14.2 ps, but the bank's root buffer restores it: below that buffer the slews agree to 0.02 ps. The top's part of the tree is common to launch and capture, the removal of common-path pessimism grows by exactly the top's share, and capture less launch is -17.3 ps in all three columns. The derates are the same. The whole difference lies in the data path.

The parasitics are not the cause. The OR3's output net ``u_winner_tree._05786_`` is read as the same RC tree in every copy: 4 pins (the OR3 output and three D pins), 16 nodes, 15 resistors, 2.703 fF. Its reduced load is the same pi model in both copies (C2 0.318 fF, Rpi 0.252 ohm, C1 3.915 fF), the arc's input slew is 16.55 ps in both, and the table gives 38.32 ps in both. Every copy's parasitics annotate all of its 23,123 inner nets.

The cause: the timer's joint-input term
---------------------------------------

``report_dcalc`` of the OR3 arc in ``u_bank2`` shows a line that the table does not: "Inputs that switch together: delay 8.550". The layout flow's timer adds by default a delay where it reckons that inputs of a gate switch together (``tools/flat_hooks.tcl`` names the setting). That term, 8.55 ps before the 5% derate, is the 9.0 ps of the OR3. The 43 ps by which the data path of ``u_bank0`` exceeds the bank alone are the same term on the path's OA332, OA331 and OA222 gates, about 7 ps each.

The term does not follow the design. With the same netlists, parasitics and timer:

============================================================= ======================= =======================
design linked (bank copies, scan_en held by case analysis)     term on the tree's       OR3 path slack
                                                               OA332 gates              (clock alone, no OCV)
============================================================= ======================= =======================
the bank alone                                                 no                       +131.9 ps
one, two or three bank copies under a wrapper                  no                       +131.9 ps
four bank copies under a wrapper                               yes                      +82.3 ps
four bank copies under a wrapper, scan_en free                 no                       +131.9 ps
the whole top (four copies, dispatch, the top's logic)         yes                      +91.1 ps
============================================================= ======================= =======================

Those five rows were timed with the clock alone (no uncertainty, derates or port delays), so the slacks are larger than the others in this record. The gates, their nets and their arrival times are the same in every row: only how many copies are linked, and whether scan_en is held, turn the term on. It then falls on some copies' paths more than others, which is the 9 to 32 ps spread between copies. The sign-off command's timer, OpenSTA in an OpenROAD session, has no such term: timed there, the bank alone gives +58.8 ps on the OR3 path, where the flow's timer with the term off gives +58.8 ps and with it on +53.9 ps. With the term off, the flow's timer gives +58.8 ps on that path in every copy and in the bank alone, and +34.6 ps worst in each.

This is the timer's own behaviour, not the design's or the flow's: a gate's delay inside one bank depends on how many other banks are linked beside it. It stood in ``signoff/pending`` as the project's own ``tool:`` row ``flat_timing:joint_inputs`` until release 1.2, which removed the row: the flat check passes in both delay models, so the row listed no miss.

The fix, in the flat check
--------------------------

``make flat-timing`` now (commits 7051f43 and 2e0c2d9):

- times in the sign-off timer's model, table delays alone, and then times the whole block again with the joint-input term, which it must meet too;
- times each partition alone before each session (``flow/top/own_timing.tcl``), in the same mode and corner, with its own constraints, parasitics and delay model, on the paths between its own registers;
- fails where a copy's paths between its own registers time more than 5 ps apart from its partition alone.

All five sessions pass. Every copy agrees with its partition alone to within 0.05 ps:

============================ =========== =========== =========== =========== =========== ===========
check                        u_bank0     u_bank1     u_bank2     u_bank3     bank alone  dispatch,
                                                                                         flat/alone
============================ =========== =========== =========== =========== =========== ===========
setup at SS, func            +34.6       +34.6       +34.6       +34.6       +34.6       +24.2/+24.2
setup at TT, func            +289.1      +289.1      +289.1      +289.1      +289.1      +294.6/+294.6
hold at SS, func             +25.7       +25.7       +25.7       +25.7       +25.7       +32.2/+32.2
hold at FF, func             +9.8        +9.8        +9.8        +9.8        +9.8        +12.1/+12.1
============================ =========== =========== =========== =========== =========== ===========

The whole block's worst figures: setup +24.2 ps at SS (in dispatch), hold +25.3 ps at SS and +7.7 ps at FF; with the joint-input term, setup +1.9 ps at SS (the ``u_bank2`` path above) and the same hold. With the ECO bank in all four copies (``make flat-timing-eco``): setup +6.7 ps at SS, each copy equal to the ECO bank alone, and +6.4 ps with the term; hold +25.3 ps at SS and +7.7 ps at FF.

``make flat-agreement-fails`` (in CI) shows the new check failing on two bad inputs::

    flat timing against a bank alone with 10 ps of setup uncertainty: failed as expected: flat func ss: FAIL u_bank0 setup: flat 34.6 ps and the partition alone 54.6 ps differ by more than 5 ps
    flat timing with the joint-input term throughout: failed as expected: flat func ss: FAIL u_bank2 setup: flat 1.9 ps and the partition alone 33.5 ps differ by more than 5 ps

The first is the bank's constraints with 10 ps of setup uncertainty in place of 30 (``tests/cases/flat_agreement_bad``), constraints kinder than what the top gives. The second is the old setting, the term on in both sessions.

The bank's constraints are unchanged: the clock that the top delivers times the bank's own paths exactly as the bank's constraints do, so the released bank and the ECO's start stay as signed off.

What remains: the two extractions
---------------------------------

The bank's own sign-off reads +41.1 ps where the flow, and now the flat check, read +34.6 ps. The flow's timer with the sign-off's own parasitics (``build/signoff/wgs_bank/parasitics/SS.spef``) reads +41.0 ps, so the 6.4 ps lie in the extraction. The flow's extraction gives the bank 36,862.8 fF of wire where the sign-off's gives 34,433.7 fF, 7.1% more; the OR3's net above is 2.703 fF and a tree of 16 nodes in the flow's file, 2.718 fF and 10 nodes in the sign-off's. For the ECO bank the same comparison reads +6.7 ps with the flow's parasitics and +21.1 ps with the sign-off's (sign-off +21.3 ps): its worst path, from the fill cap into the key, has 25 gates, each 0.1 to 2.3 ps faster with the sign-off's file, and the ECO bank's wire is 38,449.3 fF against 35,916.2 fF, also 7.1% more. The flow's extraction is the stricter one, so the flat check errs on the safe side of the sign-off.

Not done
--------

The cause inside the timer, why four copies turn the term on and three do not, was not found; only its effect was measured. The flat check was not ported to the sign-off's timer itself: there the flat script's clock-arrival reports came back empty, and its run took 1.5 minutes a session against 6 seconds.
