# clocks
create_clock -name clk_core -period 7.518 [get_ports clk_core]

# clk_axi is made outside the block from clk_core, divided by two with rising edges aligned,
# so it is generated on its own port and every clk_axi to clk_core path stays synchronous.
create_generated_clock -name clk_axi -source [get_ports clk_core] -divide_by 2 [get_ports clk_axi]

create_clock -name clk_ro -period 10.0 [get_ports clk_ro]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# Functional mode: every scan flip-flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the internal resets follow their synchronisers.
set_case_analysis 0 [get_ports scan_mode]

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
set core_period [get_property [get_clocks clk_core] period]
set core [at_mean_arrival clk_core]
set axi [at_mean_arrival clk_axi]
set readout [at_mean_arrival clk_ro]

# hit streams
set hit_inputs [get_ports {hit_up_valid hit_up_data[*] hit_dn_valid hit_dn_data[*]}]
set hit_outputs [get_ports {hit_up_ready hit_dn_ready}]
set_input_delay {*}$core -max 2.6 $hit_inputs
set_input_delay {*}$core -min 0.0 $hit_inputs
set_output_delay {*}$core -max 2.6 $hit_outputs
set_output_delay {*}$core -min 0.0 $hit_outputs

# tower stream
set tower_inputs [get_ports {tower_valid tower_data[*]}]
set_input_delay {*}$core -max 3.0 $tower_inputs
set_input_delay {*}$core -min 0.0 $tower_inputs
set_output_delay {*}$core -max 3.0 [get_ports tower_ready]
set_output_delay {*}$core -min 0.0 [get_ports tower_ready]

# decision
set_output_delay {*}$core -max 3.0 [get_ports {decision_valid decision_word[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {decision_valid decision_word[*]}]

# sram bist, half the core period
set bist_inputs [get_ports {bist_en bist_sel[*] bist_addr[*] bist_din[*] bist_bm[*] bist_men bist_wen bist_ren}]
set_input_delay {*}$core -max [expr {0.5 * $core_period}] $bist_inputs
set_input_delay {*}$core -min 0.0 $bist_inputs
set_output_delay {*}$core -max [expr {0.5 * $core_period}] [get_ports {bist_dout[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {bist_dout[*]}]

# axi4-lite
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi -max 7.5 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 7.5 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# readout bus
set_input_delay {*}$readout -max 4.0 [get_ports {ro_in[*]}]
set_input_delay {*}$readout -min 0.0 [get_ports {ro_in[*]}]
set_output_delay {*}$readout -max 4.0 [get_ports {ro_out[*]}]
set_output_delay {*}$readout -min 0.0 [get_ports {ro_out[*]}]

# scan ports, a quarter of the core period
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -max [expr {0.25 * $core_period}] $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max [expr {0.25 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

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

# clk_ro is asynchronous to the other clocks and shares no data with them. Only scan paths
# join the domains, so each direction keeps a bound instead of a false path.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_ro] -to [get_clocks {clk_core clk_axi}]
# the same bound into clk_ro
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks {clk_core clk_axi}] -to [get_clocks clk_ro]
# Asynchronous clocks have no edge pair to check hold against.
set_false_path -hold -from [get_clocks clk_ro] -to [get_clocks {clk_core clk_axi}]
# the same into clk_ro
set_false_path -hold -from [get_clocks {clk_core clk_axi}] -to [get_clocks clk_ro]
