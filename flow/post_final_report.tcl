# PARASITICS BY CORNER
# The stock report annotates the SPEF once, which leaves hold at the fast corner a
# few ps away from sign-off. Each corner reads it again here before the summary.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
