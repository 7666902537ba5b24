# one corner per session, so that no other corner's delays reach the model
set build $::env(BUILD)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
read_liberty $::env(LIBERTY)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $build/final.odb
read_spef $build/$::env(TOP).spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source flow/view_sdc.tcl
read_view_sdc $::env(SDC) $build

# the output tables add the chip's load on top of the arrivals, so the budget loads are taken off to
# avoid counting a load twice
set_load 0 [all_outputs]

set model $build/$::env(TOP)__$corner.lib
write_timing_model -library_name $::env(TOP)__$corner -cell_name $::env(TOP) $model.raw

# header
set source [open $model.raw]
set body [read $source]
close $source
set target [open $model w]
puts $target "/*
 * $::env(TOP) in func mode at the sky130_fd_sc_hd__$corner corner, from the routed database and its
 * extracted parasitics ($::env(TOP).spef, whose header names the extraction rules).
 *
 * The delays and checks are nominal. The block's own sign-off adds on-chip variation derates of 0.95 early
 * and 1.05 late, which are not in this model.
 *
 * The SRAM macros have typical models only (TT, 1.8 V, 25 C), and these stand at every corner. The block's
 * sign-off derates the macros' delays and checks late by 2.6 and their delays early by 0.9 in place of
 * corner models (constraints/dubhe_vma.sdc, with the macro views listed in signoff/dubhe_vma.toml). This model
 * carries no such derate, so any arc that passes through an SRAM is an estimate.
 */"
puts -nonewline $target $body
close $target
file delete $model.raw
