Whole sign-off
==============

The sign-off command ran whole, in both modes at the slow, typical and fast corners, on the layouts that ``make`` builds at eight threads from the frozen RTL (commit 76ccc93). Each run recorded its main figures in ``signoff.csv``.

Partitions
----------

::

    SIGNOFF PASS wgs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN wgs_dispatch (not signed off): 27 passed; open: rtl

============================= ============== ==============
figure                        wgs_bank       wgs_dispatch
============================= ============== ==============
setup slack, SS               +26.2 ps       +35.2 ps
hold slack, FF                +10.5 ps       +9.1 ps
utilization                   59.9%          64.2%
die area                      28,294.6 um2   7,890.8 um2
power (SRAM estimates incl.)  38.9 mW        13.8 mW
static IR drop                0.43%          0.33%
clock skew                    51.6 ps        13.1 ps
port-register skew            33.9 ps        9.2 ps
clock-pin slew, TT            33.1 ps        24.0 ps
lines, branches covered       100%, 100%     100%, 100%
mutants caught, all/control   93%, 85%       100%, 100%
============================= ============== ==============

The bank is signed off. Dispatch's one open item is its rtl check::

    fail macros: only in the final netlist: u_inflight_table.u_low.u_macro (fakeram_256x64)

The in-flight table keeps each launch's 128-bit record in two 256 x 64 SRAMs, as the requirements ask, and reads both at every done completion, but only the high word (node and cluster) drives an output. The check's own synthesis of the RTL therefore drops the low SRAM, while the flow keeps it. All 4,380 registers and every output are proved equal to the RTL. The item stays open in the pending list, because the cure is a change of the design (a use for the low word, or one SRAM fewer), which the frozen RTL does not take.

The first whole run of the bank, before the assertions were armed by a reset, failed its gate simulation in all 18 items, because the top's FIFO assertions fired on the random start state in the cycles before the registered reset arrived::

    fail synth/test=workload,seed=1: fails from seed2, ones: %Error: wgs_top_fifo.v:61: Assertion failed

After commit 76ccc93 all 18 items pass.

Top
---

::

    SIGNOFF FAIL wgs_top (not signed off): 27 passed; failed: ir; open: levels

============================= ==============
figure                        wgs_top
============================= ==============
setup slack, SS               +16.4 ps
hold slack, FF                +7.1 ps
power, all levels             179.5 mW
static IR drop                2.64% VDD, 2.90% VSS (limit 2.0%)
clock skew                    10.1 ps
port-register skew            5.5 ps
clock latency                 397 ps
cells, all levels             115,835
lines, branches covered       100%, 99.7%
mutants caught, all/control   97%, 90%
============================= ==============

The DRC deck, LVS, routing, timing in both modes and at every corner, equivalence, gate simulation and the bench all pass at the top. Two items do not.

The static drop misses the top's share of the 3% budget::

    fail drop/VDD: 2.641 % (at most 2), 18.5 mV at u_bank1 (323.121, 264.102)
    fail drop/VSS: 2.9043 % (at most 2), 20.3 mV at u_bank0 (84.105, 263.718)

The worst node of each rail is the point where a bank's whole power of 38.9 mW enters the top's grid. The top's own cells see at most 0.63% on VDD. The grid from the bumps to the banks runs on M9 and M8 straps of 1.6 um every 21.6 um and on M7 straps over the banks, with 158 bumps 43.2 um apart for each rail. The next run should widen the M8 and M9 straps and look at how the banks' current is spread over their supply pins, and until then the item is listed as pending. The run began before that row was added, so the verdict reads FAIL rather than OPEN.

The levels check finds dispatch's own run OPEN, which leaves the top open too.
