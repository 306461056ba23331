# Block view test top constraints

create_clock -name core_clk -period 889 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_groups -asynchronous -group core_clk -group tck
set_input_delay -clock core_clk 0 [get_ports {data_in ready_in}]
set_output_delay -clock core_clk 0 [get_ports {data_out ready_out}]
set_output_delay -clock tck 0 [get_ports tdo_out]
