set build $::env(BUILD)
read_db $build/final.odb

# the reserved track blockages are for the block's own router and hold no metal, so they leave this
# session's copy before the shapes are written; the database is not written back
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set track_offset [expr {round(0.46 * $dbu)}]
set track_pitch [expr {round(3.68 * $dbu)}]
set removed 0
set kept 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "met4"} {
    continue
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box getDX] == [[$box getTechLayer] getWidth] && ($centre - $track_offset) % $track_pitch == 0} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  } else {
    incr kept
  }
}
puts "met4 blockages: $removed on reserved tracks left out, $kept kept"

# every shape as it is; scripts/abstract_lef.py makes the chip's abstract from it
write_abstract_lef -bloat_factor 0 $build/abstract_shapes.lef
