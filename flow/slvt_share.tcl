# share of SLVT cells among the placed standard cells, against the specification's 28%

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fakeram_*.lef $platform/lef/fakeregfile_*.lef] {
  read_lef $lef
}
read_def $::env(SLVT_DEF)

set limit 28.0
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match {*_ASAP7_75t_SL} [$master getName]]} {
    incr slvt
  }
}

if {$cells == 0} {
  puts "SLVT FAIL no standard cells in $::env(SLVT_DEF)"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "SLVT %s %.2f%% of %d cells (%d SLVT), limit %.0f%%" $verdict $share $cells $slvt $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
