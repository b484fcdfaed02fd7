# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# VDD bumps sit on a 50 um grid and VSS bumps on the same grid moved by 25 um in x and y, so each
# rail's bumps are 50 um apart. The two grids straddle the die's center. M9 and M8 straps of each
# rail run at a ninth of the bump pitch, so each rail's bump lines fall midway between two of its
# own straps and both pass under every 16 um pad. The straps are 2 um wide, the layers' maximum.
# With 1.6 um straps at 10 um the drop over the far slices was 3.17% against the top's 2.4%.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set bump_pitch 50.0
set bump_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu - $bump_pitch / 4}]
set bump_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu - $bump_pitch / 4}]
set mesh_pitch [expr {$bump_pitch / 9}]
set mesh_width 2.0
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]

# Center of the first VDD strap inside the core, counted from a bump line. pdngen measures the
# offset from the core's edge to the strap's center.
proc mesh_offset {bump_line core_edge pitch width} {
  set first [expr {$bump_line - $pitch / 2 - $pitch * floor(($bump_line - $pitch / 2 - $core_edge - $width / 2) / $pitch)}]
  return [expr {$first - $core_edge}]
}
set m9_offset [mesh_offset $bump_x [expr {[$core xMin] / double($dbu)}] $mesh_pitch $mesh_width]
set m8_offset [mesh_offset $bump_y [expr {[$core yMin] / double($dbu)}] $mesh_pitch $mesh_width]

# M7 PAIRS OVER THE SLICES
# Sign-off's drop analysis takes each slice's current in at the middle of every M6 pin, which
# is a line down the slice's centre. The M6 between that line and the nearest M7 strap of its
# rail cost about 6 mV, so over the slices M7 runs in VDD and VSS pairs, one pair astride the
# centre line. The pairs belong to the slices' own grid. Over the spine and the strips, where
# each M7 strap drops a via stack to the rails, the core grid keeps single straps, which block
# half as many tracks on M2 to M6 as pairs, for the same drop.
set m7_width 0.544
set m7_spacing 0.256
set m7_pitch 10.8
set pair_half [expr {($m7_width + $m7_spacing) / 2}]
set slice_half [expr {[[[ord::get_db] findMaster eor_slice] getWidth] / 2.0 / $dbu}]
set pair_offset [expr {fmod($slice_half - $pair_half, $m7_pitch)}]

# CORE GRID
# Cells get M1 and M2 rails, fed straight from M7 by via stacks, which leaves M3 to M6 to the
# signals. M7 runs as single straps of alternate rails over the spine and the strips. It takes
# about a tenth of the layer there and over the slices, since M7 is also the only layer that
# crosses a slice.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m9_offset -starts_with POWER

# V6 and V8 cuts at pdngen's own pitch break the deck's spacing. In the stack from M2 to M7,
# the M5 pads may be at most 0.48 um wide and an odd multiple of 0.024 um (M5.W.2, M5.W.3), so
# the stack gets five columns of cuts at 0.096 um, 0.408 um across.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.096 -max_columns 5
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# M8 AND M9 RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the flow's drop analysis (PSM-0021).
# These are the extraction rules' values, and the database keeps them for later stages.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SLICES
# Each slice brings its supply on M6 straps and has nothing above M6.
define_pdn_grid -name slice -macro -cells eor_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid slice -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $pair_offset -starts_with POWER
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}

# BUMP FEED POINTS
# Three points on each of the two straps under every bump, for the sign-off drop analysis.
proc bump_lines {center pitch low high} {
  set lines {}
  set first [expr {$center - $pitch * floor(($center - $low) / $pitch)}]
  for {set line $first} {$line <= $high} {set line [expr {$line + $pitch}]} {
    lappend lines $line
  }
  return $lines
}
set pad_half 8.0 ;# 16 um pads
set die_low_x [expr {[$die xMin] / double($dbu) + $pad_half}]
set die_high_x [expr {[$die xMax] / double($dbu) - $pad_half}]
set die_low_y [expr {[$die yMin] / double($dbu) + $pad_half}]
set die_high_y [expr {[$die yMax] / double($dbu) - $pad_half}]
set stream [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $stream "\[power\]"
foreach {net shift} {VDD 0.0 VSS 0.5} {
  set points {}
  set count 0
  set offset [expr {$shift * $bump_pitch}]
  foreach x [bump_lines [expr {$bump_x + $offset}] $bump_pitch $die_low_x $die_high_x] {
    foreach y [bump_lines [expr {$bump_y + $offset}] $bump_pitch $die_low_y $die_high_y] {
      incr count
      foreach strap [list [expr {$x - $mesh_pitch / 2}] [expr {$x + $mesh_pitch / 2}]] {
        foreach dy {-6.0 0.0 6.0} {
          lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
        }
      }
    }
  }
  puts $stream "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  utl::info FLW 920 "$net: $count bumps, [llength $points] feed points"
}
close $stream
