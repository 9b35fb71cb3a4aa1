# Extraction of a routed level in OpenROAD, with each cut layer's resistance
# set in ohms from the platform's set_layer_rc values (in kilo-ohms), for
# probes of timing and slew between sign-off runs. Environment: PLATFORM_DIR,
# LEFS (the level's macro and block LEFs), DEF, SPEF, THREADS.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set cuts 0
set stream [open $platform/setRC.tcl]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $stream
if {$cuts == 0} {
  error "probe extraction: no cut resistance in $platform/setRC.tcl"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
puts "probe extraction: done, $cuts cut layers"
