# Picture of the area that the ECO changed, its added cells highlighted

read_db $::env(TFU_ODB)
set block [ord::get_db_block]

# The cells that the ECO added, and the box around them
set names {}
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
set list [open $::env(TFU_ECO_ADDED)]
while {[gets $list line] >= 0} {
  set name [lindex [split $line " "] 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: added cell $name is not in the database"
  }
  lappend names $name
  set box [$inst getBBox]
  set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
  set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]])}]
  set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
  set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]])}]
}
close $list
if {[llength $names] == 0} {
  error "picture: no added cells listed"
}
puts [format "picture: %d added cells within x %.1f to %.1f um, y %.1f to %.1f um" [llength $names] $x0 $x1 $y0 $y1]

# Draw the cells as placed, without wires and fill, about 800 pixels wide
set margin 2.0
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
