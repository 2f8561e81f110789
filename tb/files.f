-f rtl/files.f
-f rtl/models.f
tb/models/fakeram_256x64.v
tb/seamount_tb_if.sv
tb/seamount_tb_pkg.sv
tb/seamount_tb_tests.sv
tb/seamount_tb.sv
