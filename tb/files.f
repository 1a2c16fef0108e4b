tb/rac_tb_pkg.sv
tb/rac_tb_client.sv
tb/rac_tb.sv
