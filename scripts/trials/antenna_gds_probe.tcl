# ==============================================================
#  antenna_gds_probe.tcl | both antenna checks on one database
# ==============================================================

# make tcl SCRIPT=scripts/trials/antenna_gds_probe.tcl FLOW_DIR=<build>/flow \
#     PROBE_DB=<stage> PROBE_OUT=<folder>
# Loads PROBE_DB.odb of the flow folder, runs check_antennas and the GDS
# check (flow/antenna_gds.tcl) on it, and leaves both reports, the DEF
# and the GDS in PROBE_OUT. The flow folder's lef/ copy of the macro LEF
# must exist (the routing stage writes it).

set flow_dir $::env(FLOW_DIR)
set report_dir $::env(PROBE_OUT)
file mkdir $report_dir
read_db $flow_dir/$::env(PROBE_DB).odb
source flow/antenna_gds.tcl
set lef_count [check_antennas -report_file $report_dir/$::env(PROBE_DB)_check_antennas.rpt]
set started [clock seconds]
set nets [gds_antenna_check $::env(PROBE_DB)]
puts "check_antennas nets: $lef_count"
puts "GDS check nets: [dict size $nets] ([expr {[clock seconds] - $started}] s with the stream)"
