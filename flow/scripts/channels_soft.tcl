# The detailed placer treats a partial blockage as a hard one and would empty
# the channels of the read registers that global placement put there. The
# channel caps become soft blockages here, which it ignores.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}
