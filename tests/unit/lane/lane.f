rtl/dfu_pkg.sv
rtl/models/dfu_fault_pkg.sv
rtl/models/fakeregfile_128x64.sv
rtl/dfu_reciprocal_rom.sv
rtl/dfu_phasor.sv
rtl/dfu_variance.sv
rtl/dfu_accumulate.sv
rtl/dfu_finalize.sv
rtl/dfu_lane.sv
rtl/dfu_sram_bank.sv
tests/unit/lane/tb_dfu_lane.sv
