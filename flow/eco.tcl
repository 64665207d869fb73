# Timing and electrical ECO on the routed database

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

# Give each net a signature of its pins and their cells' places
proc net_signatures {} {
  set block [ord::get_db_block]
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:[$inst getLocation]:[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

extract eco_before
stage_report eco_before
summary "before the ECO"

# Repair only a design that misses, since each round routes every net again
# The flow's extracted hold slack has come within a picosecond of
# sign-off's, so a miss is hold under TFU_ECO_HOLD_FLOOR, negative setup, or
# a slew or capacitance limit broken at SS or FF. A round repairs setup to
# TFU_ECO_SETUP_MARGIN and hold to TFU_ECO_HOLD_MARGIN.
set hold_floor $::env(TFU_ECO_HOLD_FLOOR)
set hold_margin $::env(TFU_ECO_HOLD_MARGIN)
set slew_margin $::env(TFU_ECO_SLEW_MARGIN)
for {set round 1} {$round <= $::env(TFU_ECO_ROUNDS)} {incr round} {
  set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set misses [electrical_misses]
  if {$worst_hold >= $hold_floor && $worst_setup >= 0 && $misses == 0} {
    puts "eco: round $round not needed"
    break
  }

  # Free the rows and record what stands where
  remove_fillers
  set before [net_signatures]
  set statuses [dict create]
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  global_route -start_incremental

  # Repair slew and capacitance, then setup, then hold on the extracted wires
  # The margins leave room for the wires that the router lays for new cells.
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
  repair_timing -setup -setup_margin $::env(TFU_ECO_SETUP_MARGIN) -skip_last_gasp -verbose
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose

  # Mend the hold misses that repair_timing leaves
  # It can give up on a few endpoints (RSZ-0064). Each of those gets a delay
  # cell at its pin where its setup slack allows one.
  set mended 0
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin slack_max] < 50} {
      puts "eco: [get_full_name $pin] misses hold and has too little setup slack for a delay cell"
      continue
    }
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    set micron [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -load_pins $pin -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name eco_hold_$round -net_name eco_hold_net_$round
    incr mended
  }
  puts "eco: round $round put delay cells at $mended endpoints that repair_timing left"

  # Legalize only new and resized cells
  # Every other cell is locked, so its wires stay valid.
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
      lassign [dict get $statuses $name] master status
      if {$master eq [[$inst getMaster] getName]} {
        if {$status eq "PLACED"} {
          $inst setPlacementStatus LOCKED
        }
        continue
      }
    }
    incr moved
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  puts "eco: round $round placed $moved new or resized cells"

  # Unroute every net whose pins changed or moved
  set after [net_signatures]
  set unrouted 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "eco: round $round unrouted $unrouted changed nets"

  # Route the changes and fill the rows again
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_${round}_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  extract eco_round_$round
  summary "after round $round"
}

# Write the repaired database in place of the fill stage's
stage_report eco_after
orfs_write_db $::env(TFU_ODB_OUT)
