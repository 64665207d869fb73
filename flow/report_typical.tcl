# Clock slew at the typical corner

# Load the routed design at the typical corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_TT_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(TFU_ODB)
read_spef $::env(TFU_SPEF)
set ::clock_tree_built 1
source $::env(TFU_SDC_FILE)

# Report the worst slew at the clock pins of registers and macros
set limit 60.0
set worst 0.0
set worst_pin ""
set over 0
set pins [sta::all_registers -clock_pins]
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
  }
}
set report [open $::env(TFU_REPORT) w]
set line [format "typical clock pin slew: worst %.1f ps at %s, %d of %d pins over %.0f ps" \
  $worst $worst_pin $over [llength $pins] $limit]
puts $line
puts $report $line
close $report
