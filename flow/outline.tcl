# die five times as wide as high, its core holding cells and macros at 62 percent

# the outline is fixed at RTL freeze: 418 rows of core, 575.1 x 115.02 um of die, which the frozen
# netlist fills to 61.75% (run 26). The netlist's own size is still measured, and the floorplan check
# fails if its utilization drifts more than half a point from 62%
set frozen_rows 418
set utilization 0.62
set aspect 5
set row_height 0.27
set site_width 0.054

# four rows of margin, which is also a whole number of sites
set margin [expr {4 * $row_height}]

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# core height h from (aspect * (h + 2m) - 2m) * h = core area, rounded up to whole rows, as the netlist
# alone would ask, against the frozen rows
set b [expr {2.0 * $margin * ($aspect - 1)}]
set height [expr {(-$b + sqrt($b * $b + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
set asked_rows [expr {int(ceil($height / $row_height))}]
if {$asked_rows != $frozen_rows} {
  puts "outline: the netlist at 62% would take $asked_rows rows; the frozen outline keeps $frozen_rows"
}
set rows $frozen_rows
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$aspect * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]

# kept in the database, for the checks of the placed design
odb::dbDoubleProperty_create $block outline_cell_area $cell_area
odb::dbDoubleProperty_create $block outline_macro_area $macro_area

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, %d rows, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height $rows \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
