source flow/load_corners.tcl

# DESIGN
read_db $::env(DB)
set block [ord::get_db_block]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# CONSTRAINTS
# The mode's own SDC with propagated clocks, as sign-off reads it
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

proc ps {value} {
  if {$value eq "" || abs($value) > 1e6} {
    return "-"
  }
  return [format "%.1f" $value]
}

# Mean late arrival at the clock pins of the flops on clk
set total 0.0
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {$pin eq ""} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} continue
  set arrival [get_property $pin arrival_max_rise]
  if {abs($arrival) > 1e6} {
    error "[get_full_name $pin]: no clock arrival in $mode"
  }
  set total [expr {$total + $arrival}]
  incr count
}
if {$count == 0} {
  error "no flop on clk"
}
set flop_mean [expr {$total / $count}]

# REGISTER FILES
# Each file's clock driver is its gate (or a plain leaf buffer before gating)
puts [format "Register-file clocks, %s, %s: %d flops on clk, mean late arrival %s ps" \
  [string toupper $::env(CORNER)] $mode $count [ps $flop_mean]]
puts [format "%-48s %-22s %8s %8s %8s %9s %9s" file driver driver_in pins ahead enable_su enable_ho]
set worst_setup ""
set worst_hold ""
foreach name [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
  set inst [$block findInst $name]
  set net [[$inst findITerm rclk] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "$name: no clock driver"
  }
  set driver_name [$driver getName]
  set master [[$driver getMaster] getName]
  set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
  set driver_in [get_property [get_pins $driver_name/$input] arrival_max_rise]
  set pins [get_property [get_pins $name/rclk] arrival_max_rise]
  set setup ""
  set hold ""
  if {$input eq "CLK"} {
    set enable [get_pins $driver_name/ENA]
    set setup [get_property $enable slack_max]
    set hold [get_property $enable slack_min]
    if {$worst_setup eq "" || $setup < $worst_setup} {
      set worst_setup $setup
    }
    if {$worst_hold eq "" || $hold < $worst_hold} {
      set worst_hold $hold
    }
  }
  puts [format "%-48s %-22s %8s %8s %8s %9s %9s" [string map {\\ {}} $name] $master [ps $driver_in] [ps $pins] \
    [ps [expr {$flop_mean - $pins}]] [ps $setup] [ps $hold]]
}

# EVERY CLOCK GATE
puts [format "%-56s %8s %9s %9s" gate clock_in enable_su enable_ho]
foreach name [lsort [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]] {
  set setup [get_property [get_pins $name/ENA] slack_max]
  set hold [get_property [get_pins $name/ENA] slack_min]
  if {$worst_setup eq "" || $setup < $worst_setup} {
    set worst_setup $setup
  }
  if {$worst_hold eq "" || $hold < $worst_hold} {
    set worst_hold $hold
  }
  puts [format "%-56s %8s %9s %9s" [string map {\\ {}} $name] \
    [ps [get_property [get_pins $name/CLK] arrival_max_rise]] [ps $setup] [ps $hold]]
}
puts [format "Worst gate enable slack, %s, %s: setup %s ps, hold %s ps" \
  [string toupper $::env(CORNER)] $mode [ps $worst_setup] [ps $worst_hold]]
