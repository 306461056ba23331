# Revision 3 through the spare cells of release 1.3
#
# Every cell, fill included, stays where 1.3 put it. Only the pins named
# below change nets, and only the wires of the nets they leave or join are
# routed again. With ECO_TRIAL set, only the flag and entry bit 123 are
# wired and the copy is written unrouted, for sign-off's logic and frozen
# checks (runs/023); ECO_RENAME then gives the flag's spare flip-flop the
# name that synthesis gives the register.

read_db $::env(ECO_START_DB)
source [file dirname [info script]]/eco_procs.tcl
set trial [expr {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)}]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
if {!$trial} {
  global_route -start_incremental
}

# Nets of the late stage and the sideband's last stage
set config_n [eco_pin_net {u_sideband.stage_config[13]$_SDFF_PP0_} QN]
set status_n [eco_pin_net {u_sideband.stage_status[13]$_SDFF_PP0_} QN]
set late_status [eco_net _014512_ _048339_ Y]
set late_status_far [eco_net net2509 rebuffer2509 Y]
set late_status_n [eco_net net2513 rebuffer2513 Y]
set load_assembly [eco_net net2587 rebuffer2587 Y]

# Egress reset nets, after the test-mode bypass
set rst_late [eco_pin_net _078871_ B]

# Flag: reserved_seen <= !rst && (pair || (reserved_seen && !late_status))
eco_take spare_r3c2_ff0 "flag register reserved_seen, clocked from the leaf of stage_status[13]"
eco_take spare_r3c2_oai0 "pair or (flag and not late_status), from the inverted inputs"
eco_take spare_r3c2_inv0 "inverts the OAI22 output for the reset NOR2"
eco_take spare_r3c2_nor0 "clears the flag on reset, on late_status's own reset net"
eco_record register spare_r3c2_ff0 {u_egress.reserved_seen$_SDFF_PP0_} "synthesis's name of the register that the spare holds"
set flag_n [eco_drive spare_r3c2_ff0 QN eco_reserved_seen_n "flag, inverted"]
set hold_or_pair [eco_drive spare_r3c2_oai0 Y eco_reserved_next "pair or a held flag"]
set hold_or_pair_n [eco_drive spare_r3c2_inv0 Y eco_reserved_next_n "pair or a held flag, inverted"]
set flag_d [eco_drive spare_r3c2_nor0 Y eco_reserved_d "flag next state"]
eco_connect spare_r3c2_oai0 A1 $config_n "configuration bit of the sideband's last stage, inverted"
eco_connect spare_r3c2_oai0 A2 $status_n "status bit of the sideband's last stage, inverted"
eco_connect spare_r3c2_oai0 B1 $flag_n "flag, inverted"
eco_connect spare_r3c2_oai0 B2 $late_status "late_status clears a held flag"
eco_connect spare_r3c2_inv0 A $hold_or_pair "OAI22 output"
eco_connect spare_r3c2_nor0 A $rst_late "egress reset"
eco_connect spare_r3c2_nor0 B $hold_or_pair_n "inverted OAI22 output"
eco_connect spare_r3c2_ff0 D $flag_d "flag next state"

# Entry bit 123: late_status selects the flag, else the collected pixel bit
eco_take spare_r3c6_aoi0 "select of the flag against collect_data[123]"
set bit_123 [eco_drive spare_r3c6_aoi0 Y eco_entry_123 "entry bit 123 before the load enable"]
eco_connect spare_r3c6_aoi0 A1 $late_status_far "late_status"
eco_connect spare_r3c6_aoi0 A2 $flag_n "flag, inverted"
eco_connect spare_r3c6_aoi0 B1 $late_status_n "late_status, inverted"
eco_connect spare_r3c6_aoi0 B2 [eco_pin_net {u_egress.g_single.collect_data[123]$_DFFE_PP_} QN] "collect_data[123], inverted"
eco_connect _048799_ A2 $load_assembly "the load term no longer needs !late_status"
eco_connect _048799_ A3 $bit_123 "selected bit"

if {$trial} {
  if {[info exists ::env(ECO_RENAME)] && $::env(ECO_RENAME)} {
    [eco_inst spare_r3c2_ff0] rename {u_egress.reserved_seen$_SDFF_PP0_}
    puts "eco: spare_r3c2_ff0 renamed u_egress.reserved_seen\$_SDFF_PP0_"
  }
  file mkdir $::env(ECO_RESULTS)
  write_def $::env(ECO_RESULTS)/6_final.def
  write_verilog $::env(ECO_RESULTS)/6_final.v
  eco_write_list $::env(ECO_RESULTS)/eco_list.tsv
  puts "eco: trial written with [llength $::eco_taken] spares taken"
  exit
}

# Entry bit 124: the revision field's low bit is 1 in a status entry
eco_take spare_r3c5_nand0 "late_status or collect_data[124]"
set bit_124 [eco_drive spare_r3c5_nand0 Y eco_entry_124 "entry bit 124 before the load enable"]
eco_connect spare_r3c5_nand0 A [eco_net net2507 rebuffer2507 Y] "late_status, inverted"
eco_connect spare_r3c5_nand0 B [eco_pin_net {u_egress.g_single.collect_data[124]$_DFFE_PP_} QN] "collect_data[124], inverted"
eco_connect _048802_ A2 $load_assembly "the load term no longer needs !late_status"
eco_connect _048802_ A3 $bit_124 "late_status or the pixel bit"

# Late stage: configuration and status registers take only the pure kinds
eco_take spare_r1c5_nand0 "reset or status, for late_config's NOR2"
set config_clear [eco_drive spare_r1c5_nand0 Y eco_late_config_clear "reset or status bit"]
eco_connect spare_r1c5_nand0 A [eco_net net3962 rebuffer3962 Y] "egress reset, inverted"
eco_connect spare_r1c5_nand0 B $status_n "status bit, inverted"
eco_connect _078900_ B $config_clear "late_config <= config && !status && !rst"
eco_take spare_r3c2_nand0 "reset or configuration, for late_status's NOR2"
set status_clear [eco_drive spare_r3c2_nand0 Y eco_late_status_clear "reset or configuration bit"]
eco_connect spare_r3c2_nand0 A [eco_net net2611 rebuffer2611 Y] "egress reset, inverted"
eco_connect spare_r3c2_nand0 B $config_n "configuration bit, inverted"
eco_connect _078871_ B $status_clear "late_status <= status && !config && !rst"

# Decode register: a reserved beat sets both kind bits, and only there
# The accepted and tuser nets start the table write's critical path, so each
# is buffered by a spare beside its driver before it runs to the far islands.
eco_take spare_r1c2_buf0 "buffers accepted for the decode register's spares"
eco_take spare_r1c2_buf1 "buffers in_user[0] for dec_config's NAND2"
eco_take spare_r0c2_buf0 "buffers in_user[1] for dec_status's NAND2"
set accepted [eco_drive spare_r1c2_buf0 Y eco_accepted "accepted beat, buffered"]
set user_0 [eco_drive spare_r1c2_buf1 Y eco_in_user_0 "in_user[0], buffered"]
set user_1 [eco_drive spare_r0c2_buf0 Y eco_in_user_1 "in_user[1], buffered"]
eco_connect spare_r1c2_buf0 A [eco_net _014199_ _048026_ Y] "accepted beat"
eco_connect spare_r1c2_buf1 A [eco_net _014263_ _048090_ Y] "in_user[0]"
eco_connect spare_r0c2_buf0 A [eco_net _022452_ _056239_ Y] "in_user[1]"
eco_take spare_r1c1_nand0 "accepted and tuser[0]"
eco_take spare_r1c1_nor0 "clears dec_config on reset"
set config_set_n [eco_drive spare_r1c1_nand0 Y eco_dec_config_set_n "accepted and tuser[0], inverted"]
set config_d [eco_drive spare_r1c1_nor0 Y eco_dec_config_d "dec_config next state"]
eco_connect spare_r1c1_nand0 A $accepted "accepted beat"
eco_connect spare_r1c1_nand0 B $user_0 "in_user[0]"
eco_connect spare_r1c1_nor0 A [eco_net net3438 rebuffer3438 Y] "ingress reset"
eco_connect spare_r1c1_nor0 B $config_set_n "accepted and tuser[0], inverted"
eco_connect {u_ingress.dec_config$_SDFF_PP0_} D $config_d "configuration or reserved beat"
eco_take spare_r1c4_nand0 "accepted and tuser[1]"
eco_take spare_r1c4_nor0 "clears dec_status on reset"
set status_set_n [eco_drive spare_r1c4_nand0 Y eco_dec_status_set_n "accepted and tuser[1], inverted"]
set status_d [eco_drive spare_r1c4_nor0 Y eco_dec_status_d "dec_status next state"]
eco_connect spare_r1c4_nand0 A $accepted "accepted beat"
eco_connect spare_r1c4_nand0 B $user_1 "in_user[1]"
eco_connect spare_r1c4_nor0 A [eco_net net3933 rebuffer3933 Y] "ingress reset"
eco_connect spare_r1c4_nor0 B $status_set_n "accepted and tuser[1], inverted"
eco_connect {u_ingress.dec_status$_SDFF_PP0_} D $status_d "status request or reserved beat"

# IDCODE bit 28 is 1 on capture
eco_take spare_ch2_nor0 "old next state or IDCODE capture"
eco_take spare_ch2_inv0 "restores the polarity for dr_shift[28]"
set idcode_n [eco_drive spare_ch2_nor0 Y eco_dr_shift_28_n "dr_shift[28] next state, inverted"]
set idcode_d [eco_drive spare_ch2_inv0 Y eco_dr_shift_28_d "dr_shift[28] next state"]
eco_connect spare_ch2_nor0 A [eco_pin_net {u_tap.dr_shift[28]$_DFFE_PN0P_} D] "revision 2's next state"
eco_connect spare_ch2_nor0 B [eco_net _046466_ _078731_ Y] "Capture-DR with IDCODE selected, the term of bit 27"
eco_connect spare_ch2_inv0 A $idcode_n "inverted next state"
eco_connect {u_tap.dr_shift[28]$_DFFE_PN0P_} D $idcode_d "next state with bit 28 set on capture"

eco_hold_spares
eco_write_list $::env(ECO_RESULTS)/eco_list.tsv

# Route the touched nets again; the router moves no cell
set touched [lsort -unique $::eco_touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Hold every other net's wire while the router runs
# Left free, the router cleared its first pass's spacing violations by routing
# 17 neighbouring nets again, four clock branches among them (runs/024).
set held {}
foreach net [$::eco_block getNets] {
  if {[$net getWire] ne "NULL" && [lsearch -exact $touched $net] < 0} {
    lappend held [list $net [$net getWireType]]
    $net setWireType FIXED
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_RESULTS)/eco_route_drc.rpt -verbose 1
foreach entry $held {
  [lindex $entry 0] setWireType [lindex $entry 1]
}
global_connect
write_db $::env(ECO_RESULTS)/5_route.odb
puts "eco: [llength $::eco_taken] spares taken, [llength $touched] nets routed again"
