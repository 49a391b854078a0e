# Parasitics of a routed database, in a session of its own
# Extraction drops the router's patches from the wires it reads, so nothing is written back.
source flow/setup.tcl
read_db $::env(EXTRACT_ODB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
