source flow/load_corners.tcl
read_db $::env(DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set out_dir $::env(STAGE_DIR)

# TIMING ON THE EXTRACTED DATABASE
foreach corner {ss ff} {
  read_spef -corner $corner $::env(SPEF_IN)
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

proc setup_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
}

proc hold_slack {} {
  return [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]], \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]])}]
}

proc report_recovery {label} {
  puts "$label:"
  report_corners
  report_vt
  utl::redirectStringBegin
  report_power -corner ss
  set text [utl::redirectStringEnd]
  foreach line [split $text \n] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
      puts [format "Power at SS: leakage %.3f mW, total %.3f mW (default activity)" \
        [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
    }
  }
}

set setup_before [setup_slack]
set hold_before [hold_slack]
set hold_floor [expr {min($hold_before, $hold_margin)}]
report_recovery "Before power recovery"

# POWER RECOVERY
# Logic cells move from LVT to RVT, the flavour with the same footprint and
# pins, so the wiring and its parasitics stand. Setup binds at SS, so every
# swap is judged there. The candidates are taken in groups by their place in
# a list sorted by name, a group a round, so that a round slows each path by
# only some of its cells and a path gives up its slack over several rounds.
# Flops stay LVT because their clock-to-output and setup time fall in every
# stage, and the clock tree stays LVT to keep the insertion delay that the
# port budgets count on.
set candidates {}
foreach pin [get_pins -hierarchical */Y] {
  set inst [$pin instance]
  set db_inst [sta::sta_to_db_inst $inst]
  set master [[$db_inst getMaster] getName]
  if {[string match ICG* $master] || [$db_inst isDoNotTouch]} continue
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} continue
  set net [[$db_inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  if {[$db findMaster $slower] eq "NULL"} continue
  lappend candidates [list [get_full_name $inst] $master $slower]
}
set candidates [lsort -index 0 $candidates]
puts "Power recovery: [llength $candidates] LVT logic cells can move to RVT"

# A swapped cell whose slack fell under the recovery margin goes back to LVT,
# the cells of this round first and then any earlier one, and so does a
# swapped driver of a pin past the slew or capacitance limit.
set swapped [dict create]
proc below_margin {names} {
  global recovery_margin
  set slow {}
  foreach name $names {
    set slack [get_property [get_pins $name/Y] slack_max]
    if {$slack ne "INF" && $slack < $recovery_margin} {
      lappend slow $name
    }
  }
  return $slow
}
proc revert {names} {
  upvar #0 swapped swapped
  foreach name $names {
    replace_cell [get_cells $name] [lindex [dict get $swapped $name] 0]
    dict unset swapped $name
  }
}
# RVT inputs load their drivers a little less, so a swap can speed up a
# launching flop and take hold from a path that holds no swapped cell, such as
# a scan link beside the swapped gate. Every swapped cell on a net of a path
# under the hold floor goes back, at whichever corner the path is short.
proc hold_violators {} {
  global hold_floor
  upvar #0 swapped swapped
  set weak {}
  foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$hold_floor - 0.01}] \
                      -group_path_count 10000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL"} continue
      set net [$db_pin getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $swapped $name]} {
          lappend weak $name
        }
      }
    }
  }
  return [lsort -unique $weak]
}

proc electrical_violators {} {
  upvar #0 swapped swapped
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::redirectStringEnd]
  set weak {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [dict exists $swapped [$inst getName]]} {
        lappend weak [$inst getName]
      }
    }
  }
  return [lsort -unique $weak]
}

for {set round 0} {$round < $recovery_groups * $recovery_passes} {incr round} {
  set group [expr {$round % $recovery_groups}]
  set moved {}
  set index 0
  foreach candidate $candidates {
    lassign $candidate name faster slower
    if {$index % $recovery_groups == $group && ![dict exists $swapped $name]} {
      set slack [get_property [get_pins $name/Y] slack_max]
      if {$slack ne "INF" && $slack >= $recovery_margin + $recovery_step} {
        lappend moved $name
      }
    }
    incr index
  }
  foreach name $moved {
    set candidate [lsearch -inline -index 0 -sorted $candidates $name]
    replace_cell [get_cells $name] [lindex $candidate 2]
    dict set swapped $name [list [lindex $candidate 1]]
  }
  set back 0
  set pending $moved
  for {set settle 0} {$settle < $recovery_rounds} {incr settle} {
    set slow [below_margin $pending]
    if {[llength $slow] == 0} {
      set slow [below_margin [dict keys $swapped]]
    }
    set weak [concat [electrical_violators] [hold_violators]]
    if {[llength $slow] == 0 && [llength $weak] == 0} break
    revert [lsort -unique [concat $slow $weak]]
    incr back [llength [lsort -unique [concat $slow $weak]]]
    set kept {}
    foreach name $pending {
      if {[dict exists $swapped $name]} {
        lappend kept $name
      }
    }
    set pending $kept
  }
  if {$settle == $recovery_rounds} {
    error "power recovery did not settle in round $round"
  }
  puts [format "Power recovery round %d: %d cells to RVT, %d back to LVT, %d RVT in all, SS setup %.1f ps, hold %.1f ps" \
    $round [llength $moved] $back [dict size $swapped] [setup_slack] [hold_slack]]
}

# The slack can only have fallen where a swapped cell lies, and every such
# cell is above the margin, so the block's slack stays at or above the lower
# of its own and the margin.
set setup_after [setup_slack]
if {$setup_after < min($setup_before, $recovery_margin) - 0.05} {
  error [format "power recovery left setup at %.1f ps, under %.1f ps" $setup_after [expr {min($setup_before, $recovery_margin)}]]
}
set hold_after [hold_slack]
if {$hold_after < $hold_floor - 0.05} {
  error [format "power recovery left hold at %.1f ps, under %.1f ps" $hold_after $hold_floor]
}
puts "Power recovery: [dict size $swapped] cells moved to RVT"
report_recovery "After power recovery"
if {[report_vt] > $slvt_share_limit} {
  error "SLVT share above the limit of [expr {100 * $slvt_share_limit}]%"
}

write_db $out_dir/eco.odb
