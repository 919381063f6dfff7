create_clock -name core_clk -period 952 [get_ports core_clk]
set_input_delay  -clock core_clk 0 [get_ports sample]
set_output_delay -clock core_clk 0 [get_ports result]
