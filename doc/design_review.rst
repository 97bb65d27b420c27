Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it. A second set of cases came from a later reading of the plan, and rows F1 to F4 from a reading of the records, constraints and checks of release 1.1, rows G1 and G2 from the survivors of release 1.2's mutant runs, and rows S1 to S7 from a reading of the plan's section on the 1.15 GHz speed grade against the requirements alone. Rows H1 and H2 hold what the speed grade's release asked of the README. Rows J1 and J2 come from a reading of release 1.4's records, rows K1 to K8 from a reading of the plan's sections on spare cells and the metal-only ECO against the requirements alone, and rows L1 to L8 from a reading of the plan's section on returned launches and the Interface's rules on them against the requirements alone. Each finding below held for the plan. The last column names the test or run that covers it, and says where that cover is not complete.

========= ========================================================== ======== ==================================================== ========================================
finding   failing case                                               severity fix                                                  cover
========= ========================================================== ======== ==================================================== ========================================
R1        Only key rows were cleared after reset, so a record from   high     Every record word and key row is written with 0      bench run ``reset``; four-state
          before the reset or from power-up (unknown fill, base and           after reset, the group winners and tree reset to key simulation (``make xcheck``)
          stride) launched garbage after the first node write.                0, and a bank reports ready only then.
R2        Dispatch left reset two cycles after ``rst_n``, so a       high     ``rst_n`` resets both ends of every link. Completion bench runs ``reset`` and ``completion``
          cluster's first launch credits were lost, and a block-only          credits are given only when the block is ready,
          reset left stale credits and tags.                                  launch credits are counted after the first
                                                                              completion credit, and a completion with a free tag
                                                                              is dropped with its credit returned.
R3        Dispatch's M5 supply pins and the top's M7 straps both run high     Horizontal top M6 straps over dispatch join its M5   the top's grid check and the flow's
          vertically, so dispatch was never joined to the top grid.           pins to the M7 straps.                               supply check (run ``top-route``)
R4        A 15-cycle loop gives exactly 250 launches per 1,000       high     The loop is 12 cycles (13 at most), the key builder  bench runs ``relaunch`` (13 cycles) and
          cycles with no contention, and one update in the wrong              is one stage, and the router keeps the slot before a ``workload`` (377 per 1,000 cycles)
          slot drops the rate below it.                                       due pick free.
R5        A bank cannot stall, so a third descriptor in five cycles  high     Bank ports are valid-only. The top takes every       bench run ``burst``; assertion in the
          found no credit on a two-entry credited link and was lost.          descriptor into a four-entry buffer, and at most two descriptor path
                                                                              can wait.
R6        A node write that sets fill 0, or a lower producer limit,  medium   A pick that finds fill 0 or the producer limit       bench run ``race``
          raced a pick of the node's old key and launched an empty            reached is cancelled and changes only the key.
          or excess batch.
R7        A key built under an older pressure level went stale, so a medium   A bank raises ``refresh_request`` when its pressure  bench run ``pressure``
          producer launched ahead of idle leaves after pressure               level changes, and the top sweeps the bank with
          rose.                                                               refresh events.
R8        The key read only two pressure bits, so synthesis removed  medium   The pressure level compares all 16 bits with three   bench run ``pressure``; the bank's
          the other 14 and the later threshold change would have              levels.                                              structure check
          needed the top to change.
R9        With fixed priority a register write never reached a bank  medium   A configuration event that has waited four slots     bench run ``saturate``
          whose update queue never empties, and the command port              goes ahead of fill and done, and after 16 cycles it
          stalled for every bank.                                             holds off picks to its bank.
R10       Outlines sized from the synthesized area gave 62 to 65% in medium   Outlines are fixed at RTL freeze from the first      utilization script on the routed layouts
          a bank and 68 to 75% in dispatch once taps, tree and                routed cell area plus macros, at least 1.15 times    (run ``first-route``: 59.9% and 64.2%)
          buffers were added.                                                 the synthesized area.
R11       Sign-off adds the SRAM estimates to the views' own         medium   Power analysis gets copies of the SRAM views without partition power and IR runs (run
          internal power, so a bank counted 77 mW of SRAM power               internal power.                                      ``first-route``: 32.0 mW in a bank); the
          instead of 32 mW.                                                                                                        top's power run is not done yet
R12       Pass-through scan ports got half-period budgets, which     medium   Pass-through ports get the top budget plus the top's flat timing script (run ``top-route``)
          left 46 ps for 200 um of wire at the top.                           wire delay, and ``func`` holds ``scan_en`` at 0.
C1        A write of producer limit 0 then 4, or of depth shift or   medium   A write to bank register 1 to 6 raises               bench run ``race``
          fill cap, left old keys in place, so a node with records            ``refresh_request``, and a request during a sweep
          and no launch in flight kept key 0 for good.                        restarts it.
C2        Output completions from two clusters for one node,         medium   Clusters and the command processor must report a     specification rule; the bench's cluster
          reported out of slot order, made the bank launch slots              node's records in slot order, each after the records models report in slot order
          that were not written yet.                                          are written. Fills only add, so the order in which
                                                                              the block applies them does not change the result.
C3        A batch that crossed the queue pointer wrap was launched   medium   The pick's count is min(fill, batch limit, 65536 -   bench run ``inflight``
          with one linear address, so two records were lost and two           head), so a batch never crosses the wrap.
          wrong ones read.
C4        Launch and completion budgets into dispatch left out the   medium   Dispatch's budgets on those links include the top's  flat timing script (run ``top-route``);
          top's clock latency to dispatch, so a signed-off dispatch           clock lateness and wire delay, as variables in its   the measured launch-output route exceeds
          missed by that latency.                                             constraints.                                         the assumed one and is open
C5        A one-cycle reset in mid-traffic let dispatch return an    medium   ``rst_n`` must be held low for at least 16 cycles,   bench run ``reset`` at exactly 16 cycles
          old completion credit after the cluster had left reset,             which covers the reset pipeline and the link
          and the launch link died.                                           registers.
Q1        The in-flight table stored 128 bits a launch in two 256 x  medium   A cluster may return a launch that it cannot start   bench runs ``return`` and ``waiting``;
          64 SRAMs, but only the node and cluster (high word) were            (completion kind 3). Dispatch reads the whole stored dispatch's rtl check in its whole sign-
          ever read, so the low SRAM drove no output and sign-off's           packet and sends it again with the same tag, ahead   off run (run ``closure``)
          rtl check found it only in the final netlist.                       of new launches, round-robin from the next cluster
                                                                              with a credit; free tags and waiting launches are
                                                                              defined (Interface, sections Launches and Where
                                                                              requests meet).
Q2        The top's static drop was 2.64% on VDD and 2.90% on VSS    high     The top's M8 and M9 straps are 2.0 um every 6.0 um a ir check of the top's sign-off (run
          against its 2.0% share, at the node where each bank's 38.9          rail, sized from the current (Plan, section Power),  closure-ir and the whole top run in
          mW enters the top's grid; with the bank's own 0.43% the 3%          and every M9 strap under a bump's 16 um pad is a     run ``closure``)
          per rail was missed too.                                            feed point.
Q3        Dispatch assumed 30 ps of top route to its launch outputs  medium   Each partition's clock pin is balanced at the top by flat timing script in both modes, setup
          where the top measured up to 76 ps, and the banks' port             its port registers' arrival, and dispatch's          at SS, hold at SS and FF; port-register
          registers came 65 ps later than the top's at SS, against            constraints carry the top's routed route and clock   skew reports (run ``closure``)
          the plan's 30 ps.                                                   lateness at each corner with a margin.
Q4        A refresh request during a sweep restarted it at node 0,   high     The sweep goes on from where it is and ends 2,048    bench run ``sweep`` (leaf launched 2,200
          so a pressure crossing a level every 1,000 cycles                   refresh events after the latest request, so every    cycles after the write, within its
          restarted it for ever and a producer launched ahead of an           key is rebuilt within 4,200 cycles of a change on an bound)
          idle leaf at node 2047.                                             idle bank.
Q5        The bank stores and updates each record's tail, but no     low      Kept as stored state that no output depends on,      none possible at the ports; the
          packet, key or count depends on it, so mutants of it                since the requirements list both queue pointers in   surviving tail mutant is listed in
          survive.                                                            the record; the specification says that no port      run ``bench``
                                                                              shows it (Interface, section Node record).
Q6        The ECO top's configuration held the top's layout to       low      The ECO top has no frozen section. The bank's pins,  the ECO top's whole sign-off run (run
          itself with a frozen section. The key ECO changes the bank          pin order, outline, placement and clock tree are     ``release-1.1``); ``make
          alone, so the top's layout is the signed-off file, and the          held by the ECO bank's frozen check, its abstract by eco-top-frozen``
          sign-off command refuses a start equal to the final                 ``make eco-top-frozen``.
          layout.
Q7        The same winner-tree path timed +1.9 to +29.8 ps flat in   medium   The flat timing uses the sign-off timer's delay      flat timing script and ``make
          the four bank copies, against +33.5 ps in the bank alone.           model, must meet the joint-input delay as well, and  flat-agreement-fails`` (run
          The flow's timer adds a joint-input delay to the tree's             holds each copy to its partition timed alone within  ``flat-copies``)
          gates only when four copies are linked.                             5 ps.
F1        Each partition was closed with its clk driven from a BUFx2 medium   The top puts a BUFx12f against every partition's clk ``make clock-pin-slews``, ``make
          (14.2 ps at SS at the bank), but the top's tree drove the           pin before the tree is built and holds it from       clock-pin-slews-fails`` and ``make
          bank pins with 20.7 to 27.6 ps from leaves 16 to 62 um              repair. Each pin's edge is part of the partition's   clock-pin-slews-missing-fails`` (run
          away, so the partitions' latency and timing views rested            budget and is stated in the integration notes; the   ``partition-clock-pins``); flat timing
          on an edge that the top did not give; dispatch's edge was           partitions are unchanged.
          not measured and missed by 0.4 ps at FF.
F2        ``signoff/pending`` held the row                           low      The row is gone. The timer's behaviour stays         ``signoff lock`` and the release run
          ``flat_timing:joint_inputs`` although the flat check                described in the tools notes and run flat-copies,    (run ``release-1.2``)
          passed in both delay models, so the row listed no miss,             and the README's open list names only what misses.
          and its key carried a colon, which the list keeps for a
          configuration's items.
F3        The floorplan check's routed window for dispatch was 62 to medium   At the routed stage the check holds utilization to   CI step on a hand-written dispatch
          66%, so it passed 65.5% against the 64% of the                      at most the target and at least 2 points below it. A layout at 70.8% (``tests/cases``)
          requirements, and no pending row listed the miss.                   miss stands only while ``signoff/pending`` has the
                                                                              row ``LEVEL_utilization`` with its figure, and a row
                                                                              for a met figure fails.
F4        Dispatch's utilization was 65.5% in its frozen outline     medium   The 32 completion-queue entries have clock gates,    floorplan check at the routed stage,
          against 64%. Every completion-queue bit had a hold                  and the cluster inputs take 70% of the top's         dispatch's whole sign-off, ``make
          multiplexer, and the cluster inputs were padded inside              shortest route for hold (14, 10 and 7 ps), which     flat-hold-route-fails`` (run
          dispatch for delay that the top's route already gives.              flat timing holds the top to; the top keeps one port ``dispatch-area``)
                                                                              buffer on those links. Dispatch is at 63.5%.
G1        A second return of a returned launch's tag, taken while    medium   The Interface states that dispatch judges such a     bench run ``waiting`` (38 placements;
          the launch waited and sent on before its table read, was            completion in the cycle it takes it, with the port   ``read_drop`` stuck at 0 caught in
          dropped by the RTL, but no run placed one there, so                 cycles of the drop window and the cluster a          dispatch's mutant check, run ``bench``)
          ``read_drop`` stuck at 0 survived. The Interface did not            completion acts for. A second return taken in the
          say in which cycle a completion meets the waiting launch.           first cycle of the wait holds a 6-cycle re-send for
                                                                              one cycle, as the run found. The RTL is unchanged.
G2        Seven other survivors rested on written reasoning, and the low      Each survivor was proved at its module and then at   ``make mutant-proofs`` and ``make
          reasoning did not cover outputs that are not valid.                 the enclosing one. The tail bit is proved to change  mutant-proof-fails`` in CI (run
                                                                              no bank output. The group-winner, SRAM-enable and    ``mutant-proofs``); six survivors rest
                                                                              early-ready mutants show at the bank's outputs or    on reasoning, and ``make
                                                                              stay undecided there, and no top proof decided in    mutant-proofs-open`` fails
                                                                              300 s. The reset run now also checks that the clear
                                                                              empties every record.
S1        The speed grade's scan ports count part of the released    medium   Flat timing measures the shortest route of every     ``make GRADE=1150 flat-timing`` and
          top's shortest route for hold, but the speed grade                  credited scan link at SS and FF and fails where one  ``make flat-scan-hold-route-fails`` (run
          rebuilds the top, whose routes can come out shorter, and            is shorter than its credit. The credit is half the   ``speed-1150``); the shortest bank
          nothing held the rebuilt top to the credit.                         released route at FF, less the registers' lateness   scan_in route is 26.4 ps at FF against a
                                                                              (Plan, section Budgets at 869 ps). A first credit of credit of 20 ps
                                                                              70% failed this check at bank 0.
S2        The plan claimed closure at 869 ps for the partitions      medium   The plan and the run record give the top's and the   sign-off of ``wgs_top_1150`` and flat
          alone, while the baseline top missed by 39 ps and no flat           flat timing of the speed grade. The rebuilt top      timing (run ``speed-1150``)
          figure was given.                                                   closes with no SLVT and no RTL change.
S3        The plan put the 104.7 ps ripple structure of an unclocked medium   The baseline is the released key-change layout,      ``make baseline-1150`` (run
          synthesis on the baseline, which is the released key-               whose key update misses because its cones were       ``speed-1150``)
          change layout synthesized at 952 ps.                                placed into the frozen bank. The unclocked synthesis
                                                                              was the speed grade's first layout.
S4        The IR scaling mixed the layout flow's power (79 and 86    medium   The flow's figure is named as including the SRAMs'   sign-off ``power`` and ``ir`` of the
          mW, with the SRAMs' internal power) with the sign-off's             internal power. The drop is scaled from the sign-    three configurations (run
          38.9 mW, which scaled the top's drop to 2.5%.                       off's power and then measured. No grid or supply pin ``speed-1150``)
                                                                              changes.
S5        The die's SLVT share was given as about 9% from            low      The share is counted from the signed-off layouts'    floorplan check's SLVT line at each
          synthesized counts, and the units without their sizes.              cells, 17,478 of 133,312 (13.1%), with each unit's   level (run ``speed-1150``)
                                                                              count.
S6        The flat row of the baseline named 1,996 of its 2,002      low      The row names the bank registers (4) and scan ports  ``make baseline-1150``
          failing endpoints.                                                  (2) too.
S7        The pass-through table left out dispatch's launch credit   low      Both rows are in the table, and both tables give     Plan, section Budgets at 869 ps
          input and completion credit output, and its two tables              what is left after the uncertainty.
          counted the uncertainty differently.
H1        The README did not state CI's time against the 30 minutes  medium   CI builds both speed grades side by side (make -j2)  CI run of the release code, 87 minutes
          that the requirements aim at, and the speed grade adds a            and prints each step's time and the longest steps.   beside the release run (run
          full flow at every level to CI.                                     The README states the measured time; CI stays under  ``release-1.4``)
                                                                              90 minutes.
H2        The README had grown a section for every release, so what  low      The README gives the design, the picture, a targets  README; the README of release 1.3 is
          the design is, its targets and what is open were hard to            table with a column for each speed grade, the        kept in run ``release-1.3``
          find.                                                               release and its commit, what is open and how to
                                                                              build. The notes of earlier releases are in their
                                                                              release records, which it lists.
J1        A late change as small as a producer limit of 0 acting as  high     The grade's base is laid out again with spare cells  sign-off of the three base
          255 needed new cells in every bank, since no level of the           in every level, sized from the key change's patch    configurations and of
          1.15 GHz grade held a spare cell, and its fill was plain            and counted in utilization, and with decaps in the   ``wgs_bank_1150_meco`` and
          filler beside 50 SRAMs that switch on one edge.                     fill. The change is made as a metal-only ECO on the  ``wgs_top_1150_meco``, whose frozen
                                                                              spares.                                              check keeps placement and base layers
                                                                                                                                   (run ``spares-1150``)
J2        The threshold test built nine simulation models one after  medium   The threshold test's cases run three at a time. The  CI log of the release (run
          another, 2,424 s of a 4,160 s CI run, and the README                README states one CI run's time and its longest      ``release-1.5``)
          carried three CI runs' histories.                                   steps, and the others stay in the release records.
K1        The spare group of 26 gates fell short of the patch that   high     The group holds 28 gates (10 AND-OR, 4 OR-AND), 476  Plan, section Spare cells and decap
          sized it in three families: 136 AND-OR spares for 157, 51           in the bank. The inverters and the adder family stay fill; floorplan check of
          OR-AND for 64 and 119 inverters for 122, and the 8 gates            3 and 7 short, which gates of the families with room ``wgs_bank_1150`` (59.8%)
          of room could not make up 37 gates by remapping.                    cover. The bank met its window through the longer
                                                                              synthesis search.
K2        Timing of a patched path could only be mended by binding a high     The mapping uses only the types that every group     ``make meco``: patched paths at +113.7
          gate to a nearer spare, which step 4 had already chosen,            holds twice, and binding moves each gate to the      ps setup and +59.7 ps hold (run
          and no hold repair was possible without cells. The                  spare nearest its bound neighbours over four passes. ``spares-1150``)
          producer-limit change first missed setup by up to 21.9 ps           A miss stops the stage as a finding. Spare AND2 and
          on spares up to 45 um away.                                         inverter pairs can serve as buffer and delay.
K3        Random simulation can miss a change that shows under a     medium   The cone search uses 2^20 patterns, a run that finds ``make equivalence-meco``; sign-off
          rare input: the producer limit differs only under a write           no difference fails, and the patched netlist is      ``equiv`` of ``wgs_bank_1150_meco``
          of 0 to address 3, and a miss would patch nothing.                  proved equal to the changed RTL in CI and in sign-
                                                                              off, so a partial miss fails there. Clock-gate
                                                                              enables and macro inputs are compared as registers
                                                                              are.
K4        The group counts did not follow from the stated rule: the  medium   Logic cells are the area report's class (bank        Plan, section Spare cells and decap fill
          3.2% share had no named cell count, and the top's 14                13,559, dispatch 11,435) and the top's cells that
          groups matched no reading of it.                                    are neither registers, buffers nor fill (11,128).
                                                                              Dispatch gets 14 groups and the top 13, rounded up.
K5        A change that uses a spare flop puts RTL state in an       low      The instance keeps its name, since the frozen check  none yet; the producer-limit change adds
          instance with a spare's name, which a check that pairs              holds placement by name. The equivalence checks pair no register
          registers by name cannot follow.                                    registers by function. No change so far has used a
                                                                              spare flop.
K6        With spares the bank came to 60.02% and dispatch to 64.1%, medium   The partitions are synthesized with the longer       floorplan check at route of both
          over their windows, and the plan gave neither the speed             search, and the bank's hold is padded with delay     partitions (run ``spares-1150``)
          grade's areas nor its figures with spares.                          cells: 59.8% and 63.5%. The plan and the run record
                                                                              give the figures.
K7        Decaps were kept away from SLVT cells while plain filler   low      Decaps of every implant fill the gaps, each in the   sign-off ``drc`` of the three base
          of any implant stood beside them, which was either                  implant of the cells beside it, and plain filler     configurations
          needless or incomplete.                                             takes gaps of fewer than four sites.
K8        Base layers were not defined against the M1 pins of spares low      Signal wires start on M2 at every level, so the ECO  sign-off ``frozen`` of
          and ties, so freeing a spare input might change M1.                 changes vias and wires from M2 up, and the frozen    ``wgs_bank_1150_meco``
                                                                              check holds every cell, fill included.
L1        A repeated return of a parked tag would free its cluster's high     A return is judged at its check stage. One whose     bench run ``waiting`` with ``park`` (a
          count again and raise the parked count with no marked               entry is already marked, whose tag is not in flight  repeated return of a parked tag)
          entry behind it, so the search never ended and the block            or whose tag a done ahead of it frees writes no mark
          hung.                                                               and changes no count.
L2        The plan did not say when the parked count rises, so a new medium   The parking return's table read and mark write hold  bench runs ``return`` and ``park`` (the
          launch could go out between the take of a parking return            launches off in the two cycles before the count      model fails a new launch ahead of a
          and its mark.                                                       rises.                                               returned one)
L3        A done of a parked tag taken in the cycle in which the     medium   A done of the waiting tag taken in its send cycle is bench run ``waiting`` for returns; no
          found launch is sent read the table after the re-send had           dropped as a return is. Table reads still wait in a  run sends such a done, which only a
          cleared the mark, and would free a tag just sent again.             return's check cycle and the cycle after, which      faulty cluster would
                                                                              keeps the 5 and 6 cycle timings.
L4        Returns during the search were left to inference, and the  medium   The Interface states that no return is taken during  Interface, sections Launches and Where
          row on several completions in one cycle was untrue once             the search and that the row holds when none of the   requests meet; bench run ``park`` (five
          one of them was a return.                                           completions is a return.                             launches returned at once)
L5        Two returns a few cycles apart parked the second and       medium   A return taken in the cycle in which the waiting     bench runs ``return`` (re-send 5 cycles)
          stopped new launches for a search of up to 768 cycles.              launch goes waits next, and the search starts at the and ``park`` (9 cycles between re-sends)
                                                                              tag parked last.
L6        The plan did not say that a found entry's bit 127 stays    medium   The plan states that bit 127 is not part of the      bench runs ``return`` and ``park``
          out of the re-sent packet, and a packet with it set would           packet that the packet builder holds, as the RTL     (every re-sent packet compared with the
          break the launch packet format.                                     already had it.                                      launch)
L7        The plan did not say what counts as in flight, so a mark   medium   The plan states that a tag is in flight only from    none: no run resets the block with
          left in the SRAM from before a reset could be read as               the launch that writes its entry, as the RTL already launches parked
          parked for a tag taken but not yet written.                         had it.
L8        The plan froze the RTL and called any later change an ECO, high     The freeze section states that the outlines stay     run ``release-1.6``
          while dispatch and the top were changed in place.                   frozen, that the bank's requested changes are ECOs,
                                                                              and that in-place mends of dispatch and the top are
                                                                              followed by new layouts and sign-off of every
                                                                              configuration.
========= ========================================================== ======== ==================================================== ========================================
