source flow/load_corners.tcl

# DESIGN
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)

# The bad case cuts one clock gate's test enable off scan_en before the
# constraints are read
if {[info exists ::env(CUT_GATE_TEST_PIN)] && $::env(CUT_GATE_TEST_PIN) ne ""} {
  set block [ord::get_db_block]
  set gate [lindex [lsort [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
  }]] 0]
  [[$block findInst $gate] findITerm SE] disconnect
  puts "cut: $gate/SE"
}

# CONSTRAINTS
# The shift mode's own SDC in plain OpenSTA, with the tree built, as the
# views and the chip read it
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  source $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# CLOCK ARRIVALS
set pins [sta::all_registers -clock_pins]
set missing {}
foreach pin $pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    lappend missing [get_full_name $pin]
  }
}
puts "register clock pins: [llength $pins]"
puts "clock gates on scan_en: [llength $clock_gate_test_pins]"
puts "without a clock arrival: [llength $missing]"
foreach name [lrange [lsort $missing] 0 4] {
  puts "  no arrival: $name"
}

# UNCONSTRAINED ENDPOINTS
# check_setup prints the count as a warning, which the wrapper reads
check_setup -unconstrained_endpoints
puts "end of shift clocks"
