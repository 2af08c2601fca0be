read_db $::env(EXTRACT_DATABASE)

# CUT RESISTANCE
# The extraction rules hold no via resistance. Sign-off sets the platform's values
# on the cut layers before it extracts, so the same is done here rather than rely on
# what an earlier set_layer_rc left in the database. setRC.tcl gives kilohms.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
