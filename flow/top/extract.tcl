# Extracted wires of a routed database as SPEF, in a session of their own, since extraction drops the router's
# patches from the database in memory
read_db $::env(DATABASE)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
