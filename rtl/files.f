rtl/seamount_pkg.sv
rtl/clock_gate.sv
rtl/bit_sync.sv
rtl/reset_sync.sv
rtl/sram_256x64.sv
rtl/sram_128x64.sv
rtl/sram_64x256.sv
rtl/first_set.sv
rtl/upd_ingress.sv
rtl/ladder_banks.sv
rtl/spread_scheduler.sv
rtl/def_table.sv
rtl/leg_fetch.sv
rtl/leg_crossbar.sv
rtl/lot_divider.sv
rtl/term_sum.sv
rtl/level_file.sv
rtl/lot_allocator.sv
rtl/price_rounder.sv
rtl/pricing_lane.sv
rtl/book_writer.sv
rtl/quote_out.sv
rtl/snapshot_engine.sv
rtl/host_port.sv
rtl/cfg_engine.sv
rtl/seamount.sv
