# Functional ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source /opt/signoff/sdc.tcl
set_thread_count $::env(NUM_CORES)

# Load the start database
read_db $::env(TFU_ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(TFU_SDC_FILE)
set_propagated_clock [all_clocks]

# Record every cell of the start database
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
puts "eco_netlist: [dict size $start_cells] cells and [dict size $start_nets] nets in the start database, fill aside"

# Take out the fill
# The global router follows the netlist only between -start_incremental and
# -end_incremental, and there every change of a cell's placement status
# marks all its nets as changed. The edits, the sweep and the locking of the
# start cells are therefore made outside it, and the changed nets are then
# handed to it by reconnecting one pin of each (runs/r18).
remove_fillers

# Find a database instance by its name in the synthesized netlist
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  if {$inst eq "NULL"} {
    error "eco_netlist: no instance $name in the database"
  }
  return $inst
}

# Take an input port's signal after its buffer chain
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco_netlist: no port $name"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set master [$inst getMaster]
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      break
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || $output eq "NULL"} {
      break
    }
    set net $output
  }
  if {$net eq [$bterm getNet]} {
    error "eco_netlist: port $name has no buffer to take its signal from"
  }
  return $net
}

# Resolve a signal of the edit list to a database net
set new_nets [dict create]
proc signal {words} {
  global new_nets block
  lassign $words kind name pin
  switch $kind {
    port {
      return [port_net $name]
    }
    pin -
    pinnet {
      set net [[[find_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco_netlist: $name/$pin has no net"
      }
      return $net
    }
    new {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block eco_net_[dict size $new_nets]]
      }
      return [dict get $new_nets $name]
    }
  }
  error "eco_netlist: unknown signal $words"
}

# Apply the edit list
set added {}
set detached {}
set rewired_insts [dict create]
set rewired 0
set edits [open $::env(TFU_ECO_PATCH)]
while {[gets $edits line] >= 0} {
  set words [split $line " "]
  switch [lindex $words 0] {
    cell {
      set master [$db findMaster [lindex $words 2]]
      if {$master eq "NULL"} {
        error "eco_netlist: no master [lindex $words 2]"
      }
      lappend added [odb::dbInst_create $block $master [lindex $words 1]]
    }
    output -
    input {
      set inst [$block findInst [lindex $words 1]]
      set iterm [$inst findITerm [lindex $words 2]]
      if {[lindex $words 0] eq "output"} {
        $iterm connect [signal [list new [lindex $words 3]]]
      } else {
        $iterm connect [signal [lrange $words 3 end]]
      }
    }
    move {
      # Hand every load of a driver's net except the kept pins to a new net
      set source [signal [list pin [lindex $words 1] [lindex $words 2]]]
      set target [signal [list new [lindex $words 3]]]
      set kept {}
      foreach {name pin} [lrange $words 4 end] {
        set iterm [[find_inst $name] findITerm $pin]
        if {[$iterm getNet] ne $source} {
          error "eco_netlist: kept pin $name/$pin is not on [$source getName]"
        }
        lappend kept $iterm
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $kept $iterm] < 0} {
          $iterm disconnect
          $iterm connect $target
          puts "eco_netlist: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$source getName]"
        }
      }
      lappend detached [$source getName]
    }
    endpoint {
      set iterm [[find_inst [lindex $words 1]] findITerm [lindex $words 2]]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect [signal [lrange $words 3 end]]
      lappend detached [$old getName]
      dict set rewired_insts [[$iterm getInst] getName] 1
      incr rewired
    }
    default {
      error "eco_netlist: cannot read $line"
    }
  }
}
close $edits
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco_netlist: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
puts "eco_netlist: [llength $added] cells added, $rewired register and clock gate pins rewired"

# Remove the logic that drives nothing any more
# Only the cones behind the rewired pins are swept, so that no cell that was
# already unloaded in the start database goes.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
set removed {}
set touched_nets {}
set queue $detached
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [has_loads $net] || [$net isSpecial]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && ![[$driver getMaster] isSequential] && ![[$driver getMaster] isBlock]} {
    set outputs_loaded 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [has_loads [$iterm getNet]]} {
        set outputs_loaded 1
      }
    }
    if {!$outputs_loaded} {
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
          lappend queue [$input getName]
          lappend touched_nets [$input getName]
        }
      }
      lappend removed [$driver getName]
      odb::dbInst_destroy $driver
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco_netlist: [llength $removed] cells removed behind the rewired pins"

# Place each new cell at the mean of its nets' centres
# Each net counts once, so that a wide net such as a load strobe does not
# pull every cell on it to one spot. Cells that meet only other new cells
# take their neighbours' places in later rounds.
proc pin_center {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE"} {
    return ""
  }
  return [$inst getLocation]
}
set placed [dict create]

for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set nets 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set net_x 0
      set net_y 0
      set count 0
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $placed [$other_inst getName]] || [lsearch -exact $added $other_inst] < 0} {
          set location [pin_center $other]
          if {$location ne ""} {
            incr net_x [lindex $location 0]
            incr net_y [lindex $location 1]
            incr count
          }
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr net_x [$box xMin]
        incr net_y [$box yMin]
        incr count
      }
      if {$count > 0} {
        set sum_x [expr {$sum_x + double($net_x) / $count}]
        set sum_y [expr {$sum_y + double($net_y) / $count}]
        incr nets
      }
    }
    if {$nets > 0} {
      $inst setLocation [expr {int($sum_x / $nets)}] [expr {int($sum_y / $nets)}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
if {[dict size $placed] != [llength $added]} {
  error "eco_netlist: [expr {[llength $added] - [dict size $placed]}] new cells have no placed neighbour"
}

# Isolate release 1.1 nets from distant new loads
# Those nets stay held in the repair below, so a long wire to a new cell
# would slow release 1.1's own paths on them. A buffer beside the driver
# takes the new loads that lie more than 15 um away.
set reach [expr {15 * [$block getDbUnitsPerMicron]}]
set isolated 0
set new_loads [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $start_nets [$net getName]]} {
      dict lappend new_loads [$net getName] $iterm
    }
  }
}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
foreach name [dict keys $new_loads] {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getLocation]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set far {}
  foreach iterm [dict get $new_loads $name] {
    set location [[$iterm getInst] getLocation]
    if {abs([lindex $location 0] - [lindex $driver 0]) + abs([lindex $location 1] - [lindex $driver 1]) > $reach} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master eco_input_$isolated]
  set output [odb::dbNet_create $block eco_input_net_$isolated]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [lindex $driver 0] [lindex $driver 1]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  incr isolated
}
puts "eco_netlist: $isolated release 1.1 nets isolated from distant new loads"

# Lock the start cells, so that only new cells are legalized
set saved_status [dict create]
proc lock_start {} {
  global start_cells saved_status
  set saved_status [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      dict set saved_status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_start {} {
  global saved_status
  set block [ord::get_db_block]
  foreach name [dict keys $saved_status] {
    [$block findInst $name] setPlacementStatus [dict get $saved_status $name]
  }
}
# Keep a free site beside each new cell
# Release 1.2's first ECO run packed its new cells at 73% of the local area,
# and the detailed router did not converge there.
set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left 1 -right 1
lock_start
detailed_placement
unlock_start

# The changed nets: those behind the rewired pins and those of new cells
set reroute [dict create]
foreach name [concat $detached $touched_nets] {
  if {[$block findNet $name] ne "NULL"} {
    dict set reroute $name 1
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set reroute [[$iterm getNet] getName] 1
    }
  }
}

# Route changed nets globally without their old wires
# Reconnecting a pin hands a net to the incremental global router. The
# start cells are locked around a legalization in the same window.
proc route_changed {names legalize} {
  set block [ord::get_db_block]
  if {$legalize} {
    lock_start
  }
  global_route -start_incremental
  if {$legalize} {
    detailed_placement
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental
  if {$legalize} {
    unlock_start
  }
}
route_changed [dict keys $reroute] 0
puts "eco_netlist: [dict size $reroute] nets unrouted for the changed logic"

write_db $::env(TFU_ECO_PLACED)

# Repair the new logic
# Every start cell and start net is held, so that only new cells are sized
# and buffers and delay cells go only on new nets. Release 1.1's own paths
# would otherwise be buffered too wherever the estimate reads them within
# the margins. A start net that new cells load is held as well, because a
# buffer on it would have to pass held loads (RSZ-3006, RSZ-3009), and pin
# swaps and gate cloning are left out, since they stop on a new cell with a
# held input net (ODB-0372). The rewired registers and clock gates are not
# held, so that they can change flavour, which keeps their footprint.
set ::env(SKIP_PIN_SWAP) 1
set ::env(SKIP_GATE_CLONING) 1
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && ![dict exists $rewired_insts $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $name
  }
}
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $start_nets $name] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $name
  }
}
puts "eco_netlist: [llength $held] start cells and [llength $held_nets] start nets held during repair"

# The parasitics are estimated from placement, since the global router
# holds routes only for the nets of the incremental windows in a session
# that did not route the whole design (EST-0005, runs/r18).
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
if {[info exists ::env(TFU_ECO_STOP)]} {
  exit
}
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
set changed [dict keys $reroute]
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]] && ![$net isSpecial]} {
    lappend changed [$net getName]
  }
}
foreach name $held {
  [$block findInst $name] setDoNotTouch 0
}
foreach name $held_nets {
  [$block findNet $name] setDoNotTouch 0
}
route_changed [lsort -unique $changed] 1
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Check the start cells
set moved 0
set resized 0
set gone 0
foreach name [dict keys $start_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr gone
    continue
  }
  lassign [dict get $start_cells $name] location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
    puts "eco_netlist: moved $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set total_added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr total_added
  }
}
puts "eco_netlist: start cells moved $moved, resized $resized, removed $gone; cells added $total_added"

# Name the added cells for the picture and the run record
set list [open $::env(TFU_ECO_ADDED) w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    puts $list "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $list
if {$moved > 0} {
  error "eco_netlist: $moved start cells moved"
}
write_db $::env(TFU_ECO_OUT)
