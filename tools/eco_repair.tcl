# ECO repair on laypnr

# Fix slew and capacitance on the new nets
repair_design

# Repair setup a few cells at a time, and move no released cell
repair_timing -setup -setup_margin 0 -few_cells -skip_cell_moves

# Mend hold only where it misses
if {[worst_slack -min -corner fast] < 0} {
  repair_timing -hold -hold_margin 0 -hold_missed_only -skip_cell_moves
}
