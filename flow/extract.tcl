source flow/setup.tcl
read_db $build/final.odb

# parasitics for the hand-off and the clock report
# one extraction with the platform's rules, written once; sign-off extracts again for each corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $build/$::env(TOP).spef
