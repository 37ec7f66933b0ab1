# usr timing constraints for the func, shift, capture and mbist modes

# Mode
# Sign-off names the mode in SIGNOFF_MODE, and the implementation flow times func.
set sdc_mode func
set sdc_flow 1
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
  set sdc_flow 0
}
if {$sdc_mode ni {func shift capture mbist}} {
  error "usr.sdc: no constraints for mode $sdc_mode"
}
set sdc_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set sdc_tester [expr {$sdc_mode in {shift capture}}]

# Ports by interface
set segment_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* s_axis_tvalid}]
set segment_outputs [get_ports s_axis_tready]
set packet_inputs [get_ports m_axis_tready]
set packet_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser* m_axis_tvalid}]
set register_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set register_outputs [get_ports {csr_ack csr_rdata*}]
set tap_inputs [get_ports {tap_tms tap_tdi}]
set tap_outputs [get_ports tap_tdo]
set functional_inputs [concat $segment_inputs $packet_inputs $register_inputs $tap_inputs]

# Clocks
if {$sdc_tester} {
  # Both clock pins carry the same 40 ns tester clock, so paths between the
  # domains are timed like any other. The lockup latch at the head of chain 0
  # gives the reg_clk to core_clk step half a cycle of hold margin. In
  # capture the tester pulses one domain per capture cycle, so no path
  # between the domains ever captures there, but timing them costs nothing.
  create_clock -name core_clk -period 40.0 [get_ports core_clk]
  create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
} else {
  create_clock -name core_clk -period 8.51 [get_ports core_clk]
  create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
}
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$sdc_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
if {$sdc_mode eq "shift"} {
  # Shift holds test_mode and scan_en at 1 for the whole of the mode.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
  # The tester holds both resets released while it shifts. In test_mode the
  # reset pins reach every flop through the synchroniser bypass, so we hold
  # them here rather than time them as unclocked inputs to every flop.
  set_case_analysis 1 [get_ports {core_rst_n reg_rst_n}]
} elseif {$sdc_mode eq "capture"} {
  # Capture keeps test_mode, so the SRAM bypasses and the reset bypass are
  # on, and drops scan_en for one functional clock edge.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 1 [get_ports {core_rst_n reg_rst_n}]
  set_case_analysis 0 [get_ports scan_in*]
} elseif {$sdc_flow} {
  # The implementation flow leaves both test controls free. Timing repair
  # gives a net held by case analysis no buffers, and scan_en and test_mode
  # reach 22,000 and 1,400 pins, so only a free net gets its tree. Free
  # scan_en also puts the shift paths under the flow's hold repair. Paths
  # from the two ports are not timed, because each sign-off mode holds them
  # at a constant.
  set_false_path -from [get_ports {scan_en test_mode}]
} else {
  # test_mode and scan_en are static at 0 outside scan, which turns off the
  # reset bypass, the SRAM test bypass and the clock-gate test enables.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  # scan_in only reaches SCD pins, which no flop loads while scan_en is 0,
  # so the tester holds it low outside shift.
  set_case_analysis 0 [get_ports scan_in*]
}

# Drivers and loads
set_max_fanout 8 [current_design]
# The chip drives each clock pin from a clock buffer of its own, taken here
# as the strongest driver that the port limits allow.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk reg_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $functional_inputs
if {$sdc_mode eq "shift"} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports scan_in*]
} elseif {!$sdc_tester} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {core_rst_n reg_rst_n}]
}
set_load 0.010 [all_outputs]
set_load 0.020 $packet_outputs

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets
# Delays count from the mean clock arrival at the registers once the tree
# is built, and from the clock edge before that. The functional budgets
# hold in shift too, where the tester holds the inputs and ignores the
# outputs, and they are met easily at 40 ns.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]

# Segment input, core_clk
set_input_delay {*}$core_edge -max 3.4 $segment_inputs
set_input_delay {*}$core_edge -min 0.0 $segment_inputs
set_output_delay {*}$core_edge -max 3.4 $segment_outputs
set_output_delay {*}$core_edge -min 0.0 $segment_outputs

# Packet output, core_clk
set_output_delay {*}$core_edge -max 4.25 $packet_outputs
set_output_delay {*}$core_edge -min 0.0 $packet_outputs
set_input_delay {*}$core_edge -max 4.25 $packet_inputs
set_input_delay {*}$core_edge -min 0.0 $packet_inputs

# Register port, reg_clk
set_input_delay {*}$reg_edge -max 9.0 $register_inputs
set_input_delay {*}$reg_edge -min 0.0 $register_inputs
set_output_delay {*}$reg_edge -max 9.0 $register_outputs
set_output_delay {*}$reg_edge -min 0.0 $register_outputs

# Test access port, reg_clk
set_input_delay {*}$reg_edge -max 9.0 $tap_inputs
set_input_delay {*}$reg_edge -min 0.0 $tap_inputs
set_output_delay {*}$reg_edge -max 9.0 $tap_outputs
set_output_delay {*}$reg_edge -min 0.0 $tap_outputs

# Scan ports
# A quarter of the core_clk period each way, 10 ns in shift. Chain 0 starts
# on reg_clk flops and every chain ends on core_clk flops.
set scan_budget [expr {0.25 * [get_property [get_clocks core_clk] period]}]
if {$sdc_mode eq "shift" || $sdc_flow} {
  set_input_delay {*}$reg_edge -max $scan_budget [get_ports {scan_in[0]}]
  set_input_delay {*}$reg_edge -min 0.0 [get_ports {scan_in[0]}]
  set core_chain_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set_input_delay {*}$core_edge -max $scan_budget $core_chain_inputs
  set_input_delay {*}$core_edge -min 0.0 $core_chain_inputs
}
set_output_delay {*}$core_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# Resets
if {!$sdc_tester} {
  # Both resets are asserted asynchronously and only reach the first two
  # flops of their synchroniser, so they get the crossing bound and no hold.
  set_max_delay 8.5 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
  set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
}

# Crossings between core_clk and reg_clk
# The clocks are asynchronous outside the tester modes. Every path between them ends in
# a synchroniser's first stage or in a held word that a synchronised
# handshake qualifies: the register-port request and acknowledge with their
# held address, data and read data, the core ready state, the TAP to BIST
# start and status, and the core reset into its reg_clk synchroniser. Each
# gets a bound of one core_clk period and no hold check. Capture keeps
# these too, because the tester pulses only one domain in a capture cycle,
# so a path between them never launches and captures on one tester edge.
if {$sdc_mode ne "shift"} {
  set core_crossings [get_cells {*u_request_sync.first_stage* *u_start_sync.first_stage*
    *.access_write* *.access_addr* *.access_wdata*}]
  # The lockup latch exists once the chains are stitched. Its step from
  # reg_clk into the first core_clk flop of chain 0 only carries scan data,
  # which no flop loads while scan_en is 0, so that flop is bounded with
  # the crossings.
  set lockup_output [get_pins -quiet scan_lockup/Q]
  if {[llength $lockup_output]} {
    set lockup_loads [get_pins -of_objects [get_nets -of_objects $lockup_output] -filter "direction == input"]
    set core_crossings [concat $core_crossings [get_cells -of_objects $lockup_loads]]
  }
  set reg_crossings [get_cells {*u_response_sync.first_stage* *u_ready_sync.first_stage* *u_done_sync.first_stage*
    *u_reg_core_reset.first_stage* *u_reg_core_reset.second_stage* *.csr_rdata* *.dr_shift*}]
  set_max_delay 8.5 -ignore_clock_latency -from [get_clocks reg_clk] -to $core_crossings
  set_false_path -hold -from [get_clocks reg_clk] -to $core_crossings
  set_max_delay 8.5 -ignore_clock_latency -from [get_clocks core_clk] -to $reg_crossings
  set_false_path -hold -from [get_clocks core_clk] -to $reg_crossings
}
