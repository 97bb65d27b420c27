write_db $build_dir/$::env(STAGE_OUT).odb
write_def $build_dir/$::env(STAGE_OUT).def
