# Clocks and ports of the hold case

# Create clocks
create_clock -name core_clk -period 889 -waveform {0 444.5} [get_ports core_clk]
create_clock -name axi_clk -period 1778 -waveform {0 889} [get_ports axi_aclk]
set_propagated_clock [all_clocks]

# Time the ports
set_input_delay 0 -clock core_clk [get_ports data_in]
set_output_delay 0 -clock core_clk [get_ports data_out]
set_false_path -from [get_ports scan_en]
