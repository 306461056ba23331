# Stage views for other tools

read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
if {[info exists ::env(LAYOUT_NETLIST)]} {
  write_verilog $::env(LAYOUT_NETLIST)
}
