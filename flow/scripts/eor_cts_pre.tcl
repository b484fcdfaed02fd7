# CLOCK WIRES
# The platform's clock estimate is 51 ohm/um, while M5, where the tree is routed,
# has 19. The stock figure makes the builder add levels that the wires never need.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The builder would put the macros on a tree of their own, clocked well before the
# registers around them. They come off the clock here and join the register tree
# in eor_cts_post.tcl.
set block [ord::get_db_block]
set ::eor_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  lappend ::eor_sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 951 "eor_cts_pre.tcl: [llength $::eor_sram_clock_pins] SRAM clock pins taken off the clock"
