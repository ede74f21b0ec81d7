# ----------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints for attention_score
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set shift_period 10000

# ============================================================================
# Clock clk
# ============================================================================

# The register interface gate passes every clk edge in test mode, so clk is
# the only clock.
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ============================================================================
# Mode
# ============================================================================

# Every scan flop shifts from its scan input.
set_case_analysis 1 [get_ports scan_en]

# Test mode opens the register interface gate and bypasses the reset
# synchronizers, so the tester drives both resets directly.
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Ports and derates
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical Liberty view only, so they take a wider
# derate in place of the missing slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# ============================================================================
# Interfaces on clk
# ============================================================================

set outside [at_mean_arrival clk]

# scan
set_input_delay  {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# functional ports and resets, held by the tester
set held_inputs  [get_ports {op_data[*] op_valid op_key op_half op_head op_token[*]
                             pat_data[*] pat_valid bcast_in_data[*] bcast_in_valid
                             prob_ready s_axi_awaddr[*] s_axi_awvalid
                             s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
                             s_axi_araddr[*] s_axi_arvalid s_axi_rready axi_phase
                             rst_n axi_rst_n}]
set held_outputs [get_ports {op_ready pat_ready bcast_out_data[*] bcast_out_valid prob_data[*] prob_valid
                             prob_keep[*] prob_last prob_stats[*] s_axi_awready
                             s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                             s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay  {*}$outside -max 4000 $held_inputs
set_input_delay  {*}$outside -min 0    $held_inputs
set_output_delay {*}$outside -max 4000 $held_outputs
set_output_delay {*}$outside -min 0    $held_outputs
