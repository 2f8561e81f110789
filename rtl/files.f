rtl/seamount_pkg.sv
rtl/clock_gate.sv
rtl/bit_sync.sv
rtl/reset_sync.sv
rtl/sram_256x64.sv
rtl/sram_128x64.sv
rtl/sram_64x256.sv
rtl/upd_ingress.sv
rtl/ladder_banks.sv
rtl/def_table.sv
rtl/book_writer.sv
rtl/seamount.sv
