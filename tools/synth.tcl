# Guillemot-DFU synthesis

# gatesyn reads its inputs from the environment that tools.mk exports
set top $::env(DESIGN_NAME)
set netlist $::env(SYNTH_NETLIST)
set libs $::env(PLATFORM_DIR)/lib/NLDM

# Read the slow corner, LVT first
foreach vt {LVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}

# Read the SRAM view last, because the first library sets the time unit
read_liberty $libs/fakeregfile_128x64.lib

# Bar the cells that the layout bars, DFFHQx4, which has no scan twin, and RVT flops
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_R}

set_thread_count $::env(NUM_CORES)

# Keep every register by name, storing the true value, for equivalence and scan
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$::env(SYNTH_SOURCES)
# The SDC sources the sign-off helper for its port budgets
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the clock gate wrappers, even those held open
set_dont_touch [get_cells -hierarchical *u_icg]

# Keep the stage files, which eqcheck takes as hints
synthesize -stages $::env(SYNTH_STAGES)
report_results
report_cell_usage
report_checks -path_count 5 -format end
write_netlist $netlist
