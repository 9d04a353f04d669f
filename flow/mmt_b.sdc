source $::env(MMT_ROOT)/constraints/mmt_b_func.sdc

# As in the flow's constraints of revision A: the scan controls are left free so that shift
# paths get hold repair, and scan_en's setup paths are left to sign-off's shift mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_false_path -setup -from [get_ports {scan_en scan_mode}]
