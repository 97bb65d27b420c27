set platform $::env(PLATFORM_DIR)
set views $::env(TOP_VIEWS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $views/wgs_bank.lef
read_lef $views/wgs_dispatch.lef
read_def $::env(PICTURE_DEF)

# rows and supply nets hidden, so that the cells show
save_image -resolution 0.25 -display_option {Rows/asap7sc7p5t false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
