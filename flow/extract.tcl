source flow/setup.tcl
# EXTRACT_DB and EXTRACT_SPEF name the database and the parasitics file under the build folder
read_db $build/$::env(EXTRACT_DB)

# parasitics for the ECO, the hand-off and the clock report
# one extraction with the platform's rules; sign-off extracts again for each corner
# the database is not written after this, since extraction drops the router's patches
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $build/$::env(EXTRACT_SPEF)
