# Design census

# Count what the rest of the flow reads from the database
proc design_census {block} {
  set census [dict create]
  dict set census rows [llength [$block getRows]]
  dict set census track_grids [llength [$block getTrackGrids]]
  dict set census nondefault_rules [llength [$block getNonDefaultRules]]
  dict set census blockages [llength [$block getBlockages]]
  dict set census obstructions [llength [$block getObstructions]]
  dict set census regions [llength [$block getRegions]]
  dict set census groups [llength [$block getGroups]]
  dict set census block_vias [llength [$block getVias]]
  dict set census supply_rules [llength [$block getGlobalConnects]]
  set properties [llength [odb::dbProperty_getProperties $block]]
  foreach inst [$block getInsts] {
    incr properties [llength [odb::dbProperty_getProperties $inst]]
  }
  dict set census properties $properties
  dict set census ports [llength [$block getBTerms]]
  set port_shapes 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      incr port_shapes [llength [$bpin getBoxes]]
    }
  }
  dict set census port_shapes $port_shapes
  set cells 0
  set fill 0
  set fixed 0
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      incr fill
      continue
    }
    incr cells
    if {[$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "LOCKED"} {
      incr fixed
    }
  }
  dict set census cells $cells
  dict set census fill_cells $fill
  dict set census fixed_cells $fixed
  set nets 0
  set special 0
  set special_shapes 0
  set with_ndr 0
  set pins 0
  foreach net [$block getNets] {
    incr nets
    if {[$net getSigType] ni {POWER GROUND}} {
      incr pins [llength [$net getITerms]]
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      incr with_ndr
    }
    if {[$net isSpecial]} {
      incr special
      foreach swire [$net getSWires] {
        incr special_shapes [llength [$swire getWires]]
      }
    }
  }
  dict set census nets $nets
  dict set census special_nets $special
  dict set census special_shapes $special_shapes
  dict set census nets_with_ndr $with_ndr
  dict set census signal_cell_pins $pins
  return $census
}
