read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(BUILD_DIR)/$::env(STAGE_IN).def

# cells, macros and pins, without the supply grid that would hide them
save_image -resolution 0.10 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(BUILD_DIR)/reports/$::env(STAGE_IN).png
