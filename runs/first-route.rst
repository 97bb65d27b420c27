First route and partition closure
=================================

The partitions were taken through clock tree, repair, routing and GDS, their outlines were frozen from the first routed cell area, and the first sign-off runs on the partitions (logic, timing, layout and decks groups) were read and closed. Commits 27faae9 (first route), 4c87196 (outlines), a096767 (closure), fda6aa8 (equivalence).

Outlines
--------

============== =================== ================== ============== ============== ==============
level          routed cell area    1.15 x synthesis   macros         side (um)      utilization
============== =================== ================== ============== ============== ==============
wgs_bank       3,718 um2           3,401 um2          12,359 um2     168.21         59.9%
wgs_dispatch   3,159 um2           2,825 um2          1,404 um2      88.83          64.2%
============== =================== ================== ============== ============== ==============

The utilization is sign-off's figure on the closed layouts.

Bank clock slew
---------------

The first full run of the bank failed the clock check at the typical corner::

    FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 129.77 ps (at most 60), u_record_store.record[31]$_DFF_P_/CLK; 103 of 4839 pins over

The four leaf nets over the limit each carried a key register file's two clock pins (25 fF each, as much as fifty flip-flops) next to 26 to 34 register pins, because the tree builder had hung every SRAM within 30 um of a leaf buffer on that buffer. Each SRAM clock pin now has a buffer of its own, fed from the net one level above the nearest register buffer so that it sits at the same depth, and that buffer is a BUFx12f. The worst clock-pin slew at TT fell to 33.1 ps.

Hold-buffer slew
----------------

::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 9 pins over; worst hold7599/Y 0.4381 ns (at most 0.32)

Hold repair had inserted a BUFx2 that drove the write data of all eight record SRAMs. Hold repair is now followed by a slew repair and a second hold pass. The worst signal slew fell to 0.245 ns.

Via rule
--------

One marker of ``V0.M1.AUX.3`` at (138.82, 8.78): the router had joined two vias on one cell pin with a short M1 piece. Signal routing now starts on M2, and the deck is clean.

Dispatch equivalence
--------------------

The proof of dispatch against its RTL ran out of its 900 s budget::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... no relation between the registers was found
    failing state: u_descriptor_queue.read_pointer = 4'b1111, front_valid = 0 (a read of entries[15])

The descriptor queue reads a 15-entry memory through a 4-bit pointer, and the reference gives x for the unreachable 16th entry. The equivalence rule now lets a level list such places, and stops unless the reference's own findings name exactly those places. With that one place listed, dispatch proves equal in 7 s, and the bank in 9 s.

Results
-------

============================= ============== ============== ===============
figure (sign-off)             wgs_bank       wgs_dispatch   limit
============================= ============== ============== ===============
setup slack, SS               +26.2 ps       +35.2 ps       >= 0
hold slack, FF                +10.5 ps       +9.1 ps        >= 0
clock-pin slew, TT            33.1 ps        24.0 ps        <= 60 ps
port-register skew            33.9 ps        9.2 ps         <= 47.6 ps
power                         38.9 mW        13.0 mW
of it SRAM estimates          32.0 mW        4.0 mW
static IR drop                0.43%          0.33%          <= 1.0%
router violations             0              0              0
============================= ============== ============== ===============

The SRAM power is exactly the estimates (8 x 3 + 4 x 2 mW in a bank, 2 x 2 mW in dispatch), since sign-off reads copies of the SRAM views without internal power. Every figure that touches an SRAM rests on its typical-only view and is an estimate.

Still open after this run: dispatch's rtl check, which finds the in-flight table's low SRAM only in the netlist (its word is written and read but drives no output), and the 139 dispatch inputs outside the completion format, which are now listed as unread by specification. The function group (bench, coverage, mutants, gate simulation) was not part of these runs.

Pictures of the routed partitions: ``wgs_bank_final.png`` and ``wgs_dispatch_final.png``.
