# ======================================================================
# gemv_slice_common.sdc    margins and port budgets of both modes
# ======================================================================

# ----------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty is typical only, so its delays take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

set_max_transition 120 [current_design]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctl_outside  [at_mean_arrival ctl_clk]

# activation stream, west
set act_inputs [get_ports {s_act_tdata[*] s_act_tvalid s_act_tlast}]
set_input_delay  {*}$core_outside -max 460 $act_inputs
set_input_delay  {*}$core_outside -min 40  $act_inputs
set_output_delay {*}$core_outside -max 460 [get_ports s_act_tready]
set_output_delay {*}$core_outside -min 0   [get_ports s_act_tready]

# index and table stream, north
set idx_inputs [get_ports {s_idx_tdata[*] s_idx_tuser[*] s_idx_tvalid s_idx_tlast}]
set_input_delay  {*}$core_outside -max 320 $idx_inputs
set_input_delay  {*}$core_outside -min 40  $idx_inputs
set_output_delay {*}$core_outside -max 320 [get_ports s_idx_tready]
set_output_delay {*}$core_outside -min 0   [get_ports s_idx_tready]

# result stream, east
set res_outputs [get_ports {m_res_tdata[*] m_res_tvalid m_res_tlast}]
set_input_delay  {*}$core_outside -max 285 [get_ports m_res_tready]
set_input_delay  {*}$core_outside -min 40  [get_ports m_res_tready]
set_output_delay {*}$core_outside -max 285 $res_outputs
set_output_delay {*}$core_outside -min 0   $res_outputs

# AXI4-Lite, south
set axil_inputs  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
                             s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid
                             s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                             s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay  {*}$ctl_outside -max 709 $axil_inputs
set_input_delay  {*}$ctl_outside -min 40  $axil_inputs
set_output_delay {*}$ctl_outside -max 709 $axil_outputs
set_output_delay {*}$ctl_outside -min 0   $axil_outputs

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# The resets are asynchronous at the pins and enter through synchronizers,
# so their paths keep a bound of one core_clk period and no hold check.
set reset_inputs [get_ports {core_rst_n ctl_rst_n}]
set_max_delay 709 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Chain 15 is the ctl_clk chain. The chain ends keep their budgets in
# functional mode too, where scan_en = 0 leaves them unused.
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                                  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                                  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside -max 40 $scan_core_inputs
set_input_delay  {*}$core_outside -min 40 $scan_core_inputs
set_output_delay {*}$core_outside -max 40 $scan_core_outputs
set_output_delay {*}$core_outside -min 0  $scan_core_outputs

set_input_delay  {*}$ctl_outside -max 40 [get_ports {scan_in[15]}]
set_input_delay  {*}$ctl_outside -min 40 [get_ports {scan_in[15]}]
set_output_delay {*}$ctl_outside -max 40 [get_ports {scan_out[15]}]
set_output_delay {*}$ctl_outside -min 0  [get_ports {scan_out[15]}]
