--timescale 1ns/1ps
-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/clock_gate_cell.sv
rtl/ahb_registers.sv
rtl/ahb_slave.sv
rtl/bist_tdr.sv
rtl/bit_sync.sv
rtl/clock_gate.sv
rtl/core_registers.sv
rtl/jtag_tap.sv
rtl/lane_align.sv
rtl/lane_bist.sv
rtl/lane_fit.sv
rtl/lane_momentum.sv
rtl/lane_window.sv
rtl/link_receiver.sv
rtl/muon_refit.sv
rtl/output_formatter.sv
rtl/refit_lane.sv
rtl/reset_sync.sv
rtl/sib.sv
rtl/slot_distributor.sv
rtl/table_256x32.sv
rtl/table_256x64.sv
rtl/table_64x64.sv
model/refit_model_pkg.sv
tb/bench_pkg.sv
tb/lane_scoreboard.sv
tb/ahb_master.sv
tb/jtag_host.sv
tb/muon_refit_tb.sv
