# ============================================================================
# genipap_aqm.sdc                     Clocks, ports and exceptions by mode
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# func and shift are the sign-off modes. place is func with scan_en free and
# the hold side of the scan ports, so that the flow's repair also covers the
# shift paths.
if {[info exists ::sdc_mode]} {
  set sdc_mode $::sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode func
}

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set gate_output u_clock_divider/u_gate/u_cell/GCLK

# 833 ps is the 1.2 GHz grade, shift runs at 100 MHz
set clock_period       833
set shift_clock_period 10000

if {$sdc_mode eq "shift"} {
  create_clock -name clk -period $shift_clock_period [get_ports clk]
} else {
  create_clock -name clk -period $clock_period [get_ports clk]
}

# clk_axil is clk passed by the divider's gate on every second cycle, one
# pulse of half a clk period every two clk periods. The register master
# clocks its side of the AXI4-Lite port from the forwarded copy at the
# s_axil_aclk pin.
if {$sdc_mode ne "shift"} {
  create_generated_clock -name clk_axil -source [get_ports clk] \
    -edges {1 2 5} [get_pins $gate_output]
  create_generated_clock -name s_axil_aclk -source [get_pins $gate_output] \
    -master_clock clk_axil -divide_by 1 [get_ports s_axil_aclk]
}

# In shift scan_en holds the gate open, so its registers run on clk itself
# and only the forwarded copy gets a name of its own
if {$sdc_mode eq "shift"} {
  create_generated_clock -name s_axil_aclk -source [get_pins $gate_output] \
    -master_clock clk -divide_by 1 [get_ports s_axil_aclk]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views exist at the typical corner only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Functional mode: the scan muxes and the clock gates' test enables are off
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Shift mode: every register shifts on clk and both resets are held inactive
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports {rst_n axil_rst_n}]
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# The timing models for the parent level are written with the clock port
# undriven, since a model counts that driver into every arc
if {[info exists ::sdc_views] && $::sdc_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Pixel input, west edge, clk
# ----------------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

set pixel_inputs  [get_ports {s_axis_pix_tdata[*] s_axis_pix_tvalid s_axis_pix_tlast s_axis_pix_tuser}]
set pixel_outputs [get_ports s_axis_pix_tready]

set_input_delay  {*}$core_clock -max 400 $pixel_inputs
set_input_delay  {*}$core_clock -min 0   $pixel_inputs
set_output_delay {*}$core_clock -max 400 $pixel_outputs
set_output_delay {*}$core_clock -min 0   $pixel_outputs

# ----------------------------------------------------------------------------
# Records and offsets, east edge, clk
# ----------------------------------------------------------------------------

set stream_inputs  [get_ports {m_axis_rec_tready m_axis_qp_tready}]
set stream_outputs [get_ports {m_axis_rec_tdata[*] m_axis_rec_tvalid m_axis_rec_tlast
                               m_axis_qp_tdata[*] m_axis_qp_tvalid m_axis_qp_tlast}]

set_input_delay  {*}$core_clock -max 550 $stream_inputs
set_input_delay  {*}$core_clock -min 0   $stream_inputs
set_output_delay {*}$core_clock -max 550 $stream_outputs
set_output_delay {*}$core_clock -min 0   $stream_outputs

# ----------------------------------------------------------------------------
# Registers and interrupt, south edge, s_axil_aclk at its pin
# ----------------------------------------------------------------------------

set register_inputs  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
                                 s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid
                                 s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                                 s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid
                                 irq}]

set_input_delay  -clock s_axil_aclk -max 1000 $register_inputs
set_input_delay  -clock s_axil_aclk -min 0    $register_inputs
set_output_delay -clock s_axil_aclk -max 1000 $register_outputs
set_output_delay -clock s_axil_aclk -min 0    $register_outputs

# port_mask is a clk register that changes only at clk edges on which
# clk_axil rises too (assertion port_mask_on_axil_edge in aqm_registers), so
# its paths to the handshake outputs and irq are two clk cycles long. The
# hold check stays on the launching edge.
if {$sdc_mode ne "shift"} {
  set port_mask [get_pins u_registers/port_mask*/CLK]
  set_multicycle_path -setup 2 -start -from $port_mask -to $register_outputs
  set_multicycle_path -hold  1 -start -from $port_mask -to $register_outputs
}

# ----------------------------------------------------------------------------
# Resets, south edge, asynchronous
# ----------------------------------------------------------------------------

# rst_n and axil_rst_n are asynchronous and reach only the first stage of
# their two-flop synchronizers. Bound the wire so that a release is sampled
# within one clk period, and drop the hold check, which has no clock edge
# to refer to.
if {$sdc_mode ne "shift"} {
  set_max_delay $clock_period -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
  set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
}

# ----------------------------------------------------------------------------
# Scan, south edge, clk
# ----------------------------------------------------------------------------

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core_clock -max 1000 $scan_inputs
set_input_delay  {*}$core_clock -min 0    $scan_inputs
set_output_delay {*}$core_clock -max 1000 $scan_outputs
set_output_delay {*}$core_clock -min 0    $scan_outputs

# scan_in reaches only the scan inputs of the first flops, which the scan
# muxes pass over while scan_en is low, and scan_out carries the last flop of
# each chain, which matters only while shifting. Both budgets are timed in
# shift, at 10 ns.
if {$sdc_mode eq "func"} {
  set_false_path -from $scan_inputs
  set_false_path -to   $scan_outputs
}

# The flow times the scan ports at the functional period, where their shift
# budget of 1000 ps cannot fit. Only their hold side is repaired here, and
# their setup is judged in shift, with 9 ns to spare.
if {$sdc_mode eq "place"} {
  set_input_delay  {*}$core_clock -max 1000 [get_ports scan_en]
  set_input_delay  {*}$core_clock -min 0    [get_ports scan_en]
  set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
  set_false_path -setup -to $scan_outputs
}
