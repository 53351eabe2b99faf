source flow/load_corners.tcl
read_db $::env(DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set out_dir $::env(STAGE_DIR)

# FILL
# Start fill goes back in its own place wherever no new cell stands, so the
# start's fill is kept by name; new gaps take fill of their own.
set start_cells [dict create]
set file [open $::env(START_CELLS)]
while {[gets $file line] >= 0} {
  dict set start_cells [lindex $line 0] 1
}
close $file
set bin 5000
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    dict lappend occupied "$x,[$box yMin]" [list [$box xMin] [$box xMax]]
  }
}
set kept 0
set dropped 0
set file [open $::env(FILLERS)]
while {[gets $file line] >= 0} {
  lassign $line name master x y orient
  set lib_master [$db findMaster $master]
  set right [expr {$x + [$lib_master getWidth]}]
  set clear 1
  for {set column [expr {$x / $bin}]} {$column <= $right / $bin && $clear} {incr column} {
    if {![dict exists $occupied "$column,$y"]} continue
    foreach span [dict get $occupied "$column,$y"] {
      lassign $span left_edge right_edge
      if {$x < $right_edge && $right > $left_edge} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept
}
close $file
puts "Start fill: $kept back in place, $dropped under new cells"
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement -verbose

# SUPPLY
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area

# RESULTS
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $out_dir/final.v
