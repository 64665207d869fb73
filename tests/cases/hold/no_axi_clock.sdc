# Hold case constraints without axi_clk

# Create the clock
create_clock -name core_clk -period 889 -waveform {0 444.5} [get_ports core_clk]
set_propagated_clock [all_clocks]
