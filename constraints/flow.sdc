source constraints/functional.sdc

# scan_en changes only on the tester's 10 ns cycle, so its setup is checked over 13 functional
# cycles (9.6 ns); hold stays at the launch edge, which keeps the shift paths' hold repair
set_multicycle_path -setup 13 -from [get_ports scan_en]
set_multicycle_path -hold 12 -from [get_ports scan_en]
