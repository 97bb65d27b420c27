Closure of every level
======================

Every level was rebuilt by ``make`` at its pinned thread count (eight for the partitions, four for the top) from an empty build folder, and each was given a whole sign-off run with ``--record``. The bank's layout is that of commit 1216d4c, dispatch's that of commit 06b4a78, and the top was built on those partitions' views. All three runs say SIGNOFF PASS::

    SIGNOFF PASS wgs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wgs_dispatch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wgs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================= ============== ============== ==============
figure                        wgs_bank       wgs_dispatch   wgs_top
============================= ============== ============== ==============
setup slack, SS               +41.1 ps       +30.9 ps       +46.9 ps
hold slack, FF                +7.6 ps        +11.3 ps       +5.6 ps
utilization                   59.6%          65.5%          n/a
power (SRAM estimates incl.)  38.8 mW        13.8 mW        179.6 mW
static IR drop                0.45%          0.31%          1.14% VDD, 1.10% VSS
clock skew                    22.3 ps        10.3 ps        9.4 ps
port-register skew            4.5 ps         4.4 ps         3.7 ps
clock latency, SS             241 ps         200 ps         421 ps
lines, branches covered       100%, 100%     100%, 100%     100%, 99.7%
mutants caught, all/control   28/30, 17/20   29/30, 20/20   30/30, 18/20
router DRC, DRC deck, LVS     clean          clean          clean
============================= ============== ============== ==============

The classes of the earlier failures and what closed each follow.

Dispatch's in-flight table
--------------------------

The earlier run failed its rtl check because the low 256 x 64 SRAM of the in-flight table drove no output. Dispatch now sends a returned launch again from the table, which reads both SRAMs, so the check's synthesis keeps both::

    rtl        pass  macros: 150 of 150 macro inputs proved equal to the RTL

The returned-launch logic added about 1,250 synthesized cells inside the frozen outline, and the first layout of it reached 66.1% utilization, outside the floorplan check's window of 62 to 66%. Hold repair had padded the completion inputs, scan hops and SRAM inputs with 1,202 BUFx2 and BUFx4 cells, chains of three or four on each completion input bit. The repair stages of dispatch now may use the kit's hold buffers (HB1 to HB4):

=================== ============== ==============
figure              before         after
=================== ============== ==============
hold cells          1,202          867
hold cell area      106 um2        61 um2
routed cell area    3,316 um2      3,271 um2
utilization         66.1%          65.5%
setup, flow's own   +38.3 ps       +22.0 ps
hold at FF          +12.2 ps       +12.1 ps
=================== ============== ==============

Setup lost 16 ps by the flow's report (+30.9 ps at sign-off), on a path of the completion credit counters that no hold cell lies on. The placement around it changed with the repair.

A duplicate name in the netlist
-------------------------------

The first whole run of the bank on this session's build failed eight checks::

    ERROR rtl          0 of 1 items passed, 19 s
            error run: yosys exited with 1: .../layout/final.v:52473: ERROR: Cannot add cell `\sram_clock_feed_0' because
            a signal with the same name was already created at .../layout/final.v:10777.7-10777.24!
    FAIL  parasitics   0 of 3 items passed, 192 s
            fail SS: 8 of 23364 loaded nets have no or partial parasitics (unrouted or open?): sram_clock_feed_0, ...

The clock-tree stage gave each SRAM clock feed buffer and the net that it drives the same name. The layout database keeps instances and nets apart, but a Verilog netlist does not. The buffers are now ``sram_clock_feed_buffer_N`` (commit 1216d4c), and the layout is otherwise the same. Dispatch has the same buffers and was rebuilt with the fix before its run.

Top IR drop
-----------

The whole top run confirms the run ``closure-ir``::

    ir         pass  drop/VDD: 1.1354 % (at most 2), 7.95 mV at u_bank1 (323.121, 264.102)
    ir         pass  drop/VSS: 1.0971 % (at most 2), 7.68 mV at u_bank0 (84.105, 263.718)

With each bank's own 0.45%, the worst rail sees 1.59% against the 3% limit.

Budgets between levels
----------------------

``make flat-timing`` times the routed levels flat, with each level's parasitics on every copy, in one session a mode and corner. All five sessions pass::

    flat func ss: setup: worst slack 1.874877 ps, total negative slack 0.00 ps
    flat func ss: hold: worst slack 25.334381 ps, total negative slack 0.00 ps
    flat func ff: hold: worst slack 7.65982 ps, total negative slack 0.00 ps
    flat func ss: port registers: 2866, clock arrival 413.3 to 426.5 ps, spread 13.2 ps (target 30)
    flat func ss:   u_dispatch cluster_out  520 links, route   50.6 (budget 62), lateness   -5.2 to   +1.4 (budget -15 20)

========================================== ================ ================
figure                                     before           now
========================================== ================ ================
port registers across levels, SS           65 ps            13.2 ps
bank's own port registers, SS              33.9 ps          4.5 ps
top's route to dispatch's launch outputs   76 ps (30 ps     50.6 ps (62 ps
                                           budget)          budget)
flat setup at SS, func                     +10.1 ps         +1.9 ps
flat hold at FF                            +11.0 ps         +7.7 ps
========================================== ================ ================

The top's tree balances each partition's clock pin by its port registers, and dispatch's constraints carry the top's measured route and lateness with a margin. The flat script was seen to fail on a bad input (``make flat-timing-fails``, 330 ps of setup uncertainty)::

    flat timing with 330 ps of setup uncertainty: failed as expected: flat func ss: FAIL setup misses by -298.125122 ps

The worst flat setup path lies inside ``u_bank2``, in the winner tree, at +1.9 ps against +33.5 ps for the bank alone. The same path in ``u_bank0`` has +11.1 ps. Both copies read the same netlist and parasitics, and the input slew and load of each cell on the path are equal, yet one OR3 on it takes 49.2 ps in ``u_bank2`` and 40.2 ps in ``u_bank0``. The cause was not found. The figure passes, but with little margin, and is the one weak point of the flat timing.

*Note added later:* the cause was found in run ``flat-copies``: a joint-input delay that the layout flow's timer adds to the bank's gates when four bank copies are linked, and not in the bank alone. The flat check now times in the sign-off timer's model and holds every copy to its partition alone.

Refresh sweep and the tail
--------------------------

The bench's sweep run (pressure crossing level 1 every 1,000 cycles, an idle leaf at node 2047) passes on every level: the leaf launched 2,200 cycles after the depth-shift write, inside its bound. The tail is kept as stored state that no output depends on (design review, row Q5).

The key ECO
-----------

See the run ``eco`` for the ECO's own sign-off. Flat timing with the ECO bank in all four copies (``make flat-timing-eco``) passes all five sessions, with setup +6.4 ps at SS and hold +7.7 ps at FF.

Not run
-------

The drop at the bank entries is sign-off's model of a hardened block's current, all on one node of each pin strap. The flat timing difference between bank copies is not explained.
