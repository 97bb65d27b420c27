# The 1.15 GHz speed grade: settings that differ from the released level's, each with the report that calls for
# it (runs/speed-1150.rst).

# margins of the timing ECO on the routed database (flow/route_eco.tcl), in ps: hold at the released layout's
# 10 ps added 726 buffers to dispatch (64.4%, over its 64%) and 638 to the bank (60.0%, at its 60% with no
# room), to mend hold misses of 5 to 6 ps, so the ECO aims 6 ps
set eco_setup_margin 5
# An end whose hold the repair leaves missed gets buffers before it, up to a margin of 3 ps, while its setup
# keeps twice the ECO's setup margin. The sign-off's extraction read hold 3 ps worse than the flow's on the
# bank's scan_in paths. At the scan_out ports, which had 20 ps of setup slack, a BUFx2 before the port buffer
# gave 12 ps of hold for 28 ps of setup in RVT and 10 for 20 in LVT, so the buffer is the SLVT one.
set port_hold_margin 3
set port_hold_buffer BUFx2_ASAP7_75t_SL
# A second round of the ECO takes what the first round's routing took back.
set eco_rounds 2

# Hold is repaired to 4 ps in the repair and global-route stages and in the routed ECO, not the released 10 ps:
# at 10 ps the two stages added 1,035 hold buffers and took dispatch to 64.1% at global route, over its 64%,
# and at 6 ps they still added 1,229 cells there, most of them padding ends that met hold, to 64.1%.
set hold_margin 4
set eco_hold_margin 4

# The routed ECO gives setup slack beyond its margin back as smaller cells: the hold repair of global routing
# pads every end that meets hold narrowly against coupling (789 buffers at 4 ps), which holds dispatch at 64.1%
# whatever the hold margin, with 20 ps of setup in hand.
set eco_recover_area 1
# With spares, dispatch routed at 64.1%. The recovery at the ECO's 5 ps, and at 8 ps, ended 0.7 and 1.2 ps below
# its margin and kept nothing; at 10 ps it gave back 17 um2 and left 10.6 ps of setup.
set eco_recover_margin 10

# spares
# The bank's spare share of its logic cells, 3.2%, in the bank's group: 14 groups of 28 gates for 11,435 logic
# cells.
set spare_groups 14
set spare_group {INVx1 7 AND2x2 2 OR2x2 1 NAND2x1 1 NOR2x1 1 AO21x1 2 AO22x1 2 AO32x1 6 OA21x2 2 OA22x2 2
    AOI21x1 1 FAx1 1}
set spare_flop SDFHx1
set spare_suffix _ASAP7_75t_R
set spare_tie_fanout 16

set decap_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*}
