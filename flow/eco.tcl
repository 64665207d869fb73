# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/stage_report.tcl
source /opt/signoff/sdc.tcl
set_thread_count $::env(NUM_CORES)

# Load the routed design
read_db $::env(TFU_ODB_IN)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/rename_nets.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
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

# Read the constraints once the wires are in
# The port budgets count from the register that is nearest the mean clock
# arrival when the constraints are read. Read ahead of the parasitics, they
# took a register 25 ps before the routed mean in run r15, so this session
# saw the input ports 25 ps early, swapped port buffers for hold misses that
# sign-off did not have, and read 21 ps too much setup slack after the swaps.
set ::clock_tree_built 1
source $::env(TFU_SDC_FILE)
set_propagated_clock [all_clocks]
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

# Slow the paths that miss hold by RVT swaps
# An RVT cell has the footprint and pins of its LVT or SLVT twin and is
# slower, so a swap on a path that misses hold adds delay without new
# wires. The cells of the worst hold path, the launching flop among them,
# are tried from the endpoint back, and a swap stands only if hold improves
# and setup keeps TFU_ECO_SETUP_MARGIN. The flow loads RVT Liberty for the
# buffers, delay cells and flops only, so only those are swapped. In run r15 one scan link missed hold
# by 0.6 ps at FF on the extracted wires.
proc rvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|SL)$} $name {_ASAP7_75t_R} twin]
      || [llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return [[ord::get_db] findMaster $twin]
}
set setup_floor [expr {min($::env(TFU_ECO_SETUP_MARGIN), [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
set tried [dict create]
set stuck [dict create]
set hold_swaps 0
proc endpoint_slack {name} {
  return [get_property [lindex [find_timing_paths -to [get_pins $name] -path_delay min] 0] slack]
}
for {set round 0} {$round < 200} {incr round} {
  set end_name ""
  foreach path [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max $hold_floor] {
    set name [get_full_name [get_property $path endpoint]]
    if {![dict exists $stuck $name]} {
      set end_name $name
      set slack [get_property $path slack]
      set insts {}
      set launch_driver ""
      set start_inst [sta::sta_to_db_inst [[get_property $path startpoint] instance]]
      if {$start_inst ne "NULL" && [string match SDF* [[$start_inst getMaster] getName]]} {
        set clock_driver [[[$start_inst findITerm CLK] getNet] getFirstOutput]
        if {$clock_driver ne "NULL"} {
          set launch_driver [$clock_driver getInst]
        }
      }
      foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          lappend insts [sta::sta_to_db_inst [$pin instance]]
        }
      }
      break
    }
  }
  if {$end_name eq ""} {
    break
  }
  set inst ""
  foreach candidate $insts {
    if {![dict exists $tried [$candidate getName]] && [rvt_twin $candidate] ni {"" NULL}} {
      set inst $candidate
      break
    }
  }
  set twin ""
  if {$inst ne ""} {
    set twin [rvt_twin $inst]
  } elseif {$launch_driver ne "" && ![dict exists $tried [$launch_driver getName]]
            && [rvt_twin $launch_driver] ni {"" NULL}} {
    # Clock the launching leaf later
    # A shift path from one flop's QN straight to the next flop's SI has no
    # cell between, and the launching flop is RVT already. The RVT twin of
    # the leaf's clock buffer delays every register on the leaf, so the
    # swap stands only if no other path gets worse than the worst hold.
    set inst $launch_driver
    set twin [rvt_twin $inst]
  } else {
    dict set stuck $end_name 1
    continue
  }
  dict set tried [$inst getName] 1
  set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set master [$inst getMaster]
  $inst swapMaster $twin
  set slack_after [endpoint_slack $end_name]
  set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$slack_after <= $slack || $hold_after < $worst_hold - 0.01 || $setup_after < $setup_floor} {
    $inst swapMaster $master
    continue
  }
  incr hold_swaps
  puts [format "eco: %s to %s, hold at %s %.1f to %.1f ps, setup %.1f ps" [$inst getName] \
    [[$inst getMaster] getName] $end_name $slack $slack_after $setup_after]
}
if {$hold_swaps > 0} {
  summary "after $hold_swaps RVT swaps for hold"
}
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$worst_hold < $hold_floor} {
  puts [format "eco: hold %.1f ps is under the floor of %s ps, which swaps did not mend" $worst_hold $hold_floor]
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
