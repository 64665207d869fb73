# Picture of the area that the ECO changed, its added cells highlighted

read_db $::env(TFU_ODB)
set block [ord::get_db_block]

# The cells that the ECO added, and the box that holds the middle 90% of
# them in each direction (the repair's buffers near far loads lie outside)
set names {}
set xs {}
set ys {}
set list [open $::env(TFU_ECO_ADDED)]
while {[gets $list line] >= 0} {
  set name [lindex [split $line " "] 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: added cell $name is not in the database"
  }
  lappend names $name
  set box [$inst getBBox]
  lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
  lappend ys [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
}
close $list
if {[llength $names] == 0} {
  error "picture: no added cells listed"
}
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
set x0 [percentile $xs 0.05]
set x1 [percentile $xs 0.95]
set y0 [percentile $ys 0.05]
set y1 [percentile $ys 0.95]
puts [format "picture: %d added cells, the middle 90%% within x %.1f to %.1f um, y %.1f to %.1f um" [llength $names] $x0 $x1 $y0 $y1]

# Draw the cells as placed, without wires and fill, about 800 pixels wide
set margin 5.0
set resolution [expr {($x1 - $x0 + 2 * $margin) / 800.0}]
set commands ""
foreach control {{Nets/*} {Shape Types/Routing/*} {Instances/Physical/Fill cell}} {
  append commands "gui::set_display_controls {$control} visible false\n"
}
foreach name $names {
  append commands "select -type Inst -name {$name} -highlight 0\n"
}
append commands "gui::clear_selections\n"
append commands [format "save_image -area {%.3f %.3f %.3f %.3f} -resolution %.5f %s\n" \
  [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}] \
  $resolution $::env(TFU_PICTURE)]
gui::show $commands false
puts "picture: wrote $::env(TFU_PICTURE)"
