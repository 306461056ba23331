# Power grid of the 1.25 GHz grade

# Connect every supply pin, SRAMs included
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with M9 as the bump layer
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

# Rails on M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Signal straps M5 to M7
# M5 straps stand twice as dense as in release 1.0, because the grade draws about 9% more current and the drop on the
# M2 rails between M5 vias set the worst instances; flow/1g25/pdn_bands.tcl takes the extra straps out of the south band.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 2.0

# Fill M8 and M9 with interleaved VDD and VSS straps
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space out the M6-M7 and M8-M9 cuts, because the stock via arrays break V6 spacing and the GDS via check
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Double the M5 straps over each SRAM and join them to its M4 supply pins
define_pdn_grid -name sram -macro -cells {fakeregfile_128x64} -voltage_domains CORE -halo 1.0 -starts_with POWER
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
