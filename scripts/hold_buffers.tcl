set ::env(CORNER) ff
source flow/load_corners.tcl

# DESIGN
# Without a SPEF the placement estimate stands in, for databases before routing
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
# As hold repair sees them: functional mode, propagated clocks, scan_en free
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Buffers of an earlier database of the same block, to tell which stage added each
set earlier {}
if {[info exists ::env(EARLIER_DB)]} {
  set earlier_db [odb::dbDatabase_create]
  odb::read_db $earlier_db $::env(EARLIER_DB)
  foreach inst [[[$earlier_db getChip] getBlock] getInsts] {
    if {[regexp {^(eco_)?hold} [$inst getName]]} {
      dict set earlier [$inst getName] 1
    }
  }
  odb::dbDatabase_destroy $earlier_db
}

# HOLD BUFFERS
# repair_timing names its buffers hold<N>; the ECO's own buffers are eco_hold_<round>_<N>
proc is_hold_buffer {inst} {
  return [expr {[regexp {^(eco_)?hold} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}

# Pins past a chain of hold buffers, by instance and terminal name
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_hold_buffer $inst]} {
      lappend loads {*}[chain_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [$bterm getName]
  }
  return $loads
}

# Driver ahead of a chain of hold buffers
proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_hold_buffer $inst]} {
      return [chain_driver [[$inst findITerm A] getNet]]
    }
    return $iterm
  }
  return NULL
}

# ENDPOINT CLASSES
set macro_pin_kinds {
  raddr_in {read address} waddr_in {write address} wdata_in {write data}
  wmask_in {write mask} wen_in {write enable} ren_in {read enable}
}
proc endpoint_class {name} {
  global block macro_pin_kinds
  if {[$block findBTerm $name] ne "NULL"} {
    return "output port"
  }
  set iterm [$block findITerm $name]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return "register file [dict get $macro_pin_kinds [regsub {\[\d+\]$} $pin {}]]"
  }
  set cell [$master getName]
  if {[string match ICG* $cell]} {
    return "clock gate enable"
  }
  if {![regexp {^(SDF|DFF)} $cell]} {
    return "logic input"
  }
  if {[string match *sync* [$inst getName]]} {
    return "synchroniser $pin"
  }
  if {$pin eq "SI"} {
    set driver [chain_driver [$iterm getNet]]
    if {$driver ne "NULL" && [regexp {^(SDF|DFF)} [[[$driver getInst] getMaster] getName]]} {
      return "shift SI"
    }
    return "SI from port"
  }
  if {$pin eq "D"} {
    return "flop D"
  }
  return "flop $pin"
}

proc add_share {name class share} {
  upvar $name table
  if {![dict exists $table $class]} {
    dict set table $class 0.0
  }
  dict set table $class [expr {[dict get $table $class] + $share}]
}

# Buffers ahead of logic take the registers that the logic feeds, up to a
# few gates on, since timing a path through each gate takes too long. A
# gate that drives a wide net (an enable, say) stands as the endpoint.
set max_logic_fanout 4
set reached {}
proc endpoints_of {name {depth 2}} {
  global block reached
  if {[dict exists $reached [list $name $depth]]} {
    return [dict get $reached [list $name $depth]]
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    return [list $name]
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]] || $depth == 0} {
    return [list $name]
  }
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set loads [chain_loads [$output getNet]]
    if {[llength $loads] > $::max_logic_fanout} {
      return [list $name]
    }
    foreach load $loads {
      lappend found {*}[endpoints_of $load [expr {$depth - 1}]]
    }
  }
  set found [lsort -unique $found]
  dict set reached [list $name $depth] $found
  return $found
}

# Each buffer counts once, shared evenly among the endpoints after it
set buffers 0
set from_earlier 0
set shares {}
set earlier_shares {}
set endpoints {}
set through_logic 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr buffers
  set loads {}
  foreach load [chain_loads [[$inst findITerm Y] getNet]] {
    set found [endpoints_of $load]
    if {$found ne [list $load]} {
      incr through_logic
    }
    lappend loads {*}$found
  }
  set loads [lsort -unique $loads]
  set share [expr {1.0 / [llength $loads]}]
  set first [dict exists $earlier [$inst getName]]
  incr from_earlier $first
  foreach load $loads {
    if {![dict exists $endpoints $load]} {
      dict set endpoints $load [endpoint_class $load]
    }
    set class [dict get $endpoints $load]
    add_share shares $class $share
    if {$first} {
      add_share earlier_shares $class $share
    } else {
      add_share earlier_shares $class 0.0
    }
  }
}

# CLOCK ARRIVALS
# From the worst hold path to each endpoint at FF, as timed (early launch,
# late capture, with the derates): the arrival at the launching register's
# clock pin, or at the input port, and at the capturing clock pin. The hold
# figure is the library's, for the check's own edge and slews.
proc launch_arrival {path_end} {
  return [[[$path_end path] start_path] arrival]
}

set rows {}
dict for {name class} $endpoints {
  if {[$block findBTerm $name] ne "NULL"} {
    set pin [get_ports $name]
  } else {
    set pin [get_pins $name]
  }
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0 || ![[lindex $paths 0] is_check]} {
    dict lappend rows $class [list $name {} {} {} {}]
    continue
  }
  set path [lindex $paths 0]
  set launch [sta::time_sta_ui [launch_arrival $path]]
  set capture [sta::time_sta_ui [[$path target_clk_path] arrival]]
  set hold [sta::time_sta_ui [$path margin]]
  set slack [sta::time_sta_ui [$path slack]]
  dict lappend rows $class [list $name $launch $capture $hold $slack]
}

proc mean_and_spread {values} {
  if {[llength $values] == 0} {
    return {{} {}}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  set square 0.0
  foreach value $values {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  return [list $mean [expr {sqrt($square / [llength $values])}]]
}

proc number {value {digits 1}} {
  if {$value eq ""} {
    return "-"
  }
  return [format "%.${digits}f" $value]
}

# TABLE
# Arrivals in ps at FF; skew is capture minus launch, with its standard
# deviation and range
puts [format "Hold buffers in %s: %d, %d of them in %s, %d ahead of logic" $::env(DB) $buffers $from_earlier \
  [expr {[info exists ::env(EARLIER_DB)] ? $::env(EARLIER_DB) : "no earlier database"}] $through_logic]
puts [format "%-30s %8s %7s %9s %6s %7s %8s %7s %6s %15s %6s %7s" class buffers earlier endpoints per \
  launch capture skew sigma range hold slack]
foreach {class share} [lsort -stride 2 -index 1 -real -decreasing $shares] {
  set launches {}
  set captures {}
  set skews {}
  set holds {}
  set slacks {}
  foreach row [dict get $rows $class] {
    lassign $row name launch capture hold slack
    if {$launch eq ""} continue
    lappend launches $launch
    lappend captures $capture
    lappend skews [expr {$capture - $launch}]
    if {$hold ne ""} {
      lappend holds $hold
    }
    lappend slacks $slack
  }
  set count [llength [dict get $rows $class]]
  lassign [mean_and_spread $skews] skew sigma
  set range "-"
  if {[llength $skews]} {
    set range [format "%.0f..%.0f" [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
  }
  puts [format "%-30s %8.0f %7.0f %9d %6.2f %7s %8s %7s %6s %15s %6s %7s" $class \
    [dict get $shares $class] [dict get $earlier_shares $class] $count \
    [expr {[dict get $shares $class] / $count}] \
    [number [lindex [mean_and_spread $launches] 0]] [number [lindex [mean_and_spread $captures] 0]] \
    [number $skew] [number $sigma] $range [number [lindex [mean_and_spread $holds] 0]] \
    [number [lindex [mean_and_spread $slacks] 0]]]
}
