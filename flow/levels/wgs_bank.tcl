# floorplan
# The core holds the synthesized cells grown by the allowance for scan, taps, tree and repair, plus the
# SRAMs, at the target utilization.
set utilization 0.60
set growth 1.15
set core_margin 2.16
# The die's side in um, frozen at RTL freeze from the first routed layout (reports/outline.txt).
# An empty value sizes the outline from the synthesized area instead.
set frozen_outline 168.0

# macros
# record SRAMs stand in facing pairs along the north edge, key SRAMs in facing pairs in the middle
set row_master fakeram_256x128
set middle_master fakeregfile_128x64
set pin_channel_min 6.0
# logic between the back-to-back pairs of key SRAMs, in um
set middle_gap 20.0
set macro_halo 2.0

# pins
# Every port lies on the east edge at its south end, which faces the die centre in all four placements. Each
# entry is an edge, its layers, the stretch from its low end in um, and the groups of ports from there on.
# The pins keep to M4 alone: the top mirrors the bank (MX and R180), and a pin on a second layer would then
# fall off that layer's tracks. The 243 pins need about 23 um at two tracks apart.
set pin_edges {
    {right M4 {0 64} {{winner_* release_*} {event_* pressure*} {clk rst_n scan_*} {descriptor_* refresh_request ready}}}
}

# grid
# M5 and M6 straps as {width spacing pitch offset}, in um
set strap_layers {M5 M6}
set strap_shapes {
    M5 {0.12 0.072 4.32 0.30}
    M6 {0.288 0.096 5.40 0.51}
}
set supply_layer M6
set top_routing_layer M6

# placement
# Regions are boxes in shares of the core (x0 y0 x1 y1) with a density limit, and the modules whose cells they
# hold, if any. The group winners and the tree fill the part below the record row toward the port corner at a
# lower density, because 2,560 flop bits feed the tree every cycle; the pull of the ports keeps them there, and
# a fence would also push the port buffers and registers of other modules out of that corner. The west part is
# left to the record path, from the record SRAMs down to the key SRAMs, and there the key builder keeps room for
# a later change of the key function.
set place_density 0.62
set regions {
    {winners {} {0.30 0.0 1.0 0.50} 0.50}
    {key_builder {u_key_builder} {0.04 0.36 0.28 0.50} 0.35}
}
set scan_chains 4

# clock tree, in ps
set clock_skew 25
set clock_slew 50

# repair, in ps
set setup_margin 5
set hold_margin 10
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set sram_clock_buffer BUFx12f_ASAP7_75t_R
set sram_clock_drop 1.0
