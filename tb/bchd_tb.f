rtl/bchd_pkg.sv
rtl/bchd_gf_mul.sv
rtl/bchd_clock_gate.sv
rtl/bchd_sram_256x34.sv
rtl/bchd_sram_64x28.sv
rtl/bchd_slot_buffer.sv
rtl/bchd_ingest.sv
rtl/bchd_syndrome.sv
rtl/bchd_erasure_locator.sv
rtl/bchd_key_equation.sv
rtl/bchd_chien.sv
rtl/bchd_correct.sv
rtl/bchd_regs.sv
rtl/bchd.sv
sim/fakeram7_256x34.sv
sim/fakeram7_64x28.sv
tb/bchd_tb.sv
