# LAYOUT
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
read_def $::env(FLAT_DEF)

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance. They get the platform's own values from
# setRC.tcl, as sign-off's extraction has them.
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach {line layer kohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $file]] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
}
close $file

# EXTRACTION
# One process corner, as the platform's rules hold one RC model. A lower coupling
# threshold than the default 0.1 fF serves only the analyses of the coupling.
define_process_corner -ext_model_index 0 X
set threshold {}
if {[info exists ::env(FLAT_COUPLING_THRESHOLD)]} {
  set threshold [list -coupling_threshold $::env(FLAT_COUPLING_THRESHOLD)]
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$threshold
write_spef $::env(FLAT_SPEF)
