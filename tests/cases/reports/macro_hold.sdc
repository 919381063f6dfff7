create_clock -name core_clk -period 952  [get_ports core_clk]
create_clock -name rx_clk   -period 4000 [get_ports rx_clk]
set_clock_uncertainty -hold 8 [all_clocks]

set_input_delay -clock core_clk -min 0   [get_ports launch_data]
set_input_delay -clock core_clk -max 500 [get_ports launch_data]
set_input_delay -clock rx_clk   -min 0   [get_ports smp_valid]
set_input_delay -clock rx_clk   -max 1450 [get_ports smp_valid]
set_output_delay -clock rx_clk  0 [get_ports sample]
