source $::env(MMT_ROOT)/constraints/mmt_func.sdc

# The flow times the functional mode with the scan controls left free, so that shift paths
# between scan flip-flops also get hold repair. Sign-off times each mode alone.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
