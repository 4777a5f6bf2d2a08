# EXTRACTION IN A SESSION OF ITS OWN
# Extraction drops the router's patches from the database in memory, so a
# stage that goes on to write the database reads its parasitics from here.
source flow/common.tcl
load_stage $::env(EXTRACT_ODB)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
