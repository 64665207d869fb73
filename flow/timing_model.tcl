# Block timing model at one corner

# Read one corner's Liberty
# Each corner is written in a session of its own, because with several
# corners loaded the fast model gets the slow corner's clock-to-output. The
# SRAMs have a typical view only, which serves every corner.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner $::env(TFU_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
switch $corner {
  ss { set libs $::env(SLOW_LIB_FILES) }
  ff { set libs $::env(FAST_LIB_FILES) }
  tt {
    set libs [concat $::env(TC_NLDM_LIB_FILES) \
      $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
      $::env(MACRO_LIBS)]
  }
  default { error "timing_model: unknown corner $corner" }
}
define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}

# Load the routed design and its parasitics
read_db $::env(TFU_ODB)
read_spef -corner $corner $::env(TFU_SPEF)
report_parasitic_annotation

# Read the functional constraints without port drivers
# A driving cell on the clock ports would be counted into every arc of the
# model, and the top level adds its own.
set ::clock_tree_built 1
source $::env(TFU_MODEL_SDC)

# Write the model
set model $::env(TFU_LIB)
write_timing_model -library_name tfu_$corner -cell_name tfu $model.tmp

# Turn the supply ports into supply pins
# write_timing_model lists VDD and VSS as signal inputs, which the top level
# would take for two unconnected inputs. Give them the corner's voltage map
# and make them pg_pin groups instead.
set file [open $model.tmp]
set text [read $file]
close $file
file delete $model.tmp
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  error "timing_model: $model has no nominal voltage"
}
set text [regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n"]
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set group "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
  if {[regsub $pattern $text $group text] != 1} {
    error "timing_model: $model has no supply port $supply to convert"
  }
}
set file [open $model w]
puts -nonewline $file $text
close $file
puts "timing_model: wrote $model at $voltage V"
