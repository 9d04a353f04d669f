source $::env(MMT_ROOT)/constraints/mmt_func.sdc

# The flow times the functional mode with the scan controls left free, so that shift paths
# between scan flip-flops also get hold repair. Sign-off times each mode alone.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# scan_en changes only while the clocks run at the shift period (40 ns). Sign-off's shift mode
# gives it 10 ns of input delay there, which leaves about 28.8 ns from the pin to a scan flip-flop
# or clock gate. While the flow left its setup paths out, its fanout repair built chains of up to
# 45 sg13g2_buf_1 that took 35.8 ns (run route19: -6.955 ns in shift mode at sign-off). The flow
# therefore times scan_en's setup paths against 28 ns from the port on top of this mode's 1.875 ns
# of input delay, and repairs them with the rest. On route19's revision A with sign-off's slow
# extraction this reads -8.95 ns where sign-off's shift mode reads -6.955 ns, so the bound is
# about 2 ns inside sign-off's. scan_mode is static in every mode, so its setup paths stay out.
# Hold paths of both are repaired as usual.
set_max_delay 28.0 -from [get_ports scan_en]
set_false_path -setup -from [get_ports scan_mode]
