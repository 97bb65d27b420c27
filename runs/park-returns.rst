Parked returns
==============

Dispatch held one returned launch at a time and, while it waited, did not serve a completion queue whose oldest entry was another return. A cluster's in-flight count falls only through completions in its own queue. So once every cluster that could take the waiting launch was at its limit with a return at the head of its queue, no count could fall again, and the block stopped until software rewrote the cluster registers. This held for the released RTL and for both bank patches, since dispatch is the same RTL in every configuration.

Failing case
------------

The bench's new ``park`` test, written from the Interface, runs the case below and its variants. On the RTL before the mend (commit ab0b52e) every variant hung::

    error: cycle 26496: cluster 1 disabled, a return and a done: hang, no launch went out for 3000 cycles while returned tags 1, 0 were still to go, cluster 0 has 2 completions without a credit
    error: cycle 30054: cluster 1 disabled, the return alone: hang, no launch went out for 3000 cycles while returned tags 1, 0 were still to go, cluster 0 has 1 completion  without a credit
    error: cycle 33612: cluster 1 at limit 0: hang, ...
    error: cycle 37198: cluster 1 limit lowered to its count: hang, ...
    error: cycle 40812: cluster 1 limit lowered below its count: hang, ...
    error: cycle 41924: five returned at once: 0 of 4 returns from cluster 0 were taken while tag 4 waited

Clusters 0 and 1 are enabled and cluster 0's limit is 2. Three launches go out (tags 0 and 2 to cluster 0, tag 1 to cluster 1), and cluster 1 is then disabled. Cluster 1 returns tag 1, which waits because no cluster qualifies. Ten cycles later cluster 0 returns tag 0 and then sends the done of tag 2. Both stood behind the return at the head of cluster 0's queue, and no launch of any kind went out in the next 3,000 cycles. The ``return`` run failed the same way on a second return taken while every cluster was disabled (0 of 3 completion credits came back).

Mend
----

A return that dispatch takes while another returned launch waits is now parked (Plan, section Dispatch, Returned launches; Interface, section Launches). Its table read frees the returning cluster's count, and in the next cycle the completion engine writes the entry back with bit 127 set. A count of parked launches keeps new launches back. Once no returned launch waits, the engine searches the table one tag every second cycle, or every third after a tag in flight, from the tag parked last, and the first marked entry becomes the waiting launch. A done frees its tag at its check stage, once the table shows the launch not parked.

A reading of the plan against the requirements alone (rows L1 to L8 of the design review) then changed three things before the layouts: a return taken in the cycle in which the waiting launch goes waits next instead of being parked, the search starts at the tag parked last, and a done of the waiting tag taken in its send cycle is dropped as a return is. It also found the plan silent on a repeated return of a parked tag, which the RTL already dropped at its check stage.

============================================= ================================ ================================
figure                                        before (ab0b52e)                 after
============================================= ================================ ================================
``park`` test, eight cases                    every case fails (hang)          pass
bench, 12 runs (``park`` behind ``waiting``)   ``return`` and ``waiting`` fail 12 of 12 pass
re-send after a return (``return`` run)       5 cycles                         5 cycles
cycles between re-sends of parked launches    none went out                    9
dispatch synthesized (1.05 GHz)               16,420 cells, 3,864.9 um2        15,591 cells, 3,839.3 um2 (a)
============================================= ================================ ================================

(a) From commit f8d068b, before the three changes that followed the reading of the plan.

The sign-off command's bench, coverage and mutant checks passed on dispatch at commit 8693305 (15 of 15 bench items, mutants 2 of 2 items). The layouts and sign-off of every configuration with the new dispatch are in run ``release-1.6``.

Bad inputs of the park test
---------------------------

The RTL before the mend hangs before the ``park`` test's bound on the time between re-sends and its check that each launch goes out once can act, so both were first seen to fail on two broken copies of the RTL at commit 0f4b16d (``tb/park_fails.sh``, cases in ``tests/cases/park_bad``, Verilator, seed 1, two cases side by side in 823 s)::

    slow_search: failed as expected: error: cycle 25550: cluster 1 disabled, a return and a done: a parked launch went out 2050 cycles after the launch before it, 770 allowed for the search
    fetch_any: failed as expected: error: cycle 31441: five returned at once: tag 4 went out 2 times after its return, once expected

With the search's read allowed only in every eighth cycle and started at the tag after the one parked last, the longest gap was 2,050 cycles, and every case of the ``park`` test reported it. Two weaker copies passed the bench and were not kept as cases: one that skipped one search chance in eight (longest gap 553 cycles) and one that skipped every other chance (772 cycles), since a skipped chance costs only a cycle when no queue is served in it. Both also started at the tag after the one parked last, so the test's cases do not reach the search's worst case, a pass over the whole table: a search one tag late and up to a third slower than the RTL's passes them. That weakness stays listed. In ``fetch_any`` the model's check of the launch port reports the second send first (``tag 4 is already in flight``), so the script looks for the ``park`` test's error among all of the run's errors.

Not covered: no run resets the block with launches parked, and no run sends a done of a waiting tag in the cycle in which it is sent again, which only a faulty cluster would do.
