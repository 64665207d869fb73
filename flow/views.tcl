# Abstract, netlists and parasitics

# Load the routed design
read_db $::env(TFU_ODB)
set views $::env(TFU_VIEWS)
set block [ord::get_db_block]

# Stop on a net that shares an instance's name
# The SPEF names a net's inner nodes NET:N, which a reader takes for pins of
# the instance NET, so such a net would lose its parasitics at the top.
set shared {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend shared [$net getName]
  }
}
if {[llength $shared]} {
  error "views: [llength $shared] nets share an instance's name, such as [lindex $shared 0]"
}

# Write the netlists without fill and tap cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/tfu.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/tfu_pg.v
puts "views: wrote $views/tfu.v and $views/tfu_pg.v"

# Extract the parasitics
# The kit's rules hold a single model, so there is one extraction corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/tfu.spef
puts "views: wrote $views/tfu.spef"

# Obstruct every metal layer over the whole die
# The abstract obstructs the bounding box of the block's shapes, which stops
# short of the die on the east and south edges. Obstructions added here, and
# never saved, widen it to the die, so that the top routes over no part of
# the block.
set die [$block getDieArea]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views/tfu.lef
puts "views: wrote $views/tfu.lef"
