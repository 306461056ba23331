# Spare-cell islands (specification, Recovery and spare cells)
#
# Every island holds one fixed mix of RVT kit cells, named
# spare_<island>_<cell>. Logic inputs are tied through the island's own tie
# cells and outputs are left open. The two flip-flops are scan flip-flops with
# D tied low and their clock pin on the clock net, so that every register pin
# is clocked. They stay out of the chains with SI and SE tied low by the
# caller, because sign-off's equivalence check leaves a chained register with
# no RTL partner undecided (runs/019). The gates, the tie cells and the tie
# nets are marked dont_touch here. The flip-flops are marked once the clock
# tree is built, since the tree connects their clock pins.

set ::spare_prefix spare_

# Name, master, and the tie that each input takes (lo or hi)
set ::spare_mix {
  ff0   SDFHx1_ASAP7_75t_R  {D lo}
  ff1   SDFHx1_ASAP7_75t_R  {D lo}
  nand0 NAND2x1_ASAP7_75t_R {A hi B hi}
  nor0  NOR2x1_ASAP7_75t_R  {A lo B lo}
  inv0  INVx1_ASAP7_75t_R   {A lo}
  inv1  INVx1_ASAP7_75t_R   {A hi}
  buf0  BUFx2_ASAP7_75t_R   {A lo}
  buf1  BUFx2_ASAP7_75t_R   {A lo}
  aoi0  AOI22x1_ASAP7_75t_R {A1 hi A2 hi B1 hi B2 hi}
  oai0  OAI22x1_ASAP7_75t_R {A1 lo A2 lo B1 lo B2 lo}
  xor0  XOR2x1_ASAP7_75t_R  {A lo B lo}
}

# Build one island with its cells spread over two rows from (x, y) in
# microns, its flip-flops' clock pins on clock_net (a dbNet or "" to leave
# them open), and return the island's instances
proc spare_island {island x y clock_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {round(0.27 * $dbu)}]
  set name ${::spare_prefix}${island}

  set ties {}
  set insts {}
  foreach {polarity master} {hi TIEHIx1_ASAP7_75t_R lo TIELOx1_ASAP7_75t_R} {
    set tie [odb::dbInst_create $block [$db findMaster $master] ${name}_tie$polarity]
    set net [odb::dbNet_create $block ${name}_$polarity]
    [$tie findITerm [expr {$polarity eq "hi" ? "H" : "L"}]] connect $net
    dict set ties $polarity $net
    lappend insts $tie
  }
  foreach {cell master inputs} $::spare_mix {
    set m [$db findMaster $master]
    if {$m eq "NULL"} {
      utl::error FLW 60 "spare master $master missing"
    }
    set inst [odb::dbInst_create $block $m ${name}_$cell]
    foreach {pin polarity} $inputs {
      [$inst findITerm $pin] connect [dict get $ties $polarity]
    }
    if {[string match SDF* $master] && $clock_net ne ""} {
      [$inst findITerm CLK] connect $clock_net
    }
    lappend insts $inst
  }

  # Two rows, left to right, in the order above
  set cursor [list [expr {round($x * $dbu)}] [expr {round($x * $dbu)}]]
  set index 0
  foreach inst $insts {
    set row [expr {$index % 2}]
    set left [lindex $cursor $row]
    $inst setLocation $left [expr {round($y * $dbu) + $row * $row_height}]
    $inst setPlacementStatus PLACED
    lset cursor $row [expr {$left + [[$inst getMaster] getWidth]}]
    incr index
  }
  return $insts
}

# Mark an island's gates, tie cells and tie nets dont_touch
proc spare_hold {insts} {
  foreach inst $insts {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match "${::spare_prefix}*" [$net getName]]} {
        $net setDoNotTouch 1
      }
    }
  }
}
