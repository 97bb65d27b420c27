# The 1.15 GHz speed grade: settings that differ from the released level's, each with the report that calls for
# it (runs/speed-1150.rst).

# Each scan chain ends on the ungated flop nearest its scan_out pin. In the first layouts at 869 ps the
# scan_out paths missed by up to 61 ps at repair and 21 ps routed: the chains ended in the record store and in
# the group winners, clocked 43 to 46 ps after the mean behind the group clock gates, and the port's budget
# leaves 128 ps after the mean for the flop and the port buffer.
set scan_end_at_port 1

# Setup repair goes on closing the ends within its reach once the worst end stays missed: in the first
# layouts it stopped with 78 ends missed that it reported as possibly within reach.
set close_reachable 1

# margins of the timing ECO on the routed database (flow/route_eco.tcl), in ps: hold at the released layout's
# 10 ps added 726 buffers to dispatch (64.4%, over its 64%) and 638 to the bank (60.0%, at its 60% with no
# room), to mend hold misses of 5 to 6 ps, so the ECO aims 6 ps
set eco_setup_margin 5
set eco_hold_margin 6
# An end whose hold the repair leaves missed gets buffers before it, up to a margin of 3 ps, while its setup
# keeps twice the ECO's setup margin. The sign-off's extraction read hold 3 ps worse than the flow's on the
# bank's scan_in paths. At the scan_out ports, which had 20 ps of setup slack, a BUFx2 before the port buffer
# gave 12 ps of hold for 28 ps of setup in RVT and 10 for 20 in LVT, so the buffer is the SLVT one.
set port_hold_margin 3
set port_hold_buffer BUFx2_ASAP7_75t_SL
# A second round of the ECO takes what the first round's routing took back.
set eco_rounds 2

# Hold repair may pad with the kit's delay cells, which the weak-cell rule keeps out of every other repair.
# With spares the bank routed at 60.02%, over its window, with 528 hold buffers, most of them in strings on scan
# hops. On the same clock tree the delay cells took 9.6 um2 off the repair stage (353 of them).
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# spares
# Sized from the key change's patch, 434 gates and 17 flops (Plan, section Spare cells and decap fill): a group
# for each of its flops, each with 28 gates folded from the patch's types by family.
set spare_groups 17
set spare_group {INVx1 7 AND2x2 2 OR2x2 1 NAND2x1 1 NOR2x1 1 AO21x1 2 AO22x1 2 AO32x1 6 OA21x2 2 OA22x2 2
    AOI21x1 1 FAx1 1}
set spare_flop SDFHx1
set spare_suffix _ASAP7_75t_R
set spare_tie_fanout 16

# decaps in the gaps of the rows, largest first, in the implant of the cells beside them
set decap_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*}
