# the open extractor on a routed DEF, set up as sign-off's: the kit's rules, their first
# model and the kit's via resistances
set platform_dir $::env(PLATFORM_DIR)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# the technology LEF gives the cuts no resistance; the kit's timing set-up gives it in kohm
set source [open $platform_dir/setRC.tcl]
set cuts 0
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $source
if {$cuts == 0} {
  puts "extraction: no via resistance in $platform_dir/setRC.tcl"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
