# ==============================================================
#  eco_extract.tcl | SPEF of one corner for an ECO round
# ==============================================================

source flow/load.tcl
read_db $flow_dir/$::env(EXTRACT_INPUT).odb

# Extraction rewrites the order of the routed wires in memory, and the
# router then rejects them (DRT-1010, non-orthogonal wire), so this
# session writes only the SPEF file and never the database. The three
# corners run as three sessions side by side (extract_corners in
# flow/eco.tcl), since the extractor works on one thread.
set corner $::env(EXTRACT_CORNER)
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $::env(RCX_RULES_[string toupper $corner])
write_spef $::env(EXTRACT_PREFIX)_$corner.spef
