# placement blockages
# the soft and partial blockages only guided placement, and a design exchange file may not carry a
# blockage that is both, so the final database keeps none
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr removed
}
puts "final setup: $removed placement blockages removed"
