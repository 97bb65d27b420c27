# floorplan
set utilization 0.64
set growth 1.15
set core_margin 2.16
# The die's side in um, frozen at RTL freeze from the first routed layout (reports/outline.txt).
# An empty value sizes the outline from the synthesized area instead.
set frozen_outline 88.8

# macros
# the two in-flight table SRAMs face each other at the north edge, toward the top logic
set row_master fakeram_256x64
set middle_master {}
set pin_channel_min 8.0
set middle_gap {}
set macro_halo 2.0

# pins
# Links to the top logic lie on the north edge, links to the clusters on the south edge, cluster 0 to 3 from
# west to east. Each entry is an edge, its layers, the stretch from its low end in um (all: the whole edge),
# and the groups of ports from there on.
set pin_edges {
    {top {M3 M5} all {{clk rst_n scan_*} {descriptor_*} {pick_credit update_*} {config_*}}}
    {bottom {M3 M5} all {{launch0_* completion0_*} {launch1_* completion1_*} {launch2_* completion2_*} {launch3_* completion3_*}}}
}

# grid
# M5 straps as {width spacing pitch offset}, in um, which hold the block's supply pins
set strap_layers {M5}
set strap_shapes {
    M5 {0.12 0.072 4.32 0.30}
}
set supply_layer M5
set top_routing_layer M5

# placement
set place_density 0.66
set regions {}
set scan_chains 2

# clock tree, in ps
# At 50 ps a few leaves reached 65 ps at the typical corner once routed, over the 60 that sign-off allows.
set clock_skew 25
set clock_slew 35

# repair, in ps
set setup_margin 5
set hold_margin 10
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set sram_clock_buffer BUFx12f_ASAP7_75t_R
set sram_clock_drop 1.0

# Hold repair pads the completion inputs, the scan hops and the SRAM inputs. With the kit's plain buffers
# alone, that took 1,202 BUFx2 and BUFx4 (106 um2), chains of three or four on each completion input, enough
# to lift utilization in the frozen outline past its target. The kit's hold buffers give more delay for their
# area, so the stages that repair hold may use them.
if {[info exists ::env(STAGE_OUT)] && $::env(STAGE_OUT) in {repair groute}} {
    unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
}
