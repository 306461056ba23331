rtl/dfu_pkg.sv
rtl/models/dfu_fault_pkg.sv
rtl/models/fakeregfile_128x64.sv
rtl/dfu_sync.sv
rtl/dfu_sram_bank.sv
rtl/dfu_mbist.sv
rtl/dfu_tap.sv
tests/unit/bist/tb_dfu_bist.sv
