set role $::env(ROLE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set table $::env(TABLE)
source flow/settings.tcl
source flow/settings_route.tcl

# LIBRARIES
foreach vt {L R SL} {
  foreach lib [corner_libs $vt $corner] {
    read_liberty $lib
  }
}
if {$role eq "flat"} {
  foreach lib $macro_libs {
    read_liberty $lib
  }
} else {
  read_liberty $views/cutter_cfr_$corner.lib
}

# DESIGN
if {$role eq "flat"} {
  read_verilog $views/cutter_cfr.v
}
read_verilog $::env(TOP)
link_design liberty_flat_top

# PARASITICS
# The top wires go first. The block's nets then join the same networks
# through its port pins, so each register drives the real net.
read_spef $::env(TOP_SPEF)
if {$role eq "flat"} {
  read_spef -path u_block $::env(SPEF)
}

# A register net left without parasitics would be timed on pin loads alone
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(launch_\S+/QN|capture_\S+/D)\s*$} $line -> pin]} {
    error "$pin is on a net without parasitics"
  }
}

# CLOCKS
# Only the top's clocks, so none of the block's own port delays apply
create_clock -name clk -period 813.8 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group apb_pclk
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$role eq "flat"} {
  set_timing_derate -early -cell_delay 0.9 [get_lib_cells */fakeregfile_*]
  set_timing_derate -late -cell_delay 1.1 [get_lib_cells */fakeregfile_*]
} elseif {![info exists ::env(DERATE_MODEL)] || $::env(DERATE_MODEL) != 1} {
  # The model's arcs already carry the block's derated timing. Derated again
  # at the top, its clock-to-output would grow by another 5%.
  set_timing_derate -early -cell_delay 1.0 [get_lib_cells cutter_cfr_$corner/cutter_cfr]
  set_timing_derate -late -cell_delay 1.0 [get_lib_cells cutter_cfr_$corner/cutter_cfr]
}

# SLACK OF EVERY TOP REGISTER
# The worst path through each register, from its output when it launches
# into the block and at its data pin when it captures from it
proc worst_slack {side pin min_max} {
  if {$side eq "in"} {
    set paths [find_timing_paths -through $pin -path_delay $min_max -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $pin -path_delay $min_max -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    return none
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return none
  }
  return [format %.2f $slack]
}

set source [open $::env(REGISTERS)]
set registers [split [string trim [read $source]] "\n"]
close $source
set file [open $table w]
foreach line $registers {
  lassign $line register group bit side
  set pin [get_pins $register/[expr {$side eq "in" ? "QN" : "D"}]]
  puts $file [format "%s %s %s %s %s %.2f" $register $group $side \
    [worst_slack $side $pin max] [worst_slack $side $pin min] [get_property $pin slew_max]]
}
close $file
puts "$table: [llength $registers] registers"
