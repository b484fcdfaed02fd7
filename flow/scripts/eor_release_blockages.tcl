set block [ord::get_db_block]

# The detailed placer takes partial blockages as hard and rejects every cell
# inside them (DPL-0004), so they go before legalisation. The room that they
# kept through global placement stays free for later buffers.
set released 0
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
utl::info FLW 941 "eor_release_blockages.tcl: $released partial blockages released"

# Buffers from timing repair and the port buffers arrive after the power grid,
# so their supply pins are tied here, before the placed database is saved.
global_connect
