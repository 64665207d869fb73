# Final report preparation

# Give M8 and M9 the extraction rules' resistance, since the platform has
# none for them and the power grid analysis stops without it.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

source $::env(FLOW_DIR)/rename_nets.tcl
