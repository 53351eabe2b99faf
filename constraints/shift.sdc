# Scan shift mode. Times in ps and loads in fF, the units of the ASAP7 libraries.

# CLOCKS
# The tester drives both clocks at 200 MHz from one source and in phase, so in
# this mode paths between them are timed as synchronous.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name apb_pclk -period 5000 [get_ports apb_pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift enable on at every scan flop and gate that scan_en reaches through its
# buffers, and the reset synchronisers bypassed so that rst_n and apb_presetn
# reach the flops straight from their pins.
# The clock gates' test enables are left free. OpenSTA passes no rising edge
# through an ICG whose test enable is held at 1, which would leave the gated
# registers, the register files and the scan links into and out of them
# unclocked. With the pin free the gate passes the clock whatever its enable
# holds, as it does with scan_en high, and the pin takes scan_en's budget.
set scan_enable_loads {}
set clock_gate_test_pins {}
set nets [get_nets scan_en]
while {[llength $nets]} {
  set next_nets {}
  foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set kind [get_property $cell ref_name]
    if {[string match ICG* $kind]} {
      lappend clock_gate_test_pins $pin
    } elseif {[regexp {^(BUF|HB)} $kind]} {
      lappend next_nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } else {
      lappend scan_enable_loads $pin
    }
  }
  set nets $next_nets
}
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gate_test_pins] != [llength $clock_gates]} {
  error "scan_en reaches [llength $clock_gate_test_pins] of the [llength $clock_gates] clock gates"
}
set_case_analysis 1 $scan_enable_loads
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports dac_*]
set_max_fanout 24 [current_design]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.9 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.1 [get_lib_cells */fakeregfile_*]

# SCAN PORTS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival apb_pclk]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max 1000 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 1000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$apb_edge -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_edge -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[15]}]
set_input_delay {*}$core_edge -max 1000 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# FUNCTIONAL PORTS
# The tester holds or ignores them while it shifts. Each takes the scan ports'
# budget against the clock of its interface, and the resets, which the bypass
# turns into plain inputs, take it against their own domain's clock.
set core_inputs [get_ports {duc_* rst_n}]
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$core_edge -max 1000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 1000 [get_ports dac_*]
set_output_delay {*}$core_edge -min 0 [get_ports dac_*]
set_input_delay {*}$apb_edge -max 1000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 1000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# CLOCK CROSSINGS
# scan_en holds every flop on its scan input here and no chain crosses between
# the clocks, so the handshake's data paths between them carry nothing in this
# mode. Their setup stays timed, and hold would only compare the two trees'
# insertion delays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
