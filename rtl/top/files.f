rtl/top/wgs_top_fifo.v
rtl/top/wgs_reset.v
rtl/top/wgs_pressure.v
rtl/top/wgs_command.v
rtl/top/wgs_event_arbiter.v
rtl/top/wgs_event_router.v
rtl/top/wgs_final_compare.v
rtl/top/wgs_descriptor_path.v
rtl/top/wgs_top.v
