# Extracts a routed database into a SPEF, in a session of its own: extract_parasitics drops the
# detailed router's patches from the database in memory, and a database saved after it gives a
# GDS without them. EXTRACT_DB and EXTRACT_SPEF name the files in the level's build folder.
set build $::env(BUILD_DIR)
read_db $build/$::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/$::env(EXTRACT_SPEF)
