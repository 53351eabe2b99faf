# Timing at the ports, of the routed block (ROLE block) or of its Liberty model (ROLE model), at one corner
set role $::env(ROLE)
set corner $::env(CORNER)
set table $::env(TABLE)

# DESIGN
if {$role eq "block"} {
  set ::env(CORNER) $corner
  source flow/load_corners.tcl
  read_db $::env(DB_IN)
  read_spef $::env(SPEF)
} else {
  set top cutter_cfr
  read_liberty $::env(LIB)

  # One instance of the model, its pins tied to ports of the same names
  set source [open $::env(NETLIST)]
  set text [read $source]
  close $source
  set start [string first "module $top " $text]
  set body [string range $text $start [string first "endmodule" $text $start]]
  set names {}
  set declarations {}
  set connections {}
  foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $body] {
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  if {$start < 0 || [llength $names] == 0} {
    error "no ports of $top in $::env(NETLIST)"
  }
  set wrapper [file rootname $table].v
  set file [open $wrapper w]
  puts $file "module model_top ([join $names {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  $top u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design model_top
}

# CONSTRAINTS
# Clocks at their ports through the built tree, functional case analysis and
# loads, no driving cell. Ports take zero delay and the clocks no
# uncertainty, so each figure is the port's own requirement or arrival.
# The block is timed with the functional derates. The model is timed as it
# stands, since its arcs are meant to carry them.
create_clock -name clk -period 813.8 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
if {$role eq "block"} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_timing_derate -early -cell_delay 0.9 [get_lib_cells */fakeregfile_*]
  set_timing_derate -late -cell_delay 1.1 [get_lib_cells */fakeregfile_*]
}

# Chains 0 to 14 shift on clk and chain 15 on apb_pclk. Address bits 1 and
# 0 and apb_penable are not read, and the resets have no clock.
set core_inputs [get_ports duc_*]
set core_outputs [get_ports dac_*]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set apb_inputs [concat [get_ports {apb_psel apb_pwrite apb_paddr* apb_pwdata*}] [get_ports {scan_in[15]}]]
set apb_outputs [concat [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}] [get_ports {scan_out[15]}]]
set_input_delay 0 -clock clk $core_inputs
set_input_delay 0 -clock apb_pclk $apb_inputs
set_output_delay 0 -clock clk $core_outputs
set_output_delay 0 -clock apb_pclk $apb_outputs
# The timer keeps the first load that it times a port with as a floor
# under any smaller one set later, so loads only grow from here on. Inputs
# are timed first, at the smallest load, since no input reaches an output
# but through a register.
set outputs [concat $core_outputs $apb_outputs]
set_load 1.44 $outputs

# TABLE
# Setup and hold of each input against its clock pin, for each data edge at
# each input slew, and the latest and earliest clock-to-output of each
# output edge. The slews span the chip's drivers, from a strong cell on a
# short wire to the library's 320 ps transition limit, which the chip's
# repair keeps every net under.
proc edge_slacks {port edge} {
  set late [get_property $port slack_max_$edge]
  set early [get_property $port slack_min_$edge]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    error "[get_full_name $port] $edge is not timed: slack $late and $early"
  }
  return [list $late $early]
}

set file [open $table w]
set slews {10 20 40 80 160 320}
foreach slew $slews {
  set_input_transition $slew [concat $core_inputs $apb_inputs]
  foreach {period ports} [list 813.8 $core_inputs 10000 $apb_inputs] {
    foreach port $ports {
      set name [get_full_name $port]
      if {$name in {apb_paddr[0] apb_paddr[1]}} continue
      foreach edge {rise fall} {
        lassign [edge_slacks $port $edge] late early
        puts $file [format "%s setup_%s@%s %.2f" $name $edge $slew [expr {$period - $late}]]
        puts $file [format "%s hold_%s@%s %.2f" $name $edge $slew [expr {-$early}]]
      }
    }
  }
}

# Clock-to-output of each output edge at every load of the model's tables,
# so that the model holds the block's own figure at each point and not one
# figure moved along the output cell's slope, and at the constraints' loads
# (5 fF, 10 fF on dac_*)
set table_loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
foreach load {1.44 2.88 5 5.76 10 11.52 23.04 46.08 92.16} {
  set_load $load $outputs
  foreach {period ports} [list 813.8 $core_outputs 10000 $apb_outputs] {
    foreach port $ports {
      set name [get_full_name $port]
      set own_load [expr {[string match dac_* $name] ? 10 : 5}]
      foreach edge {rise fall} {
        lassign [edge_slacks $port $edge] late early
        if {$load in $table_loads} {
          puts $file [format "%s late_%s@%sfF %.2f" $name $edge $load [expr {$period - $late}]]
          puts $file [format "%s early_%s@%sfF %.2f" $name $edge $load $early]
        }
        if {$load == $own_load} {
          puts $file [format "%s late_%s %.2f" $name $edge [expr {$period - $late}]]
          puts $file [format "%s early_%s %.2f" $name $edge $early]
        }
      }
    }
  }
}
close $file
