source flow/load_corners.tcl
read_db $::env(DB_IN)
set work_dir $::env(WORK_DIR)
set corner $::env(CORNER)

# PARASITICS
# As extracted for the other views; one rule set serves both corners
read_spef $::env(SPEF)

# CONSTRAINTS
# The driving cell would be counted into every arc of the model. The output
# loads come off too: the model's clock-to-output tables are indexed by load,
# and an external load set here is counted a second time on top of them.
set source [open constraints/func.sdc]
set text [read $source]
close $source
set copy [open $work_dir/func_model_$corner.sdc w]
puts $copy [regsub -all -line {^set_(driving_cell|load) .*$} $text {}]
close $copy
set ::clock_tree_built 1
read_sdc $work_dir/func_model_$corner.sdc
set_propagated_clock [all_clocks]

# MODEL
# write_timing_model leaves out the derates, so this model holds the
# block's delays without OCV; liberty_ocv.py puts the derated figures in.
write_timing_model -library_name ${top}_$corner -cell_name $top $work_dir/nominal_$corner.lib
