# Clock tree insertion delay check

# Stop with a verdict
proc fail {text} {
  puts "check_clock_tree: FAIL, $text"
  exit 1
}

# Take the inputs from the environment
# openroad passes no arguments to its command file, so TFU_DESIGN, TFU_SDC
# and TFU_TREE_MATCH_PS name the design, its constraints and the limit.
set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set design [expr {[info exists ::env(TFU_DESIGN)] ? $::env(TFU_DESIGN) : "$root/build/tfu/final.odb"}]
set sdc [expr {[info exists ::env(TFU_SDC)] ? $::env(TFU_SDC) : "$root/constraints/func.sdc"}]

# No figure is set for how closely the axi_clk tree matches the core_clk
# tree, so the limit is the 30 ps of pin-to-pin skew that the integrator is
# allowed between the two clocks.
set limit [expr {[info exists ::env(TFU_TREE_MATCH_PS)] ? $::env(TFU_TREE_MATCH_PS) : 30.0}]
if {![string is double -strict $limit] || $limit < 0} {
  fail "TFU_TREE_MATCH_PS is '$limit', not a number of picoseconds"
}
set clocks {core_clk axi_clk}
set corners {slow SS fast FF}

# Read LVT and SLVT, RVT sequentials and buffers, and the macros
# The kit's macro Liberty has the same timing as the flow's copies, which
# differ only in internal power.
set nldm $platform/lib/NLDM
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
  puts "check_clock_tree: reading the $corner corner's Liberty"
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
puts "check_clock_tree: design $design"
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
puts "check_clock_tree: [$block getName], [llength [$block getInsts]] instances"

# Read the constraints with the tree built, so the clocks propagate
puts "check_clock_tree: constraints $sdc"
set ::clock_tree_built 1
if {![file isfile $sdc] || [catch {read_sdc $sdc} error]} {
  fail "cannot read $sdc: [expr {[file isfile $sdc] ? $error : "no such file"}]"
}
foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail "the constraints create no clock $clock"
  }
}
set_propagated_clock [all_clocks]

# Extract the routed wires, or estimate them from the placement
source $platform/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "check_clock_tree: extracting the routed parasitics"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules

  # Pass the extraction to the timer through a SPEF
  # extract_parasitics only stores the wires in the database. Without the
  # SPEF read back, the timer times every net with no wire, and a tree with
  # long leaf nets reads far earlier than it is.
  set channel [file tempfile spef check_clock_tree.spef]
  close $channel
  set status [catch {
    write_spef $spef
    foreach corner [dict keys $corners] {
      read_spef -corner $corner $spef
    }
  } error]
  file delete $spef
  if {$status} {
    fail "cannot pass the extracted parasitics to the timer: $error"
  }
} else {
  puts "check_clock_tree: estimating parasitics from the placement (no routing in the design)"
  estimate_parasitics -placement
}

# Find the register clock pins of each tree
# Clock gates and macros are left out, since they are not registers.
proc registers {clock edge} {
  set found {}
  foreach pin [all_registers -clock_pins -${edge}_clock [get_clocks $clock]] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend found $pin
    }
  }
  return $found
}
foreach clock $clocks {
  set pins($clock) [registers $clock rise]
  if {[llength $pins($clock)] == 0} {
    fail "no register takes $clock"
  }
  set falling [llength [registers $clock fall]]
  if {$falling} {
    fail "$falling registers take the falling edge of $clock, which this check does not measure"
  }
  puts "check_clock_tree: $clock reaches [llength $pins($clock)] register clock pins"
}

# Check that the leaf nets carry wire parasitics
foreach clock $clocks {
  set nets {}
  foreach pin $pins($clock) {
    set net [$pin net]
    dict set nets [get_full_name $net] $net
  }
  foreach corner [dict keys $corners] {
    set bare 0
    dict for {name net} $nets {
      if {[$net wire_capacitance [sta::find_scene $corner] max] <= 0} {
        incr bare
      }
    }
    if {$bare} {
      fail "$bare of the [dict size $nets] leaf nets of $clock have no wire capacitance at the $corner corner"
    }
  }
  puts "check_clock_tree: $clock leaf nets carry wire capacitance ([dict size $nets] nets)"
}

# Take each register's clock arrival at each corner
# The arrival is midway between the early and late latency of the rising
# edge. The cell and net derates are symmetric, so this is the tree's own
# delay at the corner, and it is also the arrival that the port budgets
# count from.
puts "check_clock_tree: timing"
sta::worst_slack_cmd max
foreach clock $clocks {
  set edge_time [[sta::find_clock $clock] time rise]
  foreach pin $pins($clock) {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner tag_clock] || $tag_clock ne $clock} {
          continue
        }
        set arrival [expr {([$path arrival] - $edge_time) * 1e12}]
        if {![info exists bound($pin,$corner,$side)]} {
          set bound($pin,$corner,$side) $arrival
        } else {
          set bound($pin,$corner,$side) [tcl::mathfunc::$side $arrival $bound($pin,$corner,$side)]
        }
      }
      $paths finish
    }
    foreach corner [dict keys $corners] {
      if {[info exists bound($pin,$corner,min)] && [info exists bound($pin,$corner,max)]} {
        set latency($pin,$corner) [expr {($bound($pin,$corner,min) + $bound($pin,$corner,max)) / 2}]
      }
    }
  }
}

# Report the insertion delay and skew of each tree
puts ""
puts "insertion delay and skew, register clock arrival midway between early and late, in ps"
puts [format "  %-8s %-6s %6s %8s %8s %8s %8s" clock corner pins min mean max skew]
foreach clock $clocks {
  foreach corner [dict keys $corners] {
    set values {}
    foreach pin $pins($clock) {
      if {[info exists latency($pin,$corner)]} {
        lappend values $latency($pin,$corner)
      }
    }
    if {[llength $values] != [llength $pins($clock)]} {
      fail "[expr {[llength $pins($clock)] - [llength $values]}] register clock pins of $clock have no arrival at the $corner corner"
    }
    set lowest [tcl::mathfunc::min {*}$values]
    set highest [tcl::mathfunc::max {*}$values]
    set mean($clock,$corner) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "  %-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] \
      $lowest $mean($clock,$corner) $highest [expr {$highest - $lowest}]]
  }
}

# Find the port registers
# The scan enable is held in the functional mode, and the clock ports feed
# the trees, so neither counts.
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {core_clk axi_aclk scan_en}} {
    lappend inputs $port
  }
}
set registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {[get_property $pin is_register_clock] == 0 && [get_property $pin lib_pin_name] eq "D"} {
    dict set registers [get_full_name [$pin instance]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_register_clock]} {
    dict set registers [get_full_name [$pin instance]] 1
  }
}

# Report their clock arrival against the tree's mean
# Sign-off judges their 30 ps window around the mean, so these figures are
# information only.
puts ""
puts "port registers, clock arrival less the tree's mean, in ps (information)"
puts [format "  %-8s %-6s %9s %8s %8s %14s  %s" clock corner registers lowest highest "beyond 30 ps" "furthest"]
foreach clock $clocks {
  set port_pins {}
  foreach pin $pins($clock) {
    if {[dict exists $registers [get_full_name [$pin instance]]]} {
      lappend port_pins $pin
    }
  }
  foreach corner [dict keys $corners] {
    set lowest ""
    set highest ""
    set beyond 0
    set furthest "none"
    set furthest_offset 0.0
    foreach pin $port_pins {
      set offset [expr {$latency($pin,$corner) - $mean($clock,$corner)}]
      if {$lowest eq "" || $offset < $lowest} {
        set lowest $offset
      }
      if {$highest eq "" || $offset > $highest} {
        set highest $offset
      }
      if {abs($offset) > 30.0} {
        incr beyond
      }
      if {abs($offset) >= abs($furthest_offset)} {
        set furthest_offset $offset
        set furthest [get_full_name [$pin instance]]
      }
    }
    if {$lowest eq ""} {
      puts [format "  %-8s %-6s %9d" $clock $corner 0]
    } else {
      puts [format "  %-8s %-6s %9d %8.1f %8.1f %14d  %s" $clock $corner [llength $port_pins] $lowest $highest $beyond $furthest]
    }
  }
}

# Compare the two trees' means
puts ""
set misses 0
foreach corner [dict keys $corners] {
  set difference [expr {$mean(axi_clk,$corner) - $mean(core_clk,$corner)}]
  set verdict [expr {abs($difference) <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr misses
  }
  puts [format "%s  %s corner: axi_clk mean less core_clk mean %.1f ps (limit +/-%g ps)" $verdict $corner $difference $limit]
}
if {$misses} {
  fail "the trees' mean insertion delays differ by more than $limit ps at $misses corners"
}
puts "check_clock_tree: PASS"
exit 0
