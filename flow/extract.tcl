source flow/setup.tcl
# EXTRACT_DB and EXTRACT_SPEF name the database and the parasitics file under the build folder
read_db $build/$::env(EXTRACT_DB)

# parasitics for the ECO, the hand-off and the clock report
# one extraction with the platform's rules; sign-off extracts again for each corner
# the database is not written after this, since extraction drops the router's patches
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
set spef $build/$::env(EXTRACT_SPEF)
write_spef $spef

# header
# the rules hold a single corner, so the one file serves every timing corner
set source [open $spef]
set first [gets $source]
set body [read $source]
close $source
set target [open $spef w]
puts $target $first
puts $target "// extracted by OpenRCX with $::env(PLATFORM)/rcx_patterns.rules, model 0, the nominal and only RC corner of the rules"
puts $target "// the same parasitics stand at the ss, tt and ff corners"
puts -nonewline $target $body
close $target
