# SCAN ENABLE TREE
# The functional constraints hold scan_en and test_mode constant, and the resizer
# leaves a constant net unbuffered, which would leave the scan enable driving all
# 12,500 scan flops from its pin. The case analysis is lifted for this stage only,
# so that repair_design builds a buffer tree for both nets. Later stages read the
# constraints again with the case analysis in place.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
