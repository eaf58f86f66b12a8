source constraints/twolane/functional.sdc

# scan_en changes only on the tester's 10 ns cycle, and sign-off times its transitions in the
# shift mode, with 4 ns of input delay (6 ns left). The flow gives the same paths 8 functional
# cycles (5.9 ns, less its 300 ps input delay), so it never budgets more than the shift check
# allows; hold stays at the launch edge, which keeps the shift paths' hold repair.
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold 7 -from [get_ports scan_en]
