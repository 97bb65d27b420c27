Testbench, coverage and mutants
===============================

The self-checking top-level testbench ran in the sign-off command on the RTL of commit 95d155d, and coverage and mutants were measured on the top's configuration, which simulates the partitions as their RTL.

Bench
-----

All nine runs pass (12 of 12 items)::

    PASS  bench        12 of 12 items passed, 58 s
    figures: bench_launches_per_kcycle=377 bench_relaunch_cycles=13

The sustained workload launches 377 times per 1,000 cycles against the target of 250, and two launches of one node on an idle block are exactly 13 cycles apart, the 12-cycle loop plus the pick cycle. The rate is above the 308 that one pick a bank every 13 cycles would give, because updates to other nodes of a bank can lift one of them above a held node's stale key, and that node is then picked before the held one is released.

Coverage
--------

::

    lines     100 % (at least 90), 794 of 794 covered
    branches  99.373 % (at least 90), 317 of 319 covered;
              not rtl/bank/wgs_node_update.v:96 (else), rtl/top/wgs_command.v:167 (else)

Mutants
-------

The first mutant run on the top's configuration (commit 95d155d) caught 27 of 30 and 16 of 20 in control logic, and the first runs on the partitions' configurations left seven survivors in the bank and four in dispatch. Each survivor was traced to what it would change at the block's ports, and the visible ones got checks in the bench (commit b2083b3):

======================================================== ================ ===========================================
survivor                                                 now              run that catches it
======================================================== ================ ===========================================
group 125's winner never updates                         caught           burst (a node in every group of every bank)
``input_kind <= KIND_WRITE`` stuck at 1                  caught           race (a register write whose data names a node)
``release_valid`` stuck at 1                             caught           relaunch (a node fed while it relaunches)
completion port 1's input valid stuck at 1               caught           completion (idle links carry words to ignore)
tag 32 never freed                                       caught           inflight (all 256 tags in flight again)
one launch also marks a second tag                       caught           inflight (tags freed in a chosen order)
the last cluster launched to is never chosen             caught           inflight (one cluster enabled)
a bit of ``last_queue``'s reset value stuck at 1         caught           completion (every queue filled)
======================================================== ================ ===========================================

After these checks:

============== ============== ==============
configuration  all            control
============== ============== ==============
wgs_bank       28 of 30       17 of 20
wgs_dispatch   30 of 30       20 of 20
wgs_top        29 of 30       18 of 20
============== ============== ==============

The survivors left change nothing that the ports can show, by the reasoning below, and stay listed here:

- a group winner that reset does not clear, and groups whose clock gate is not enabled during reset (bank 4, 91, 102, top 94): the leftover winner is picked in the first cycle that the block is ready, before any command can be taken, and that pick is cancelled because the record was cleared, which sets the winner back to 0
- a tail bit stuck in a done (bank 24): the tail is stored but never reaches a packet, a key or a count
- a record SRAM's enable stuck at 1 (bank 92): it adds only reads, whose data is not used
- bank 0's ``ready`` rising early while its clear still runs (top 96): the only effect is a refresh sweep over cleared records
- a stride bit written into the in-flight table (top 25): only the table's high word is read back, as the pending list records

Since the ``waiting`` run and the drop of a returned waiting tag were added, the dispatch configuration's mutants leave one survivor that the ports can show: ``read_drop`` stuck at 0 in the completion engine (run ``release-1.1``, and the sign-off of run ``dispatch-area``), which keeps a return taken as a waiting tag's hit from being dropped when its launch goes out before the table read. No run of the bench catches it, and the testbench is locked for release 1.2, so it stays listed here as a miss.

The bench's nine runs take 3.1 s of simulation together. Coverage after the new checks: 826 of 826 lines and 334 of 335 branches on the top's configuration, and 100% of both on each partition's.

Release 1.3: second returns and the survivors
---------------------------------------------

The Interface now says in which cycle a done or a return meets a waiting returned launch: the cycle in which dispatch takes it from its queue, up to and including the cycle in which the launch is sent again (section Completions). A completion of a tag in flight acts for the cluster that the in-flight table names. The reference model judges such completions by their take cycle, worked out from the port cycles that the Interface gives, where it used to judge them by the cycle in which the cluster sent them. That moves the model's drop window by one cycle, to the Interface's.

The ``waiting`` run gained a phase of 45 placements of a second return of a returned launch's tag (commits fd1efbc and 240a14a). The second return comes 0 to 5 cycles after the first, from each cluster, with a cluster that qualifies at once; 0 to 6 cycles after it when only the returning cluster qualifies; and 1 to 9 cycles after a done that lets a cluster qualify, so that some are taken before, in and after the cycle of the re-send. Each placement checks how often and to which cluster the launch goes out, its timing, every completion credit, and the in-flight counts through which of four new launches go out. In the run on the RTL, 17 of the 45 second returns sent the launch on again, and the rest were dropped.

With only the returning cluster qualifying, a second return taken in the first cycle of the wait held the re-send to 7 cycles, against the 6 that the Interface gave for that case. The second return's table read takes the cycle in which the launch would go. The Interface now states it (section Launches), and the run checks 7 cycles there. The RTL is unchanged. The model finds that case from the spacing of the two returns' completion credits, which assumes that a credit follows its take by a fixed delay. The Interface does not state that delay, so this rests on the bench's own reading.

``read_drop`` stuck at 0 in the completion engine is now caught. In the dispatch configuration's mutant run (run ``release-1.3``) mutant 12 fails the ``waiting`` run, and its repeat command ends with::

    error: cycle 1819: a second return from cluster 3, 0 cycles after the first from cluster 1,: tag 0 went out 2 times after the first return, 1 expected
    error: cycle 1819: a second return from cluster 3, 0 cycles after the first from cluster 1,: tag 0 went out 8 cycles after its return, not 5
    error: cycle 1848: launch to cluster 1: cluster 1 has 1 launches in flight, at its limit
    BENCH FAIL

Its first error is at cycle 1330, ``launch to cluster 2: tag 1 is already in flight for node 5093``. The same line is the first error of ``tb/run.sh --rtl build/mutant-rtl/read_drop waiting``, on a copy of the RTL with ``read_drop <= 1'b0;``, whose file lists name the copy.

The ``reset`` run gained a phase on the SRAM clear. Eight nodes, five of them in bank 0, get non-zero records and fill while every cluster is disabled, and the block is reset. Nothing may launch after the reset, and each node must launch as a zero record once enqueued. On a copy of the RTL whose bank 0 clear stops after its first address, the run fails with ``launch of node 38: head 430, expected 0``. That is not the survivor top 95, which inverts the last-address test in the logic of ``ready`` alone, so the clear still runs to its end and only bank 0's ``ready`` rises early. No run catches top 95.

Compared with release 1.2 (``git diff 9e0ce72 -- tb/ model/``), the bench gained 513 lines and lost 44. Every run, check and assertion stays. The 44 lines are the model's completion handling, rewritten around the take cycle with its two checks of a completion that names another cluster's launch kept, and three lines of the bench that call it. The twelve runs take 5.6 s of simulation together on the RTL (6.0 s before the reset phase, 7.0 s at release 1.2), and 9.5 s with the changed bank and its threshold key. The workload run and its FIGURE lines are unchanged.

The other survivors were proved at their module and then at the enclosing one (run ``mutant-proofs``). Bank 24, the tail bit, is proved to change no output of the bank. The others stay listed, each on the reasoning given above and in that record, because their bank or top proofs either found a difference at the bank's own outputs or ran out of the 300 s budget.
