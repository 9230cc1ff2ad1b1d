# ----------------------------------------------------------------------------
# extract.tcl -- extracted parasitics of a routed database
# ----------------------------------------------------------------------------

source $::env(FLOW_SRC)/common.tcl

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
