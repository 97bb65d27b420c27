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
