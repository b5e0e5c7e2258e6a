create_clock -name clk_core -period 943 [get_ports clk_core]
create_clock -name clk_ctrl -period 1886 [get_ports clk_ctrl]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode: reset synchronizers in use, not bypassed
set_case_analysis 0 [get_ports scan_mode]

# the flow leaves scan_en free, so that shift paths get hold repair too
if {![info exists ::env(FDP_SCAN_FREE)]} {
  # functional mode: scan shift off, so flops capture their functional data
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en is static in functional operation, and the shift mode times its setup at 100 MHz
  set_false_path -setup -from [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the srams have only a typical view, so their derate is doubled
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]
set_load 10.0 [get_ports {cand_tvalid cand_tdata[*] cand_tlast}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
# the post-route ECO reads every port's min delay this many ps tighter for its hold repair, since a
# top's flat timing reads hold on a block's port paths 4 to 6 ps worse than the block alone; 0 elsewhere
set port_min [expr {[info exists ::env(FDP_PORT_HOLD_MARGIN)] ? -$::env(FDP_PORT_HOLD_MARGIN) : 0}]
set ctrl [at_mean_arrival clk_ctrl]

# pixel stream
set pixel_inputs [get_ports {pix_tvalid pix_tdata[*] pix_tuser pix_tlast}]
set_input_delay {*}$core -max 380 $pixel_inputs
set_input_delay {*}$core -min $port_min $pixel_inputs
set_output_delay {*}$core -max 380 [get_ports pix_tready]
set_output_delay {*}$core -min $port_min [get_ports pix_tready]

# candidate stream
set candidate_outputs [get_ports {cand_tvalid cand_tdata[*] cand_tlast}]
set_input_delay {*}$core -max 470 [get_ports cand_tready]
set_input_delay {*}$core -min $port_min [get_ports cand_tready]
set_output_delay {*}$core -max 470 $candidate_outputs
set_output_delay {*}$core -min $port_min $candidate_outputs

# axi4-lite host port
set host_inputs [get_ports {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*] csr_bready csr_arvalid csr_araddr[*] csr_rready}]
set host_outputs [get_ports {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready csr_rvalid csr_rdata[*] csr_rresp[*] csr_irq}]
set_input_delay {*}$ctrl -max 950 $host_inputs
set_input_delay {*}$ctrl -min $port_min $host_inputs
set_output_delay {*}$ctrl -max 950 $host_outputs
set_output_delay {*}$ctrl -min $port_min $host_outputs

# resets
set_input_delay {*}$core -max 380 [get_ports rst_core_n]
set_input_delay {*}$core -min $port_min [get_ports rst_core_n]
set_input_delay {*}$ctrl -max 380 [get_ports rst_ctrl_n]
set_input_delay {*}$ctrl -min $port_min [get_ports rst_ctrl_n]

# test ports, chain 0 on the control clock
set core_test_inputs [get_ports {scan_en scan_mode scan_in[15] scan_in[14] scan_in[13] scan_in[12] scan_in[11] scan_in[10] scan_in[9] scan_in[8] scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set core_test_outputs [get_ports {scan_out[15] scan_out[14] scan_out[13] scan_out[12] scan_out[11] scan_out[10] scan_out[9] scan_out[8] scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_input_delay {*}$core -max 380 $core_test_inputs
set_input_delay {*}$core -min $port_min $core_test_inputs
set_output_delay {*}$core -max 470 $core_test_outputs
set_output_delay {*}$core -min $port_min $core_test_outputs
set_input_delay {*}$ctrl -max 380 [get_ports {scan_in[0]}]
set_input_delay {*}$ctrl -min $port_min [get_ports {scan_in[0]}]
set_output_delay {*}$ctrl -max 470 [get_ports {scan_out[0]}]
set_output_delay {*}$ctrl -min $port_min [get_ports {scan_out[0]}]
