# Extraction of a routed database in a session of its own.
# OpenRCX leaves its own records on the wires it reads, and a detailed route
# in the same session then saw a marker at nearly every via (1.1 million in
# the first iteration on run r13). So the sessions that route read the SPEF
# that this one writes and never extract.
foreach name {UOC_EXTRACT_ODB UOC_EXTRACT_SPEF RCX_RULES} {
  if {![info exists ::env($name)]} {
    puts "extract: $name is not set"
    exit 1
  }
}
read_db $::env(UOC_EXTRACT_ODB)
set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set wired 1
    break
  }
}
if {!$wired} {
  puts "extract: [file tail $::env(UOC_EXTRACT_ODB)] has no routing, nothing to extract"
  exit 0
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(UOC_EXTRACT_SPEF)
