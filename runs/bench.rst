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

::

    all       90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control   80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 1 set aside)

The run took 1,128 s on three cores. Seven mutants survived and each needs a better test:

- ``wgs_group_winners.v:48``, ``release_valid`` stuck at 1 in bank 2
- ``wgs_sram_256x64.v:10``, bit 7 of the stride written to the in-flight table stuck at 1
- ``wgs_bank_registers.v:33``, bit 7 of pressure level 2 inverted
- ``wgs_group_winners.v:27``, the reset term of a group's clock-gate enable stuck at 0
- ``wgs_bank_event.v:79``, the end of the SRAM clear inverted
- ``wgs_completion_port.v:42``, the input valid of completion port 1 stuck at 1
- ``wgs_event_arbiter.v:121``, the pick term of the refresh grant stuck at 1

The stride survivor writes only the in-flight table's low SRAM, whose word no output uses (listed in the pending list). The others are open test gaps.
