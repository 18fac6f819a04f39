# the placed design for the sign-off command's early checks
read_db $::env(EARLY_ODB)

# the soft and partial blockages only guide placement, and a design exchange file may not carry a
# blockage that is both
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
write_def $::env(EARLY_DEF)
