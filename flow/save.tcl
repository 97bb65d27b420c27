# The final stage writes its database before extraction, which drops the router's patches, and so has written
# it by now.
if {![info exists written]} {
    write_db $build_dir/$::env(STAGE_OUT).odb
    write_def $build_dir/$::env(STAGE_OUT).def
}

source flow/checks.tcl
write_checks $build_dir/reports/$::env(STAGE_OUT).checks.json
