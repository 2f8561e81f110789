rtl/seamount_pkg.sv
rtl/clock_gate.sv
rtl/models/ICGx1_ASAP7_75t_L.v
rtl/sram_64x256.sv
rtl/def_table.sv
rtl/leg_fetch.sv
rtl/leg_crossbar.sv
rtl/lot_divider.sv
rtl/term_sum.sv
rtl/level_file.sv
rtl/lot_allocator.sv
rtl/price_rounder.sv
rtl/pricing_lane.sv
rtl/quote_out.sv
formal/one_lane_proof.sv
