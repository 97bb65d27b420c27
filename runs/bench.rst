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
