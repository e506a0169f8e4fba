# ==============================================================
#  views_corner.tcl | SPEF and Liberty view of one corner
# ==============================================================

# One corner a session: with several loaded, the fast view gets the
# slow corner's clock-to-output and hides hold misses at the top.
set flow_dir $::env(FLOW_DIR)
set view_dir $flow_dir/views
set corner   $::env(CORNER)
set name     $::env(DESIGN)_$corner
file mkdir $view_dir

set_thread_count $::env(THREADS)

set library [dict get {ss LIB_SLOW tt LIB_TYPICAL ff LIB_FAST} $corner]
read_liberty $::env($library)
read_liberty $::env(MACRO_LIB)
read_db $flow_dir/8_final.odb

# ==============================================================
#  Parasitics
# ==============================================================

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES_[string toupper $corner])
write_spef $view_dir/$name.spef
read_spef $view_dir/$name.spef

# ==============================================================
#  Timing model
# ==============================================================

# The functional constraints without port drivers or derates
# write_timing_model counts the clock port's driving cell into every
# arc, and the top applies its own derates to the model, so both are
# left out here.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
unset_timing_derate

write_timing_model -library_name $name -cell_name $::env(DESIGN) $view_dir/$name.lib
