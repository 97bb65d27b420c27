Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it. A second set of cases came from a later reading of the plan. Each finding below held for the plan. The last column names the test or run that covers it, and says where that cover does not exist yet.

========= ========================================================================= ======== =================================================================== ===========================================
finding   failing case                                                              severity fix                                                                 cover
========= ========================================================================= ======== =================================================================== ===========================================
R1        Only key rows were cleared after reset, so a record from before the       high     Every record word and key row is written with 0 after reset, the    bench run ``reset``; four-state simulation
          reset or from power-up (unknown fill, base and stride) launched                    group winners and tree reset to key 0, and a bank reports ready     not run yet
          garbage after the first node write.                                                only then.
R2        Dispatch left reset two cycles after ``rst_n``, so a cluster's first       high     ``rst_n`` resets both ends of every link. Completion credits are    bench runs ``reset`` and ``freetag``
          launch credits were lost, and a block-only reset left stale credits and            given only when the block is ready, launch credits are counted
          tags.                                                                              after the first completion credit, and a completion with a free
                                                                                             tag is dropped with its credit returned.
R3        Dispatch's M5 supply pins and the top's M7 straps both run vertically,    high     Horizontal top M6 straps over dispatch join its M5 pins to the M7   top grid check and the flow's supply check
          so dispatch was never joined to the top grid.                                      straps.                                                             (top placement)
R4        A 15-cycle loop gives exactly 250 launches per 1,000 cycles with no       high     The loop is 12 cycles (13 at most), the key builder is one stage,  bench runs ``relaunch`` and ``workload``
          contention, and one update in the wrong slot drops the rate below it.              and the router keeps the slot before a due pick free.
R5        A bank cannot stall, so a third descriptor in five cycles found no credit high     Bank ports are valid-only. The top takes every descriptor into a    bench run ``burst``; assertion in the
          on a two-entry credited link and was lost.                                         four-entry buffer, and at most two can wait.                        descriptor path
R6        A node write that sets fill 0, or a lower producer limit, raced a pick    medium   A pick that finds fill 0 or the producer limit reached is          bench run ``race``
          of the node's old key and launched an empty or excess batch.                       cancelled and changes only the key.
R7        A key built under an older pressure level went stale, so a producer       medium   A bank raises ``refresh_request`` when its pressure level changes,  bench run ``pressure``
          launched ahead of idle leaves after pressure rose.                                 and the top sweeps the bank with refresh events.
R8        The key read only two pressure bits, so synthesis removed the other 14    medium   The pressure level compares all 16 bits with three levels.          bench run ``pressure``; structure check
          and the later threshold change would have needed the top to change.
R9        With fixed priority a register write never reached a bank whose update    medium   A configuration event that has waited four slots goes ahead of      bench run ``config``
          queue never empties, and the command port stalled for every bank.                  fill and done.
R10       Outlines sized from the synthesized area gave 62 to 65% in a bank and     medium   Outlines are fixed at RTL freeze from the first routed cell area    utilization script on each routed layout
          68 to 75% in dispatch once taps, tree and buffers were added.                      plus macros, at least 1.15 times the synthesized area.              (not run yet)
R11       Sign-off adds the SRAM estimates to the views' own internal power, so a   medium   Power analysis gets copies of the SRAM views without internal       power and IR runs (not run yet)
          bank counted 77 mW of SRAM power instead of 32 mW.                                 power.
R12       Pass-through scan ports got half-period budgets, which left 46 ps for     medium   Pass-through ports get the top budget plus the top's measured wire  flat timing script (not run yet)
          200 um of wire at the top.                                                         delay, and ``func`` holds ``scan_en`` at 0.
C1        A write of producer limit 0 then 4, or of depth shift or fill cap, left   medium   A write to bank register 1 to 6 raises ``refresh_request``, and a   bench run ``race``
          old keys in place, so a node with records and no launch in flight kept             request during a sweep restarts it.
          key 0 for good.
C2        Output completions from two clusters for one node, reported out of slot   medium   Clusters and the command processor must report a node's records in  specification rule; the bench's cluster
          order, made the bank launch slots that were not written yet.                       slot order, each after the records are written. The block keeps     models report in slot order
                                                                                             the order of fills to one node.
C3        A batch that crossed the queue pointer wrap was launched with one linear  medium   The pick's count is min(fill, batch limit, 65536 - head), so a      bench run ``hazards``
          address, so two records were lost and two wrong ones read.                         batch never crosses the wrap.
C4        Launch and completion budgets into dispatch left out the top's clock      medium   Dispatch's budgets on those links include the top's clock latency   flat timing script (not run yet)
          latency to dispatch, so a signed-off dispatch missed by that latency.              and wire delay, as variables in its constraints.
C5        A one-cycle reset in mid-traffic let dispatch return an old completion    medium   ``rst_n`` must be held low for at least 16 cycles, which covers the bench run ``reset`` at exactly 16 cycles
          credit after the cluster had left reset, and the launch link died.                 reset pipeline and the link registers.
========= ========================================================================= ======== =================================================================== ===========================================
