source flow/load_corners.tcl
read_db $::env(DB_IN)
set block [ord::get_db_block]
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer
set_dont_use $flow_dont_use_cells

# REGISTER FILE CLOCKS
# Each register file takes its clock from a gate of its own that drives
# both of its clock pins. The tree builder would put those gates on a tree
# of their own, clocked well ahead of the flops, so their clock inputs come
# off until the register tree stands and are then hung on it.
set gate_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate_nets [lsort -unique [lmap pin $macro_clock_pins {[[$inst findITerm $pin] getNet] getName}]]
  if {[llength $gate_nets] != 1} {
    error "[$inst getName]: clock pins on [llength $gate_nets] nets"
  }
  set gate ""
  foreach iterm [[$block findNet [lindex $gate_nets 0]] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName]: clock pins not driven by a clock gate"
  }
  [$block findNet [lindex $gate_nets 0]] setSigType CLOCK
  set clock_iterm [$gate findITerm CLK]
  dict set gate_clocks [$inst getName] [list [$gate getName] [[$clock_iterm getNet] getName]]
  $clock_iterm disconnect
  $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate]
}

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none -repair_clock_nets

# Nets below a clock net through tree buffers, with the registers they clock
proc tree_levels {net} {
  set levels {}
  set level [list $net]
  while {[llength $level]} {
    set next {}
    set row {}
    foreach net $level {
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          # Dummy loads of the tree builder drive nothing
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {[regexp {^(SDF|DFF)} $master]} {
          incr registers
        }
      }
      lappend row [list $net $registers]
    }
    lappend levels $row
    set level $next
  }
  return $levels
}

proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  return {0 0}
}

# Each register file's gate hangs two levels above the nearest register
# leaf, so its clock pins arrive about 20 ps ahead of the flops that launch
# into it. Every input of a register file needs 50 ps of hold, and clocked
# level with the flops its address and data bits took one to four hold
# buffers each.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gate_feeds {}
foreach macro_name [lsort [dict keys $gate_clocks]] {
  set inst [$block findInst $macro_name]
  lassign [dict get $gate_clocks $macro_name] gate_name root_name
  set gate [$block findInst $gate_name]
  set leaves {}
  foreach row [tree_levels [$block findNet $root_name]] {
    foreach entry $row {
      lassign $entry net registers
      if {$registers > 0} {
        lappend leaves $net
      }
    }
  }
  lassign [lrange [[$inst findITerm [lindex $macro_clock_pins 0]] getAvgXY] 1 2] x y
  set best ""
  foreach net $leaves {
    lassign [driver_xy $net] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root_name near $macro_name"
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  [$gate findITerm CLK] connect $feed
  set higher $feed
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set higher [[[$iterm getInst] findITerm A] getNet]
    }
  }
  dict set gate_feeds $gate_name [list $feed $higher]

  # Beside the clock pins, in the channel they face; legalisation finds the site
  set box [$inst getBBox]
  set step [expr {round(3.0 * $dbu)}]
  set gate_width [[$gate getMaster] getWidth]
  if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
    $gate setLocation [expr {$x + $step}] $y
  } else {
    $gate setLocation [expr {$x - $step - $gate_width}] $y
  }
  $gate setPlacementStatus PLACED
  puts [format "%s on %s, fed by %s" $macro_name $gate_name [$feed getName]]
}

# TRUNK
# The tree builder roots each tree in the middle of its sinks and leaves a
# long wire from the pin. A buffer just inside the pin and repeaters at most
# trunk_step apart carry the clock along that line instead. The trunk and the
# roots' own outputs take double spacing. The DRC deck refuses wires of an
# even multiple of the minimum width (M4.W.3 to M7.W.3), so they are three
# times as wide on M6 and M7 and of default width below, where wide wires
# also broke the rectangle-only rule at the cells' pins. The pin's own short
# net keeps the default rule for the same reason.
create_ndr -name clock_trunk -spacing [list $clock_bottom_layer:$max_routing_layer *2] -width {M6:M7 *3}
foreach clock_port {clk apb_pclk} {
  set net [$block findNet $clock_port]
  set pin [[$block findBTerm $clock_port] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set roots {}
  set root_x 0.0
  set root_y 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend roots $inst
    lassign [$inst getLocation] x y
    set root_x [expr {$root_x + $x / double($dbu)}]
    set root_y [expr {$root_y + $y / double($dbu)}]
  }
  set root_x [expr {$root_x / [llength $roots]}]
  set root_y [expr {$root_y / [llength $roots]}]

  # Inward from the pin by the core margin, then evenly to the roots
  set start_x [expr {$pin_x < $core_margin ? $core_margin + 1.0 : $pin_x}]
  set start_y [expr {$pin_y < $core_margin ? $core_margin + 1.0 : $pin_y}]
  set length [expr {abs($root_x - $start_x) + abs($root_y - $start_y)}]
  set count [expr {max(1, int(ceil($length / $trunk_step)))}]
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set x [expr {$start_x + ($root_x - $start_x) * $index / $count}]
    set y [expr {$start_y + ($root_y - $start_y) * $index / $count}]
    insert_buffer -buffer_cell $clock_root_buffer -net $clock_port -location [list $x $y] \
      -buffer_name clktrunk_${clock_port}_$index -net_name clktrunk_${clock_port}_$index
  }

  # Trunk nets, then the top levels of the tree. The port keeps its own net.
  set levels [tree_levels [[$block findBTerm $clock_port] getNet]]
  foreach row [lrange $levels 1 [expr {$count + $clock_trunk_levels}]] {
    foreach entry $row {
      set trunk_net [lindex $entry 0]
      $trunk_net setSigType CLOCK
      assign_ndr -ndr clock_trunk -net [$trunk_net getName]
    }
  }
  puts [format "%s: %d trunk buffers over %.1f um" $clock_port $count $length]
}

global_connect
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
# Shift paths need hold repair too, so scan_en stays free here. test_mode
# stays at 0: with the bypass open the raw resets reach apb_irq within the
# one-cycle bound on the resets, which no repair can meet.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# REGISTER FILE CLOCK LEVEL
# The wire from the feed to a gate beside its file varies with the tree, so
# a gate may instead take the net one level above its feed. A long wire of
# the gate's own there would load that net and delay everything below it,
# so the gate gets a buffer of its own beside that net's driver. Each move
# is measured with the others in place and kept only if it brings the
# eight files nearer to macro_clock_lead ahead of the flops' mean arrival.
proc flop_mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Distance of the files' clock pins from their target, summed over the files
proc file_clock_error {} {
  global gate_feeds macro_clock_lead
  set target [expr {[flop_mean_arrival] - $macro_clock_lead}]
  set error 0.0
  foreach gate_name [dict keys $gate_feeds] {
    set arrival [get_property [get_pins $gate_name/GCLK] arrival_max_rise]
    set error [expr {$error + abs($arrival - $target)}]
  }
  return $error
}

proc move_gate_up {gate_name} {
  global block gate_feeds macro_clock_buffer
  set higher [lindex [dict get $gate_feeds $gate_name] 1]
  foreach iterm [$higher getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  regsub -all {[^A-Za-z0-9_]+} $gate_name _ name
  # A net must not share an instance's name: SPEF writes its nodes as
  # name:N, which the reader then takes for that instance's pins
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clkfeedbuf_$name]
  set net [odb::dbNet_create $block clkfeed_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $higher
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set iterm [[$block findInst $gate_name] findITerm CLK]
  $iterm disconnect
  $iterm connect $net
  estimate_parasitics -placement
}

proc restore_gate {gate_name} {
  global block gate_feeds
  regsub -all {[^A-Za-z0-9_]+} $gate_name _ name
  set iterm [[$block findInst $gate_name] findITerm CLK]
  $iterm disconnect
  $iterm connect [lindex [dict get $gate_feeds $gate_name] 0]
  odb::dbInst_destroy [$block findInst clkfeedbuf_$name]
  odb::dbNet_destroy [$block findNet clkfeed_$name]
  estimate_parasitics -placement
}

set error [file_clock_error]
puts [format "Register files' clock error with every gate on its feed: %.1f ps" $error]
foreach gate_name [lsort [dict keys $gate_feeds]] {
  move_gate_up $gate_name
  set trial [file_clock_error]
  if {$trial < $error} {
    set error $trial
    puts [format "%s takes a buffer one level up: %.1f ps" $gate_name $error]
  } else {
    restore_gate $gate_name
  }
}

puts "After the tree, before repair:"
report_corners
report_clock_skew

# REPAIR
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "After repair:"
report_corners
report_clock_skew
report_vt
report_design_area

write_db $::env(STAGE_DIR)/cts.odb
