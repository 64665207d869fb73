# ECO route: database from the spliced DEF

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_route_census.tcl]

# Read the spliced DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(TFU_DEF_SPLICED)
set block [ord::get_db_block]

# Fill, supplies and properties
filler_placement $::env(FILL_CELLS)
check_placement
source $::env(TFU_ECO_RESTORE)
global_connect
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered > 0} {
  error "eco_route_db: $unpowered supply pins are unconnected"
}
if {![design_is_routed]} {
  error "eco_route_db: the design has unrouted nets"
}

# Record the census and the DEF of the output
set census [design_census $block]
set file [open $::env(TFU_ECO_CENSUS_OUT) w]
dict for {key value} $census {
  puts $file "$key $value"
}
close $file
puts "eco_route_db: $census"
write_def $::env(TFU_DEF_OUT)
write_db $::env(TFU_ODB_OUT)
