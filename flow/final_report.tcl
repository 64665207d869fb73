# Final report at each corner

# Load the routed design as sign-off does
# The constraints are read afresh, so that the port budgets count from the
# mean clock arrival of the routed tree, and each corner reads the extracted
# parasitics itself. Read once for all corners, the SPEF left the fast
# corner's hold a few ps from sign-off's.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TFU_ODB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TFU_SPEF)
}

# Read the constraints after the parasitics
# The reference register of the port budgets is chosen when they are read,
# and without the wires it can sit 25 ps from the routed mean.
set ::clock_tree_built 1
source $::env(TFU_SDC_FILE)

# Report cells, slack and clock arrivals
source $::env(FLOW_DIR)/stage_report.tcl
stage_report final
