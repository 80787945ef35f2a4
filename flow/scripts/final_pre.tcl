# M8 and M9 carry no resistance in the platform, which stops the drop
# analysis (PSM-0021), so they get the extraction rules' values if the grid
# reaches them.
set tech [ord::get_db_tech]
foreach {name resistance} {M8 8.4e-3 M9 8.9e-3} {
  set layer [$tech findLayer $name]
  set used 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer} {
          set used 1
          break
        }
      }
    }
  }
  if {$used} {
    set_layer_rc -layer $name -resistance $resistance
  }
}
