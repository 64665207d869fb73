# Frozen outline, and the utilization that the synthesized netlist gives in it
#
# The core and die were derived once from the synthesis of the frozen RTL
# (commit 47a1276): 6,153.8 um2 of cells, 555.4 um2 more once every flop is a
# scan flop, and 2,294.0 um2 of macros, 9,003.2 um2 in all, at 46% and 2:1,
# rounded to whole row pairs and sites (see the plan, Area and outline). They
# stand here as fixed figures, so that a later netlist does not move the
# outline that the texture cache abuts.

set core_width  198.774
set core_height  99.360
set margin $::env(CORE_MARGIN_UM)

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Sum cell and macro areas, counting each flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set scan_extra 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $micron / $micron}]
    set scan_extra [expr {$scan_extra + $twin_area - $area}]
    incr flops
  }
}

set target $::env(CORE_UTILIZATION_TARGET)
set total_area [expr {$cell_area + $scan_extra + $macro_area}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {$total_area / $core_area}]

puts [format "core_size: standard cells %.1f um2, scan flops add %.1f um2 (%d flops)" \
  $cell_area $scan_extra $flops]
puts [format "core_size: macros %.1f um2, total %.1f um2" $macro_area $total_area]
puts [format "core_size: frozen core %.3f x %.3f um (%.1f um2), die margin %.2f um" \
  $core_width $core_height $core_area $margin]
puts [format "core_size: utilization %.1f%% against the target of %.0f%%" \
  [expr {100 * $utilization}] [expr {100 * $target}]]
if {abs($utilization - $target) > 0.02} {
  puts "core_size: WARNING utilization is more than 2 points from the target; the netlist has moved since the freeze"
}

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
