source $::env(MMT_ROOT)/constraints/mmt_func.sdc

# The flow times the functional mode with the scan controls left free, so that shift paths
# between scan flip-flops also get hold repair. Sign-off times each mode alone.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# scan_en changes only while the clocks run at the shift period (40 ns), and sign-off's shift mode
# times it there against its 10 ns budget. scan_mode is static in every mode. The flow therefore
# leaves their setup paths out instead of repairing them for one core cycle, and repairs their
# hold paths as usual.
set_false_path -setup -from [get_ports {scan_en scan_mode}]
