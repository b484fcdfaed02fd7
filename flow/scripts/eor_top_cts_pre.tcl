# CLOCK WIRES
# The platform's clock estimate is 51 ohm/um, while M5, where the tree is routed, has 19.
set_wire_rc -clock -layer M5

# SLICE CLOCK PINS
# Each slice must be clocked early by its own insertion delay, which the builder does not do
# for a block. The pins come off the clock here and get their own feed in eor_top_cts_post.tcl.
set block [ord::get_db_block]
set ::eor_slice_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "eor_slice"} continue
  set pin [$inst findITerm core_clk]
  if {[$pin getNet] eq "NULL"} continue
  lappend ::eor_slice_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 985 "eor_top_cts_pre.tcl: [llength $::eor_slice_clock_pins] slice clock pins taken off the clock"
