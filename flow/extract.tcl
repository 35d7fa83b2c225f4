# ----------------------------------------------------------------------------
# extract.tcl  Parasitics of a routed stage at the nominal rules
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database in memory, so it runs
# in a session of its own that writes only the SPEF.
source flow/lib.tcl

set stage $::env(SLD_STAGE)
open_stage $stage
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/$stage.spef
puts "extract: $flow_dir/$stage.spef written"
