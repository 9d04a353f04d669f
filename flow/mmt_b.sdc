source $::env(MMT_ROOT)/constraints/mmt_b_func.sdc

# As in the flow's constraints of revision A: the scan controls are left free so that shift
# paths get hold repair, and scan_en's setup paths are timed against 28 ns from the port, inside
# sign-off's shift budget.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_max_delay 28.0 -from [get_ports scan_en]
set_false_path -setup -from [get_ports scan_mode]
