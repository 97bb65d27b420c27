model/wgs_model_pkg.sv
tb/wgs_tb_pkg.sv
tb/wgs_tb.sv
