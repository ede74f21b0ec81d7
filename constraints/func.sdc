# ----------------------------------------------------------------------------
# func.sdc  Functional mode constraints for attention_score
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_period 1176
set axi_gate    u_clock_unit/u_axi_gate/icg

# ============================================================================
# Clock clk
# ============================================================================

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ============================================================================
# Clock axi_clk
# ============================================================================

set axi_gate [get_cells -filter "ref_name =~ ICG*" u_clock_unit/u_axi_gate/*]

# The register interface runs on every second clk pulse, passed by the ICG
# when axi_phase is high. The clock is defined on the ICG's own output pin,
# because the flat layout keeps no module pins.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $axi_gate -filter "direction == output"]
set_clock_uncertainty -setup 70 [get_clocks axi_clk]
set_clock_uncertainty -hold  10 [get_clocks axi_clk]

# ============================================================================
# Mode
# ============================================================================

# The flow reads these constraints through flow.sdc with both test inputs
# free, so that their nets are buffered and the shift paths repaired.
if {![info exists flow_test_inputs_free]} {

  # Scan shift is off in functional mode.
  set_case_analysis 0 [get_ports scan_en]

  # Test mode is off in functional mode, so the reset synchronizers and the
  # register interface clock gate work normally.
  set_case_analysis 0 [get_ports test_mode]
}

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

# operand stream
set op_inputs  [get_ports {op_data[*] op_valid op_key op_half op_head op_token[*]}]
set op_outputs [get_ports op_ready]
set_input_delay  {*}$outside -max 470 $op_inputs
set_input_delay  {*}$outside -min 0   $op_inputs
set_output_delay {*}$outside -max 470 $op_outputs
set_output_delay {*}$outside -min 0   $op_outputs

# pattern stream
set pat_inputs  [get_ports {pat_data[*] pat_valid}]
set pat_outputs [get_ports pat_ready]
set_input_delay  {*}$outside -max 590 $pat_inputs
set_input_delay  {*}$outside -min 0   $pat_inputs
set_output_delay {*}$outside -max 590 $pat_outputs
set_output_delay {*}$outside -min 0   $pat_outputs

# broadcast
set bcast_inputs  [get_ports {bcast_in_data[*] bcast_in_valid}]
set bcast_outputs [get_ports {bcast_out_data[*] bcast_out_valid}]
set_input_delay  {*}$outside -max 530 $bcast_inputs
set_input_delay  {*}$outside -min 0   $bcast_inputs
set_output_delay {*}$outside -max 530 $bcast_outputs
set_output_delay {*}$outside -min 0   $bcast_outputs

# probabilities
set prob_inputs  [get_ports prob_ready]
set prob_outputs [get_ports {prob_data[*] prob_valid prob_keep[*] prob_last prob_stats[*]}]
set_input_delay  {*}$outside -max 470 $prob_inputs
set_input_delay  {*}$outside -min 0   $prob_inputs
set_output_delay {*}$outside -max 470 $prob_outputs
set_output_delay {*}$outside -min 0   $prob_outputs

# axi_clk gate enable
# axi_phase comes from the same upstream clock as clk and is sampled by the
# ICG latch, so it gets the budget of the operand stream.
set_input_delay {*}$outside -max 470 [get_ports axi_phase]
set_input_delay {*}$outside -min 0   [get_ports axi_phase]

# scan
# The scan ports are idle in functional mode and are timed only so that no
# path is left unconstrained. Their chains reach across the block from the
# north edge, so the outside takes a tenth of the cycle.
set_input_delay  {*}$outside -max 118 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 118 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

# ============================================================================
# Interfaces on axi_clk
# ============================================================================

set outside [at_mean_arrival axi_clk]

# register interface
set axi_inputs  [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
                            s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid
                            s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                            s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay  {*}$outside -max 1060 $axi_inputs
set_input_delay  {*}$outside -min 0    $axi_inputs
set_output_delay {*}$outside -max 1060 $axi_outputs
set_output_delay {*}$outside -min 0    $axi_outputs

# ============================================================================
# Asynchronous resets
# ============================================================================

set core_first_stage [get_pins -of_objects [get_cells -hierarchical *stage1_n*] \
                          -filter "direction == input && name == D"]

# rst_n and axi_rst_n are asynchronous and enter only the first stage of a
# two-flop synchronizer. Deassertion must reach that flop within one core
# cycle, and a hold check has no meaning there.
set_max_delay $core_period -ignore_clock_latency \
    -from [get_ports {rst_n axi_rst_n}] -to $core_first_stage
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
