# Liberty files of one Vt flavour (L, R or SL) at one corner (ss or ff)
proc corner_libs {vt corner} {
  global lib_dir
  set flavour [dict get {L LVT R RVT SL SLVT} $vt]
  set process [dict get {ss SS ff FF tt TT} $corner]
  return [list \
    $lib_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib]
}

# CLOCK TREE
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 22
set clock_cluster_diameter 30
set clock_wire_layer M5
set clock_bottom_layer M4
# Levels of the tree below the trunk that take the trunk rule
set clock_trunk_levels 1
set trunk_step 45
set macro_clock_pins {rclk wclk}
# Each register file's gate drives its two 25 fF clock pins directly. The
# strongest LVT gate is within 7 ps of a BUFx16f there.
set macro_clock_gate ICGx8DC_ASAP7_75t_L
# Register files' clock pins lead the flops' mean arrival by this much (ps)
set macro_clock_lead 20
set macro_clock_buffer BUFx16f_ASAP7_75t_L

# TIMING REPAIR
# The margins are derived in the plan, from the flow's measured correlation
# with sign-off. The constraints carry the uncertainty and the derates, so a
# margin covers only what the flow's parasitics miss.
set max_fanout 24
set setup_margin 10
set hold_margin 10
set slvt_share_limit 0.25
# A hold endpoint that repair leaves under the margin gets this buffer when
# its setup slack at SS exceeds the buffer's slow delay by a wide margin.
set hold_buffer_cell BUFx2_ASAP7_75t_L
set hold_buffer_setup 150

# POWER RECOVERY
# Swapped cells keep at least the recovery margin at SS on the extracted
# parasitics. A cell is a candidate with the step above the margin, about
# what one RVT swap costs, and the candidates go in four groups, twice over.
set recovery_margin 10
set recovery_step 10
set recovery_groups 4
set recovery_passes 2
set recovery_rounds 12

# GLOBAL ROUTE
# Share of each layer's tracks held back from the global router. M2 carries
# the pin access and filled first (49% of its derated tracks against 2 to 3%
# on M5 and M6), so more is held back low and less high.
set layer_adjustments {M2 0.6 M3 0.35 M4 0.3 M5 0.15 M6 0.15 M7 0.15}

# DETAILED ROUTE
set route_end_iteration 64

# FILL
# The filler placer matches each gap's Vt implant, so every flavour is offered
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
