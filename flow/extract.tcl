source flow/setup.tcl
# EXTRACT_DB and EXTRACT_SPEF name the database and the parasitics file under the build folder,
# EXTRACT_RULES the OpenRCX rules and EXTRACT_CORNERS the timing corners that the file stands for
read_db $build/$::env(EXTRACT_DB)

# cut resistances in ohms, from the extract section of the kit's magic technology file; the technology
# LEF has none, and without them every via extracts at no resistance
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# the database is not written after this, since extraction drops the router's patches
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
set spef $build/$::env(EXTRACT_SPEF)
write_spef $spef

# header
set source [open $spef]
set first [gets $source]
set body [read $source]
close $source
set target [open $spef w]
puts $target $first
puts $target "// extracted by OpenRCX with [file tail $::env(EXTRACT_RULES)], model 0, and the kit's cut resistances"
puts $target "// for the $::env(EXTRACT_CORNERS) timing corners"
puts -nonewline $target $body
close $target
