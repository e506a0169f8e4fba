# ==============================================================
#  views_abstract.tcl | abstract LEF, netlist and GDS views
# ==============================================================

set flow_dir $::env(FLOW_DIR)
set view_dir $flow_dir/views
file mkdir $view_dir

set_thread_count $::env(THREADS)
read_db $flow_dir/8_final.odb

write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN).lef

file copy -force $flow_dir/8_final.v   $view_dir/$::env(DESIGN).v
file copy -force $flow_dir/8_final.gds $view_dir/$::env(DESIGN).gds
