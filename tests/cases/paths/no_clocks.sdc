# Functional mode without its clocks
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
