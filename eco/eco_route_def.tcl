# ECO route: full DEF of the netlist stage

source [file join [file dirname [info script]] eco_route_census.tcl]

read_db $::env(TFU_ODB_IN)
set block [ord::get_db_block]

# Free the held nets whose wires pass over a new cell
# A new cell sits in a site that was fill in release 1.1, under held M2
# wires that the router cannot move, and its pins were left without access
# (the first ECO route of run r19 stalled near 300 violations). Such nets
# lose their wires and are routed again with the changed ones.
set bucket [expr {5 * [$block getDbUnitsPerMicron]}]
set cells [dict create]
set file [open $::env(TFU_ECO_ADDED)]
foreach line [split [string trim [read $file]] "\n"] {
  set inst [$block findInst [string map {"\\" "\\\\" "\[" "\\\[" "\]" "\\\]"} [lindex $line 0]]]
  if {$inst eq "NULL"} {
    error "eco_route_def: no added cell [lindex $line 0]"
  }
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
    for {set y [expr {[$box yMin] / $bucket}]} {$y <= [$box yMax] / $bucket} {incr y} {
      dict lappend cells "$x $y" $cell
    }
  }
}
close $file

proc over_new_cell {box} {
  global cells bucket
  lassign $box x1 y1 x2 y2
  for {set x [expr {$x1 / $bucket}]} {$x <= $x2 / $bucket} {incr x} {
    for {set y [expr {$y1 / $bucket}]} {$y <= $y2 / $bucket} {incr y} {
      if {![dict exists $cells "$x $y"]} {
        continue
      }
      foreach cell [dict get $cells "$x $y"] {
        lassign $cell cx1 cy1 cx2 cy2
        if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
          return 1
        }
      }
    }
  }
  return 0
}

proc crosses_new_cell {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set width 0
  set last {}
  while {[set op [$decoder next]] != 12} {
    switch -- $op {
      0 - 1 - 2 {
        set layer [[$decoder getLayer] getName]
        set width [[$decoder getLayer] getWidth]
        set last {}
      }
      4 - 5 {
        set point [lrange [expr {$op == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$last ne {} && $layer in {M1 M2}} {
          lassign $last x1 y1
          lassign $point x2 y2
          set half [expr {$width / 2}]
          set box [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                        [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
          if {[over_new_cell $box]} {
            return 1
          }
        }
        set last $point
      }
      6 - 7 {
        set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        set bottom [[$via getBottomLayer] getName]
        lassign $last x y
        if {$bottom in {M1 M2} && [over_new_cell [list [expr {$x - 1}] [expr {$y - 1}] [expr {$x + 1}] [expr {$y + 1}]]]} {
          return 1
        }
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      }
    }
  }
  return 0
}

set freed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[crosses_new_cell [$net getWire]]} {
    lappend freed [$net getName]
  }
}
foreach name $freed {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
set file [open $::env(TFU_ECO_FREED) w]
foreach name [lsort $freed] {
  puts $file $name
}
close $file
puts "eco_route_def: [llength $freed] held nets freed, whose M1 or M2 wires or vias pass over a new cell"

# List the nets without wires
set unrouted {}
set signal_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set list [open $::env(TFU_ECO_CHANGED) w]
foreach name [lsort $unrouted] {
  puts $list $name
}
close $list
puts "eco_route_def: $signal_nets signal nets, [llength $unrouted] of them without wires"

# Record the census
set census [design_census $block]
set file [open $::env(TFU_ECO_CENSUS_IN) w]
dict for {key value} $census {
  puts $file "$key $value"
}
close $file
puts "eco_route_def: $census"

# Write what the DEF does not carry: supply connections and properties
# The ports' bus_msb_first properties order the bus bits of write_verilog.
set file [open $::env(TFU_ECO_RESTORE) w]
foreach rule [$block getGlobalConnects] {
  if {[$rule getRegion] ne "NULL"} {
    error "eco_route_def: a supply connection is bound to region [[$rule getRegion] getName]"
  }
  set net [$rule getNet]
  set type [expr {[$net getSigType] eq "GROUND" ? "-ground" : "-power"}]
  puts $file [list add_global_connection -net [$net getName] -inst_pattern [$rule getInstPattern] \
    -pin_pattern [$rule getPinPattern] $type]
}
set properties 0
set kinds {String Bool Int Double}
foreach owner [concat [list $block] [$block getInsts]] {
  foreach property [odb::dbProperty_getProperties $owner] {
    set kind [lindex $kinds [$property getType]]
    set name [$property getName]
    set value [[odb::db${kind}Property_find $owner $name] getValue]
    set target [expr {$owner eq $block ? {[ord::get_db_block]} : "\[\[ord::get_db_block\] findInst [list [$owner getName]]\]"}]
    puts $file "odb::db${kind}Property_create $target [list $name] [list $value]"
    incr properties
  }
}
close $file
puts "eco_route_def: [llength [$block getGlobalConnects]] supply connection rules, $properties properties"

# Write the full DEF
set start [clock seconds]
write_def $::env(TFU_DEF_FULL)
puts "eco_route_def: DEF written in [expr {[clock seconds] - $start}] s"
