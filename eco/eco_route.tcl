# Detailed route of the changed nets, antenna repair and fill

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)

read_db $::env(TFU_ODB_IN)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# Signal nets with at least two pins
proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

# Each net's routed wire length, to count the nets the router changed
proc wire_lengths {} {
  set lengths [dict create]
  foreach net [signal_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set lengths [$net getName] -1
    } else {
      dict set lengths [$net getName] [$wire getLength]
    }
  }
  return $lengths
}

# The nets without wires are the changed ones, and each needs a guide
set before [wire_lengths]
set unrouted 0
set no_guide {}
foreach net [signal_nets] {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {[llength [$net getGuides]] == 0} {
      lappend no_guide [$net getName]
    }
  }
}
puts "eco_route: [llength [signal_nets]] signal nets, $unrouted without wires, [llength $no_guide] of them without a guide"

# Route the whole design globally where a changed net has no guide
# The incremental global router of eco_netlist.tcl keeps the guides of
# only part of the changed nets in the database (runs/r18). A global route
# of every net writes a guide for each; the detailed wires of the other
# nets stay as they are.
if {[llength $no_guide] > 0} {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  set no_guide {}
  foreach net [signal_nets] {
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
      lappend no_guide [$net getName]
    }
  }
  if {[llength $no_guide] > 0} {
    error "eco_route: [llength $no_guide] unrouted nets have no global route guide: [lrange $no_guide 0 9]"
  }
}

# Take the wires off every signal net and route them all again from their
# guides. The installed detailed router loads no signal wire of the
# database: its shape query equals an unrouted design's, and it routed every
# net with a guide again. With the old wires left in, it stopped after 40
# minutes with DRT-1231 (no access point) on a pin of an unchanged register
# (reduce.pair_key[185], runs/r18).
set destroyed 0
foreach net [signal_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco_route: wires taken off $destroyed routed nets"

# The arguments of the flow's detailed route
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
detailed_route {*}$route_args

# Antenna repair, each round followed by another detailed route
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
  error "eco_route: antenna violations remain after $rounds repair rounds"
}
puts "eco_route: $rounds antenna repair rounds"

# Count the nets whose wires changed
set after [wire_lengths]
set changed 0
set others {}
foreach name [dict keys $after] {
  set old [expr {[dict exists $before $name] ? [dict get $before $name] : -2}]
  if {$old != [dict get $after $name]} {
    incr changed
    if {$old >= 0} {
      lappend others $name
    }
  }
}
puts "eco_route: $changed nets with new or changed wires, [llength $others] of them routed in the start database"
set report [open $::env(REPORTS_DIR)/eco_route_nets.txt w]
puts $report "nets without wires before detailed route: $unrouted"
puts $report "nets with new or changed wires: $changed"
puts $report "nets routed before whose wires changed: [llength $others]"
foreach name [lsort $others] {
  puts $report "  $name"
}
close $report

# Fill, and supplies for the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered > 0} {
  error "eco_route: $unpowered supply pins are unconnected"
}
if {![design_is_routed]} {
  error "eco_route: the design has unrouted nets"
}
write_db $::env(TFU_ODB_OUT)
