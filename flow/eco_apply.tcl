# ECO swaps on the routed database

read_db $::env(TFU_ODB_IN)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/rename_nets.tcl
source $::env(FASTROUTE_TCL)

# Start the global router, which a swap notifies, and never end it
# Ending it would rip up the detailed wires of the swapped cells' nets.
global_route -start_incremental

# Swap each listed cell for its twin of the same footprint
set swaps [open $::env(TFU_ECO_SWAPS)]
set count 0
while {[gets $swaps line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply: cannot find $name or $master_name"
  }
  if {[$master getWidth] != [[$inst getMaster] getWidth] || [$master getHeight] != [[$inst getMaster] getHeight]} {
    error "eco_apply: $master_name does not have the footprint of [[$inst getMaster] getName]"
  }
  $inst swapMaster $master
  incr count
}
close $swaps

# Stop on any net that lost its wires
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
if {$open} {
  error "eco_apply: $open nets have no wires after the swaps"
}
puts "eco_apply: $count cells swapped, every net keeps its wires"
write_db $::env(TFU_ODB_OUT)
