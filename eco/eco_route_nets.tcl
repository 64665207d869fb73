# ECO route: changed nets around the held wires

source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)

# Read the full DEF
# The scratch session starts from the DEF, since the router crashed when
# started from a database of this kind.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(TFU_DEF_FULL)
set block [ord::get_db_block]

# Read the nets to route
set file [open $::env(TFU_ECO_CHANGED)]
set to_route [split [string trim [read $file]] "\n"]
close $file
foreach name $to_route {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL" || [$net isSpecial]} {
    error "eco_route_nets: $name is not an unrouted signal net of the full DEF"
  }
}
puts "eco_route_nets: [llength $to_route] nets to route"

# Copy a regular wire into special boxes of the same shapes
# The router reads no regular wire of a net that it does not route, but it
# keeps every special box as a fixed shape. A box of any shape type but NONE
# is read as a truncated path, so it covers exactly its own rectangle.
# Decoder opcodes: 0 path, 1 junction, 2 short, 4 point, 5 point with
# extension, 6 block via, 7 technology via, 8 patch, 9 and 10 pins, 11 rule,
# 12 end; a virtual wire (3) has no shape and is refused.
proc hold_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set rects [wire_rects $wire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set rule NULL
  set last {}
  set boxes {}
  set mismatched 0
  set odd 0
  while {[set op [$decoder next]] != 12} {
    switch -- $op {
      0 - 1 - 2 {
        set layer [$decoder getLayer]
        set rule NULL
        set last {}
      }
      11 {
        set rule [$decoder getRule]
      }
      4 - 5 {
        if {$op == 4} {
          lassign [$decoder getPoint] x y
          set point [list $x $y {}]
        } else {
          set point [$decoder getPoint_ext]
        }
        if {$last ne {}} {
          set box [segment_box $layer $rule $last $point]
          set shape [$wire getShape [$decoder getJunctionId]]
          if {[lrange $box 1 end] ne [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            incr mismatched
          }
          lappend boxes $box
        }
        set last $point
      }
      6 - 7 {
        set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        lassign $last x y
        odb::dbSBox_create $swire $via $x $y COREWIRE
        set bottom [$via getBottomLayer]
        set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
        if {$rule ne "NULL"} {
          set rule [[$rule getNonDefaultRule] getLayerRule $layer]
        }
      }
      8 {
        lassign $last x y
        set rects [lassign $rects rect]
        lassign $rect left bottom right top
        lappend boxes [list $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
      }
      9 - 10 {
      }
      default {
        error "eco_route_nets: [$net getName] has wire opcode $op, which cannot be held"
      }
    }
  }
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
      incr odd
    }
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return [list $odd $mismatched]
}

# Offsets of a wire's patches, in order
# The decoder's own getRect cannot be called from Tcl, so the patches are
# read from the wire's opcodes (14 is a rectangle, its four offsets follow).
proc wire_rects {wire} {
  set rects {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    }
  }
  return $rects
}

# Rectangle of a wire segment, with the default extension of half its width
proc segment_box {layer rule from to} {
  set width [expr {$rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]}]
  set half [expr {$width >> 1}]
  lassign $from x1 y1 ext1
  lassign $to x2 y2 ext2
  if {$ext1 eq {}} {
    set ext1 $half
  }
  if {$ext2 eq {}} {
    set ext2 $half
  }
  if {$x1 == $x2} {
    if {$y1 > $y2} {
      lassign [list $y2 $y1 $ext2 $ext1] y1 y2 ext1 ext2
    }
    return [list $layer [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x1 + $half}] [expr {$y2 + $ext2}]]
  }
  if {$y1 != $y2} {
    error "eco_route_nets: diagonal segment from $from to $to on [$layer getName]"
  }
  if {$x1 > $x2} {
    lassign [list $x2 $x1 $ext2 $ext1] x1 x2 ext1 ext2
  }
  return [list $layer [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y1 + $half}]]
}

# Hold every other net with a wire as a special net
set start [clock seconds]
set held 0
set odd 0
set mismatched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  lassign [hold_wire $net] net_odd net_mismatched
  incr odd $net_odd
  if {$net_mismatched > 0} {
    lappend mismatched [$net getName]
  }
  incr held
}
puts "eco_route_nets: $held nets held as special in [expr {[clock seconds] - $start}] s"
if {[llength $mismatched] > 0} {
  error "eco_route_nets: [llength $mismatched] held nets have segments unlike their wires: [lrange $mismatched 0 9]"
}
if {$odd > 0} {
  error "eco_route_nets: $odd held boxes are odd in both directions, which the router cannot read"
}

# Guard the non-default spacing of held nets
# A held net is special, so the router keeps only the LEF's spacing from
# its wires, and new wires ran beside clock wires closer than their rule's
# double spacing (eco/ndr_spacing.py). With TFU_ECO_NDR_GUARD = 1, every
# wire box of a held net that has a non-default rule gets an obstruction
# on its layer, grown on each side by the rule's spacing less the LEF's,
# from M3 up, where the cells' pins are not. The obstructions leave out
# 2 um round every signal port's pin, so that no port pin is covered.
proc subtract_rect {pieces cut} {
  lassign $cut cx1 cy1 cx2 cy2
  set result {}
  foreach piece $pieces {
    lassign $piece x1 y1 x2 y2
    if {$x2 <= $cx1 || $x1 >= $cx2 || $y2 <= $cy1 || $y1 >= $cy2} {
      lappend result $piece
      continue
    }
    if {$x1 < $cx1} {
      lappend result [list $x1 $y1 $cx1 $y2]
    }
    if {$x2 > $cx2} {
      lappend result [list $cx2 $y1 $x2 $y2]
    }
    set mx1 [expr {max($x1, $cx1)}]
    set mx2 [expr {min($x2, $cx2)}]
    if {$y1 < $cy1} {
      lappend result [list $mx1 $y1 $mx2 $cy1]
    }
    if {$y2 > $cy2} {
      lappend result [list $mx1 $cy2 $mx2 $y2]
    }
  }
  return $result
}
set guards 0
if {[info exists ::env(TFU_ECO_NDR_GUARD)] && $::env(TFU_ECO_NDR_GUARD)} {
  set port_margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set port_boxes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend port_boxes [list [expr {[$pin_box xMin] - $port_margin}] [expr {[$pin_box yMin] - $port_margin}] \
          [expr {[$pin_box xMax] + $port_margin}] [expr {[$pin_box yMax] + $port_margin}]]
      }
    }
  }
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {![$net isSpecial] || $rule eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] < 3} {
          continue
        }
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
          continue
        }
        set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
        if {$extra <= 0} {
          continue
        }
        set pieces [list [list [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
          [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]]]
        foreach near $port_boxes {
          set pieces [subtract_rect $pieces $near]
        }
        foreach piece $pieces {
          lassign $piece x1 y1 x2 y2
          odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
          incr guards
        }
      }
    }
  }
  if {$guards == 0} {
    error "eco_route_nets: TFU_ECO_NDR_GUARD is set, and no held net has a wire to guard"
  }
}
puts "eco_route_nets: $guards obstructions guard the non-default spacing of held nets"

# Route the changed nets globally
# The global router takes capacity only for the boxes of special supply
# nets, and saw the held nets as free space. The held nets are supply nets
# for this step only. It runs without pin_access, since the detailed router
# repeats that in full (4.7 minutes on 8 threads).
set sig_types [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set sig_types [$net getName] [$net getSigType]
    $net setSigType POWER
  }
}
source $::env(FASTROUTE_TCL)
set start [clock seconds]
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/eco_route_congestion.rpt
puts "eco_route_nets: global route in [expr {[clock seconds] - $start}] s"
dict for {name sig_type} $sig_types {
  [$block findNet $name] setSigType $sig_type
}

# Route the changed nets in detail with the flow's settings
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
} else {
  lappend route_args -verbose 1 -drc_report_iter_step 5
}
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_route_maze.log] $route_args]

# Route in detail and count the violations left
proc route_in_detail {arguments} {
  set start [clock seconds]
  detailed_route {*}$arguments
  set violations [detailed_route_num_drvs]
  puts "eco_route_nets: detailed route in [expr {[clock seconds] - $start}] s, $violations violations"
  return $violations
}
set violations [route_in_detail $route_args]

# Repair antennas, each round followed by another detailed route
# The kit's technology LEF may carry no antenna rules, and check_antennas
# then passes every net; the log states how many layers have rules.
set rule_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr rule_layers
  }
}
puts "eco_route_nets: antenna rules on $rule_layers layers"
set rounds 0
while {$violations == 0 && [check_antennas] > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  set violations [route_in_detail $route_args]
  incr rounds
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_route_antennas.log]
puts "eco_route_nets: $antenna_nets nets with antenna violations after $rounds repair rounds"

# Check the changed nets
set unrouted {}
foreach name $to_route {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
write_def $::env(TFU_DEF_ROUTED)
if {$violations > 0} {
  error "eco_route_nets: the detailed route ends with $violations violations (eco_route_drc.rpt)"
}
if {$antenna_nets > 0} {
  error "eco_route_nets: $antenna_nets nets break antenna rules"
}
if {[llength $unrouted] > 0 || ![design_is_routed]} {
  error "eco_route_nets: [llength $unrouted] changed nets have no wire: [lrange $unrouted 0 9]"
}
