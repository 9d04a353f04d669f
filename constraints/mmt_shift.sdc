# clocks
# In shift the tester drives all three clock ports from one 25 MHz source with aligned edges.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_axi -period 40.0 [get_ports clk_axi]
create_clock -name clk_ro -period 40.0 [get_ports clk_ro]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# Scan test: the internal resets are held inactive. scan_en is left free, so that shift and
# capture paths and the scan enable's own paths to every scan flip-flop and clock gate are timed.
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_axi clk_ro}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set shift_period [get_property [get_clocks clk_core] period]
set core [at_mean_arrival clk_core]
set axi [at_mean_arrival clk_axi]
set readout [at_mean_arrival clk_ro]

# scan chains, a quarter of the shift period
set_input_delay {*}$core -max [expr {0.25 * $shift_period}] [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$core -max [expr {0.25 * $shift_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# core ports
set core_inputs [get_ports {hit_up_valid hit_up_data[*] hit_dn_valid hit_dn_data[*] tower_valid tower_data[*]
  bist_en bist_sel[*] bist_addr[*] bist_din[*] bist_bm[*] bist_men bist_wen bist_ren}]
set core_outputs [get_ports {hit_up_ready hit_dn_ready tower_ready decision_valid decision_word[*] bist_dout[*]}]
set_input_delay {*}$core -max [expr {0.25 * $shift_period}] $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max [expr {0.25 * $shift_period}] $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# axi4-lite ports
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi -max [expr {0.25 * $shift_period}] $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max [expr {0.25 * $shift_period}] $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# readout ports
set_input_delay {*}$readout -max [expr {0.25 * $shift_period}] [get_ports {ro_in[*]}]
set_input_delay {*}$readout -min 0.0 [get_ports {ro_in[*]}]
set_output_delay {*}$readout -max [expr {0.25 * $shift_period}] [get_ports {ro_out[*]}]
set_output_delay {*}$readout -min 0.0 [get_ports {ro_out[*]}]

# resets
# A reset pin is held only by the bound below, counted from the pin, so its delay outside is zero.
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_input_delay {*}$axi 0.0 [get_ports rst_axi_n]
set_input_delay {*}$readout 0.0 [get_ports rst_ro_n]

# The resets are asynchronous to every clock and each enters its own synchroniser, so only
# their delay to its first stage is bounded.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n rst_ro_n}]
# A synchroniser's first stage samples its pin at any time, so no hold check applies.
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n rst_ro_n}]
