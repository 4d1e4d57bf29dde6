# Routed extraction for the timing ECO, in a session of its own: the
# extractor's data stay in the database for the rest of a session, and the
# ECO's own session with them reached 43 GB before detailed routing had done
# a tenth of its first pass (run r17)
# Environment: ECO_DB, ECO_SPEF, SSU_FLOW_DIR, RCX_RULES
read_db $::env(ECO_DB)
source $::env(SSU_FLOW_DIR)/extract_cuts.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
