# Hold buffer count by path class

# Stop with a reason
proc fail {text} {
  puts "hold_buffers: FAIL, $text"
  exit 1
}

# Take the inputs from the environment
# openroad passes no arguments to its command file, so TFU_DESIGN names the
# design, TFU_SPEF its extracted parasitics and TFU_SDC the constraints.
# TFU_HOLD_MIN_BUFFERS turns the count into a check that fails below it.
set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set design [expr {[info exists ::env(TFU_DESIGN)] ? $::env(TFU_DESIGN) : "$root/build/tfu/final.odb"}]
set spef [expr {[info exists ::env(TFU_SPEF)] ? $::env(TFU_SPEF) : ""}]
set sdc [expr {[info exists ::env(TFU_SDC)] ? $::env(TFU_SDC) : "$root/flow/cts.sdc"}]
set minimum [expr {[info exists ::env(TFU_HOLD_MIN_BUFFERS)] ? $::env(TFU_HOLD_MIN_BUFFERS) : 0}]
if {![string is integer -strict $minimum] || $minimum < 0} {
  fail "TFU_HOLD_MIN_BUFFERS is '$minimum', not a count"
}
set clocks {core_clk axi_clk}
set corners {slow SS fast FF}

# Read LVT and SLVT, RVT sequentials and buffers, and the macros
set nldm $platform/lib/NLDM
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
  puts "hold_buffers: reading the $corner corner's Liberty"
  set files {}
  foreach vt {LVT SLVT} {
    lappend files $nldm/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz $nldm/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $nldm/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz $nldm/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  lappend files $nldm/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib $nldm/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz \
    $nldm/fakeregfile_128x64.lib $nldm/fakeregfile_64x64.lib
  foreach file $files {
    if {[catch {read_liberty -corner $corner $file} error]} {
      fail "cannot read $file: $error"
    }
  }
}

# Read the design
puts "hold_buffers: design $design"
if {![file isfile $design]} {
  fail "$design does not exist"
}
if {[string match *.odb $design]} {
  set status [catch {read_db $design} error]
} elseif {[string match *.def $design]} {
  set status 0
  foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
               asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef} {
    set status [catch {read_lef $platform/lef/$lef} error]
    if {$status} break
  }
  if {!$status} {
    set status [catch {read_def $design} error]
  }
} else {
  fail "$design is neither an .odb nor a .def"
}
if {$status || [ord::get_db_block] eq "NULL"} {
  fail "cannot read $design: $error"
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
puts "hold_buffers: [$block getName], [llength [$block getInsts]] instances"

# Read the constraints that hold was repaired against
# The flow's constraints after the tree leave scan_en free and false-path
# it, so the shift paths to SI are timed in the same run as the functional
# ones. They source the project's files through these two variables.
set ::env(PROJECT_DIR) $root
set ::env(FLOW_DIR) $root/flow
set ::clock_tree_built 1
puts "hold_buffers: constraints $sdc"
if {![file isfile $sdc]} {
  fail "cannot read $sdc: no such file"
}
if {[catch {read_sdc $sdc} error]} {
  fail "cannot read $sdc: $error"
}
foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail "the constraints create no clock $clock"
  }
}

# Read the extracted parasitics, or estimate them from the placement
source $platform/setRC.tcl
if {$spef ne ""} {
  if {![file isfile $spef]} {
    fail "$spef does not exist"
  }
  foreach corner [dict keys $corners] {
    puts "hold_buffers: reading $spef for the $corner corner"
    if {[catch {read_spef -corner $corner $spef} error]} {
      fail "cannot read $spef: $error"
    }
  }
} else {
  # Estimate clock wires on M5, as the flow does from the tree onwards,
  # since the platform's clock estimate is near M2 and skews every hold
  # check by tens of picoseconds.
  puts "hold_buffers: estimating parasitics from the placement (no SPEF given)"
  set_wire_rc -clock -layer M5
  if {[catch {estimate_parasitics -placement} error]} {
    fail "cannot estimate parasitics: $error"
  }
}

# Find the hold buffers
# repair_timing names every buffer that it inserts for hold holdN, a name
# that no other step of the flow gives.
set buffers {}
set masters {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set buffers [$inst getName] $inst
    dict incr masters [[$inst getMaster] getName]
  }
}
set cells [join [lmap {name count} $masters {string cat "$count $name"}] {, }]
puts "hold_buffers: [dict size $buffers] hold buffers[expr {$cells eq "" ? "" : " ($cells)"}]"
if {[dict size $buffers] < $minimum} {
  fail "[dict size $buffers] hold buffers, fewer than the $minimum asked for"
}

# Trace each buffer forward to the endpoints it feeds
set hold_outputs {}
set fed {}
set endpoint_pins {}
dict for {name inst} $buffers {
  if {[$inst findITerm Y] eq "NULL" || [$inst findITerm A] eq "NULL"} {
    fail "$name ([[$inst getMaster] getName]) is not a buffer with pins A and Y"
  }
  set output [sta::find_pin $name/Y]
  lappend hold_outputs $output
  set ends {}
  foreach pin [get_fanout -from $output -endpoints_only -flat] {
    set end_name [get_full_name $pin]
    dict set endpoint_pins $end_name $pin
    lappend ends $end_name
  }
  dict set fed $name $ends
}
puts "hold_buffers: [dict size $endpoint_pins] endpoints after hold buffers"

# Trace each buffer back to its source
# Other hold buffers, the port buffers and inverters are passed through, so
# the source is a port, a register, a macro or a logic gate.
proc source_kind {inst} {
  set seen 0
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return undriven
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return undriven
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return macro
    }
    set master_name [$master getName]
    if {[regexp {^(SDF|DFF|ICG)} $master_name]} {
      return register
    }
    if {![regexp {^(BUF|INV|HB)} $master_name] || [incr seen] > 100} {
      return logic
    }
  }
}
set sources {}
dict for {name inst} $buffers {
  dict set sources $name [source_kind $inst]
}

# Time the endpoints at the fast corner
# A query's path ends are freed by the next query, so each is read out at
# once. The first takes every endpoint's worst hold path, the second its
# worst hold path through a hold buffer, which decides its class.
set slack {}
set through {}
if {[dict size $endpoint_pins]} {
  puts "hold_buffers: timing [dict size $endpoint_pins] endpoints at the fast corner"
  set count [dict size $endpoint_pins]
  if {[catch {find_timing_paths -path_delay min -scenes fast -to [dict values $endpoint_pins] \
                -endpoint_path_count 1 -group_path_count $count -slack_max 1e9} path_ends]} {
    fail "cannot time the endpoints: $path_ends"
  }
  foreach path_end $path_ends {
    dict set slack [get_full_name [$path_end pin]] [expr {1e12 * [$path_end slack]}]
  }
  if {[catch {find_timing_paths -path_delay min -scenes fast -through $hold_outputs -to [dict values $endpoint_pins] \
                -endpoint_path_count 1 -group_path_count $count -slack_max 1e9} path_ends]} {
    fail "cannot time the paths through hold buffers: $path_ends"
  }
  foreach path_end $path_ends {
    set start [[$path_end path] start_path]
    set source_clock ""
    regexp {^\S+ \S+ \S+ (\S+) [v^] } [$start tag] -> source_clock
    set target_clock [expr {[$path_end target_clk] eq "NULL" ? "" : [get_name [$path_end target_clk]]}]
    dict set through [get_full_name [$path_end pin]] [list [get_full_name [$start pin]] [[$start pin] is_top_level_port] \
      $source_clock $target_clock]
  }
  if {![dict size $through]} {
    fail "no endpoint after a hold buffer has a timed hold path at the fast corner"
  }
}

# Classify the endpoints
# The classes are tried in this order, so a scan-in port's path to its
# first flop counts as an input port path.
set class_names {
  port     "input port to register"
  sram     "SRAM input pin"
  scan     "scan-in pin (shift)"
  register "register to register, one clock"
  crossing "core_clk and axi_clk"
  other    "other"
}
set classes [dict keys $class_names]
set endpoint_class {}
set other_examples {}
dict for {end_name pin} $endpoint_pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set is_port [$pin is_top_level_port]
  set is_macro [expr {!$is_port && [[$inst getMaster] isBlock]}]
  set is_scan_in [expr {!$is_port && [get_property $pin lib_pin_name] eq "SI"
                        && [string match SDF* [[$inst getMaster] getName]]}]
  if {![dict exists $through $end_name]} {
    set class other
    set reason "no timed hold path through a hold buffer"
  } else {
    lassign [dict get $through $end_name] start start_is_port source_clock target_clock
    set reason "from $start, $source_clock to $target_clock"
    if {$is_port} {
      set class other
      set reason "output port, $reason"
    } elseif {$start eq "scan_en"} {
      set class other
    } elseif {$is_macro} {
      set class sram
    } elseif {$start_is_port} {
      set class port
    } elseif {$is_scan_in} {
      set class scan
    } elseif {$source_clock ne "" && $source_clock eq $target_clock} {
      set class register
    } elseif {$source_clock in $clocks && $target_clock in $clocks} {
      set class crossing
    } else {
      set class other
    }
  }
  dict set endpoint_class $end_name $class
  if {$class eq "other" && [llength $other_examples] < 8} {
    lappend other_examples "$end_name, $reason"
  }
}

# Classify the buffers by the majority of their endpoints
# A tie goes to the class of the endpoint with the least slack among the
# tied classes, and a buffer that feeds no endpoint counts as other.
set buffer_class {}
dict for {name ends} $fed {
  set votes {}
  set worst {}
  foreach end_name $ends {
    set class [dict get $endpoint_class $end_name]
    dict incr votes $class
    set end_slack [expr {[dict exists $slack $end_name] ? [dict get $slack $end_name] : 1e9}]
    if {![dict exists $worst $class] || $end_slack < [dict get $worst $class]} {
      dict set worst $class $end_slack
    }
  }
  set chosen other
  set best_votes 0
  set best_slack 1e9
  dict for {class count} $votes {
    if {$count > $best_votes || ($count == $best_votes && [dict get $worst $class] < $best_slack)} {
      set chosen $class
      set best_votes $count
      set best_slack [dict get $worst $class]
    }
  }
  dict set buffer_class $name $chosen
}

# Sum the classes
foreach class [concat $classes total] {
  set endpoints($class) 0
  set buffer_count($class) 0
  set area($class) 0.0
  set slacks($class) {}
  foreach kind {port register macro logic undriven} {
    set source_count($class,$kind) 0
  }
}
dict for {end_name class} $endpoint_class {
  foreach key [list $class total] {
    incr endpoints($key)
    if {[dict exists $slack $end_name]} {
      lappend slacks($key) [dict get $slack $end_name]
    }
  }
}
dict for {name class} $buffer_class {
  set master [[dict get $buffers $name] getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  foreach key [list $class total] {
    incr buffer_count($key)
    set area($key) [expr {$area($key) + $cell_area}]
    incr source_count($key,[dict get $sources $name])
  }
}

# Report the table
proc spread {values} {
  if {![llength $values]} {
    return [format "%8s %8s %8s %9s" - - - -]
  }
  set sorted [lsort -real $values]
  set negative 0
  foreach value $sorted {
    if {$value < 0} {
      incr negative
    }
  }
  return [format "%8.1f %8.1f %8.1f %9d" [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] \
    [lindex $sorted end] $negative]
}
puts ""
puts "hold buffers by class, fast-corner hold slack of the endpoints in ps"
puts "([expr {$spef eq "" ? "parasitics estimated from the placement" : "parasitics from $spef"}])"
puts [format "  %-34s %9s %8s %10s %8s %8s %8s %9s" class endpoints buffers "area um2" min median max negative]
foreach class [concat $classes total] {
  set label [expr {$class eq "total" ? "total" : [dict get $class_names $class]}]
  puts [format "  %-34s %9d %8d %10.2f %s" $label $endpoints($class) $buffer_count($class) $area($class) [spread $slacks($class)]]
}
puts ""
puts "hold buffers by the source of their chain"
puts [format "  %-34s %8s %8s %8s %8s %8s" class port register macro logic undriven]
foreach class [concat $classes total] {
  set label [expr {$class eq "total" ? "total" : [dict get $class_names $class]}]
  puts [format "  %-34s %8d %8d %8d %8d %8d" $label $source_count($class,port) $source_count($class,register) \
    $source_count($class,macro) $source_count($class,logic) $source_count($class,undriven)]
}
if {[llength $other_examples]} {
  puts ""
  puts "other endpoints, first [llength $other_examples]"
  foreach example $other_examples {
    puts "  $example"
  }
}
puts ""
puts "hold_buffers: a buffer counts once, under the class of most of its endpoints (a tie goes to the class of the worst one)"
puts "hold_buffers: [dict size $buffers] hold buffers, [dict size $endpoint_pins] endpoints"
exit 0
