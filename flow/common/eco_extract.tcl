# Parasitics of the routed database for the ECO, extracted in a session of its
# own that writes no database: a database written after extract_parasitics in
# the same session lost the router's patches (run slice-12: 13,082 minimum-area
# and 3,549 corner-spacing markers at sign-off, and 6 shapes missing from the
# GDS), so the ECO session only reads this SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
