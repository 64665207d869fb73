# Scan chain order by clock leaf

set block [ord::get_db_block]

# Remove buffers that drive nothing, and then their inputs' buffers
proc remove_dead_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Read the chains that placement stitched
set chain_lists {}
set placed_file [open $::env(RESULTS_DIR)/scan_chains.txt]
while {[gets $placed_file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lappend chain_lists $line
}
close $placed_file

# Reorder each chain so that neighbours share a clock leaf
# Hold on a shift path from one flop to the next is the clock-to-output
# less the skew between their clock pins, so a chain that wanders between
# leaves of the tree collects hold buffers at every change of leaf. The
# leaves are visited in the order of their flops along the placement-ordered
# chain, which keeps the chain's wire short.
set chain_file [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
puts $chain_file "# Scan chains: chain, clock, then the flops from scan_in to scan_out"
foreach line $chain_lists {
  set index [lindex $line 0]
  set clock [lindex $line 1]
  set flops {}
  foreach name [lrange $line 2 end] {
    lappend flops [$block findInst $name]
  }
  set head_net [[[lindex $flops 0] findITerm SI] getNet]
  set leaves [dict create]
  set position 0
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf [list $position $inst]
    incr position
  }
  set groups {}
  dict for {leaf members} $leaves {
    set total 0
    foreach member $members {
      incr total [lindex $member 0]
    }
    lappend groups [list [expr {double($total) / [llength $members]}] $members]
  }
  set order {}
  foreach group [lsort -real -index 0 $groups] {
    foreach member [lindex $group 1] {
      lappend order [lindex $member 1]
    }
  }

  # Find the buffer that drives scan_out
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set out_buffer [[$out_net getFirstOutput] getInst]
  if {![regexp {^(BUF|HB)} [[$out_buffer getMaster] getName]]} {
    error "scan_order: scan_out\[$index\] is driven by [$out_buffer getName], not a buffer"
  }

  # Stitch the flops again in the new order
  set previous $head_net
  set names {}
  foreach inst $order {
    set si [$inst findITerm SI]
    set old_net [$si getNet]
    $si disconnect
    $si connect $previous
    remove_dead_buffers $old_net
    set previous [[$inst findITerm QN] getNet]
    lappend names [$inst getName]
  }
  set out_input [$out_buffer findITerm A]
  set old_net [$out_input getNet]
  $out_input disconnect
  $out_input connect $previous
  remove_dead_buffers $old_net

  set changes 0
  for {set position 1} {$position < [llength $order]} {incr position} {
    set here [[[[lindex $order $position] findITerm CLK] getNet] getName]
    set before [[[[lindex $order [expr {$position - 1}]] findITerm CLK] getNet] getName]
    if {$here ne $before} {
      incr changes
    }
  }
  puts [format "scan_order: chain %2d %4d flops on %3d clock leaves, %3d changes of leaf" \
    $index [llength $order] [dict size $leaves] $changes]
  puts $chain_file "$index $clock $names"
}
close $chain_file
