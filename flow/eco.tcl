# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/stage_report.tcl
source /opt/signoff/sdc.tcl
set_thread_count $::env(NUM_CORES)

# Load the routed design with the constraints the flow repairs against
read_db $::env(TFU_ODB_IN)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/rename_nets.tcl
set ::clock_tree_built 1
source $::env(TFU_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Extract the routed wires and read them at each corner
# One read for all corners left the fast corner's hold a few ps away from
# sign-off's, so each corner reads the SPEF itself.
proc extract {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Count pins over their slew or capacitance limit at every loaded corner
# The fanout count is left out, because OpenSTA's fanout check crashes
# (signal 11 in CheckFanouts::check) on this database. No cell or SDC of
# the block sets a fanout limit.
proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Summarize one state of the design in the log
proc summary {label} {
  set line "eco: $label:"
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    append line [format " %s setup %.1f ps hold %.1f ps," $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  append line " [electrical_misses] slew or capacitance misses"
  puts $line
}

extract eco_before
stage_report eco_before
summary "before the ECO"

# Choose threshold-voltage swaps for setup
# An LVT cell and its SLVT twin share their footprint and pins, so a swap
# needs no placement and no routing. The router was tried on this block with
# the changed nets unrouted (runs/r09): it routed every net again over the
# old wires, and its first iteration left 2.37 million violations. The ECO
# therefore changes only cell flavours, and reports hold and electrical
# misses that a swap cannot mend. repair_timing updates the wires of the
# nets it touches through the global router, which rips up their detailed
# wires, so this session only writes the list of swaps, and
# flow/eco_apply.tcl makes them on the routed database.
set hold_floor $::env(TFU_ECO_HOLD_FLOOR)
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {$worst_setup < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(TFU_ECO_SETUP_MARGIN) -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose
  summary "after the swaps"
} else {
  puts "eco: setup met, no swaps"
}
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$worst_hold < $hold_floor} {
  puts [format "eco: hold %.1f ps is under the floor of %s ps, which swaps cannot mend" $worst_hold $hold_floor]
}
if {[electrical_misses]} {
  puts "eco: [electrical_misses] slew or capacitance misses, which swaps cannot mend"
}

# Write the swaps
set swaps [open $::env(TFU_ECO_SWAPS) w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco: the repair added [$inst getName]"
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    puts $swaps "$name [[$inst getMaster] getName]"
    incr count
  }
}
close $swaps
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "eco: the repair removed cells"
}
puts "eco: wrote $count swaps to $::env(TFU_ECO_SWAPS)"
