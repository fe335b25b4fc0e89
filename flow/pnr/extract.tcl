source flow/pnr/common.tcl
# The routed database named by EXTRACT_IN: the routing stage's, or a first ECO pass's.
set extract_in 5_3_droute
if { [info exists ::env(EXTRACT_IN)] } {
  set extract_in $::env(EXTRACT_IN)
}
read_db $build_dir/$extract_in.odb

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance. Sign-off extracts with the kit's, so the same values are set
# here from the platform's own table.
set table [open $platform/setRC.tcl]
foreach line [split [read $table] "\n"] {
  if { [regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms] } {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr { $kilohms * 1000.0 }]
  }
}
close $table

# EXTRACTION
# A session of its own, since extraction rewrites every wire of the database, which is not written back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$extract_in.spef.new
file rename -force $build_dir/$extract_in.spef.new $build_dir/$extract_in.spef
