set out $::env(HANDOFF_OUT)
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set start [clock seconds]

# RULES
# The platform's rules hold a single RC model, which serves all three corners. A
# rules file with more models would need one extraction per corner.
set file [open $rules]
set models [regexp -all -line {^DensityModel\s} [read $file]]
close $file
if {$models != 1} {
  utl::error FLW 770 "$rules holds $models RC models; this script extracts exactly one."
}

# EXTRACTION
# The extractor rewrites the wire encoding of the database that it reads, so this
# session never writes the database back.
read_db $::env(HANDOFF_DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

file mkdir $out/spef
write_spef $out/spef/mgt_slow.spef
foreach corner {typical fast} {
  file copy -force $out/spef/mgt_slow.spef $out/spef/mgt_$corner.spef
}

# A SPEF without nets makes grep fail, and the session with it.
set nets [exec grep -c {^\*D_NET} $out/spef/mgt_slow.spef]
puts "HANDOFF extract: $nets nets, [expr {[clock seconds] - $start}] s"
