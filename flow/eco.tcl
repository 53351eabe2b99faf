source flow/load_corners.tcl
read_db $::env(DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set out_dir $::env(STAGE_DIR)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer
set_dont_use $flow_dont_use_cells

# TIMING ON THE ROUTED DATABASE
foreach corner {ss ff} {
  read_spef -corner $corner $::env(SPEF_IN)
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
# scan_en free for the shift paths, as in the tree stage
unset_case_analysis [get_ports scan_en]
# In shift mode the reset bypass turns the resets into plain inputs with a
# removal check against their own clock. The functional constraints leave
# them without one, so they get the shift budget here to be repaired too.
unset_path_exceptions -hold -from [get_ports {rst_n apb_presetn}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival apb_pclk] -min 0 [get_ports apb_presetn]
puts "Routed, before the ECO:"
report_corners

# The setup margin was met by the repairs before routing; here only real
# setup violations count, because repair_timing for the margin on the routed
# database crashed (signal 11 in repairSetup). Hold is held to its margin on
# the extracted parasitics.
proc violated {} {
  global hold_margin
  foreach name {ss ff} {
    set scene [sta::find_scene $name]
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::time_sta_ui [sta::worst_slack_scene $scene min]] < $hold_margin} {
      return 1
    }
  }
  return 0
}

# ROUTER MARKERS
# Nets that the router left with a marker are routed again on the default
# rule, which clears a wide clock wire meeting a narrow pin.
set marked [dict create]
set report [open $::env(DRC_IN)]
while {[gets $report line] >= 0} {
  foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set marked $name $net
    }
  }
}
close $report
dict for {name net} $marked {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
puts "Router markers on [dict size $marked] nets"

# REPAIR ROUND
set repaired [expr {[violated] || [dict size $marked]}]
if {$repaired} {
  # Cells as they stand, to find what the repair touches
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # HOLD MISSED BY THE LAST ROUND
  # repair_timing judges hold on its own estimate of the wires it touches,
  # which read a register file's address input 6 ps better than extraction,
  # so an endpoint can stay under the margin round after round. From the
  # second round each such endpoint with setup to spare gets one buffer in
  # front of it, placed at its pin.
  set endpoints {}
  if {$::env(ECO_ROUND) > 1} {
    foreach path [find_timing_paths -path_delay min -corner ff -slack_max $hold_margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set pin [$path pin]
      set setup [get_property $pin slack_max]
      if {$setup ne "INF" && $setup > $hold_buffer_setup} {
        lappend endpoints [get_full_name $pin]
      }
    }
  }

  # Every edit from here on is tracked, so that the incremental global route
  # gives each new or changed net its guides. The endpoints are found before,
  # because find_timing_paths stopped with signal 11 once it had started.
  global_route -start_incremental

  # insert_buffer stopped with signal 11 on the routed database, so the
  # buffer is put in by hand: its input on the old net, its output driving
  # the endpoint alone.
  set inserted 0
  set master [$db findMaster $hold_buffer_cell]
  foreach name [lsort -unique $endpoints] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set buffer [odb::dbInst_create $block $master eco_hold_$::env(ECO_ROUND)_$inserted]
    set output [odb::dbNet_create $block eco_hold_net_$::env(ECO_ROUND)_$inserted]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr inserted
  }
  if {$::env(ECO_ROUND) > 1} {
    puts "ECO: $inserted hold buffers in front of endpoints that the last round left under the margin"
  }

  # Rebuffering on the routed database stopped with RSZ-0074 (a tree from the
  # global routes that misses a pin), so this round only sizes and swaps.
  if {[sta::worst_slack_scene [sta::find_scene ss] max] < 0 || [sta::worst_slack_scene [sta::find_scene ff] max] < 0} {
    repair_timing -setup -repair_tns 100 -skip_buffering -verbose
  }
  repair_timing -hold -hold_margin $hold_margin -verbose
  global_connect

  # Only new and resized cells may move in legalisation
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
      }
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }

  # Every net on a new, resized or moved cell loses its wires and is routed again
  set touched $marked
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [dict size $touched] nets to reroute"
  global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
  detailed_route -output_drc $out_dir/route_drc.rpt \
    -droute_end_iter $route_end_iteration -verbose 1
  if {![design_is_routed]} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts "Unrouted: [$net getName]"
      }
    }
    error "nets are left unrouted after the ECO"
  }
  estimate_parasitics -placement
  puts "After the repair round, parasitics estimated:"
  report_corners
} else {
  puts "No setup violation and hold above its margin at both corners, no repair round"
}

# A round that repaired nothing writes no database, which ends the rounds
if {$repaired} {
  report_vt
  write_db $::env(DB_OUT)
}
