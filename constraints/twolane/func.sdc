# scan shift is off in the functional mode
set_case_analysis 0 [get_ports scan_en]

source constraints/twolane/functional.sdc
