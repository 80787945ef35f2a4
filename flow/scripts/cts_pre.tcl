# The platform estimates clock wire at 51 ohm/um, while the trunk routes on
# M5 at 19, so the tree is built and timed at M5's values.
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] icg_clone.tcl]

set block [ord::get_db_block]

# sram clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well apart from the registers. cts_post.tcl hangs them on the register tree.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  puts "cts_pre: [$inst getName]/clk taken off [[$pin getNet] getName]"
  $pin disconnect
}

# The tree's own repair of long wires would otherwise pick LVT or RVT
# buffers, and the tree is kept SLVT. cts_post.tcl frees them again.
set_dont_use [get_lib_cells {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_R}]
