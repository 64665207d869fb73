# ECO route: full DEF of the netlist stage

source [file join [file dirname [info script]] eco_route_census.tcl]

read_db $::env(TFU_ODB_IN)
set block [ord::get_db_block]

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
