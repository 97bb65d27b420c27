Top route and flat timing
=========================

The top was taken through clock tree, repair, routing and GDS with the partitions' routed views, and timed flat across the levels with every level's extracted parasitics. Commit 7ecadcd.

Partition balancing
-------------------

The first tree balanced each partition's clock pin by the latest latency that its timing view gives. Flat timing then showed the banks clocked 50 to 70 ps away from the top's registers, and setup failed by 110 ps on the links between them. A partition's port registers sit near the earliest latency of its tree, so the top now reads run-time copies of the views built against the earliest latency. After that the top's own port registers average 392 ps and each partition's 403 to 411 ps at SS.

Edge pins
---------

The first detailed route of the top left 68 violations, all at the north and south pin edges, where the rails and the M5 strap vias ran into the dense port pins. Rows within four rows of those edges are left out, and the grid is built around temporary obstructions there. Detailed routing then finished in seconds with no violation.

Results
-------

============================= ============== =========================
figure                        wgs_top        source
============================= ============== =========================
setup slack, SS, func         +16.4 ps       sign-off
hold slack, FF                +7.1 ps        sign-off
setup slack, SS, shift        +5,494 ps      sign-off
clock skew                    10.1 ps        sign-off
port-register skew            5.5 ps         sign-off
clock-pin slew, TT            25.8 ps        sign-off
router violations             0              sign-off
die                           449.2 x 348.3  floorplan check
============================= ============== =========================

Flat timing (``make flat-timing``) reads the routed netlists of the top and of each partition copy with each level's parasitics, all nets annotated::

    setup: worst slack 10.093383 ps, tns max 0.00
          30.1  scan_in[13] -> u_bank3/u_group_winners.gen_group[42].winner[12]$_SDFF_PP0_/SI
          41.0  completion2_data[6] -> u_dispatch/u_completion_port2.incoming_node[6]$_DFF_P_/D
    port registers: 2866, clock arrival 385.6 to 450.6 ps, spread 65.0 ps (target 30)

The flat worst slack equals each level's own (top 20.6, banks 10.1, dispatch 29.5 ps at setup), so the budgets between levels hold. The worst paths that cross a boundary are the scan links to ``u_bank3``, which the top passes without a register. The script was seen to fail with one partition's parasitics missing.

The skew at port registers across levels is 65 ps at SS against the plan's 30 ps. The means of the levels lie within 19 ps of each other, and most of the spread is inside each bank, whose own port registers span 42 ps. This is open.

Measured top wire and buffer delay on the links that pass the top without a register, against what the partitions' constraints assume:

=============== ============== ==============
link            measured, SS   assumed, SS
=============== ============== ==============
scan_in         52 to 125 ps   120 ps
scan_out        61 to 148 ps   120 ps
cluster inputs  24 to 32 ps    30 ps
cluster outputs 41 to 76 ps    30 ps
=============== ============== ==============

The launch outputs of dispatch take up to 76 ps of top wire where its constraints assume 30 ps. Flat timing still closes with 29.5 ps at dispatch, but the budget in dispatch's constraints is short by up to 46 ps. This is open.

Not run in this record: the top's DRC, LVS, power and IR drop (which need each partition's whole sign-off report), and the levels check.

Picture of the routed top: ``wgs_top_final.png``.
