rtl/common/wgs_sram_256x64.v
rtl/common/wgs_clock_gate.v
rtl/dispatch/wgs_descriptor_queue.v
rtl/dispatch/wgs_packet_builder.v
rtl/dispatch/wgs_inflight_table.v
rtl/dispatch/wgs_launch_port.v
rtl/dispatch/wgs_completion_port.v
rtl/dispatch/wgs_completion_engine.v
rtl/dispatch/wgs_dispatch_registers.v
rtl/dispatch/wgs_dispatch.v
