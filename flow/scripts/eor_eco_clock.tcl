# The tree hook aims every slice level with the top's port registers on estimated wires. On the
# extracted wires of top-align-4 the top's own tree came out 54 ps earlier than the estimate at
# SS and the slice feeds 27 to 37 ps earlier, which left the slices 22 to 46 ps late. Here the
# offsets are read on the extracted wires, and buffers of the unshared clock paths (the chain
# ahead of the top's tree, and each slice's feed up to its pin buffer) take their RVT twins,
# one at a time, while that brings the slices nearer each other and the top's port registers
# at both corners.
# The pin buffer keeps its cell, since the slice's views do not follow the slew at its pin.

set block [ord::get_db_block]

proc eor_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eor_clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eor_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# SLICES AND INSERTION DELAYS
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eor_slice"} {
    lappend slices [$inst getName]
  }
}
foreach corner {slow fast} {
  set variable EOR_SLICE_INSERTION_[string toupper $corner]
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    utl::error FLW 925 "eor_eco_clock.tcl: $variable is not set"
  }
  set insertion($corner) [expr {$::env($variable) * 1e-12}]
}
if {![llength $slices]} {
  utl::error FLW 925 "eor_eco_clock.tcl: no eor_slice instance"
}

# The top's port registers are those one stage from a north-edge port, as the skew check takes
# them. The north strip fence leaves out the request and epoch valid registers.
set north_inputs [get_ports {req* epoch_in_valid epoch_in_data* epoch_out_ready}]
set north_outputs [get_ports {res* epoch_in_ready epoch_out_valid epoch_out_data*}]
set port_registers {}
foreach pin [concat [get_fanout -from $north_inputs -endpoints_only -flat] \
               [get_fanin -to $north_outputs -startpoints_only -flat]] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
    dict set port_registers [string map {\\ {}} [$inst getName]] $inst
  }
}

# UNSHARED CLOCK BUFFERS
# Each slice's feed, traced back from its pin buffer to the clock port.
set port_net [[$block findBTerm core_clk] getNet]
set candidates {}
set feeds {}
foreach name $slices {
  set driver [eor_clock_driver [[[$block findInst $name] findITerm core_clk] getNet]]
  set first 1
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    if {!$first} {
      lappend candidates [list $name [$inst getName]]
    }
    set first 0
    set net [[eor_clock_input $inst] getNet]
    if {$net eq $port_net} {
      dict set feeds [$inst getName] 1
      break
    }
    set driver [eor_clock_driver $net]
  }
}

# The chain ahead of the top's tree, from the port up to and with the first buffer that branches.
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [dict exists $feeds [$inst getName]]} continue
  while {[string match BUF* [[$inst getMaster] getName]]} {
    lappend candidates [list top [$inst getName]]
    set loads {}
    foreach load [[[eor_clock_output $inst] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
  }
}

# OFFSETS
# Each slice's mean register arrival is its pin's arrival and its insertion delay. Arrivals are
# midway between early and late, as sign-off takes them.
proc eor_clock_offsets {} {
  global slices insertion port_registers
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure core_clk] name pins means
  set sums {slow 0.0 fast 0.0}
  set count 0
  dict for {pin corners} $pins {
    if {![dict exists $port_registers [string map {\\ {}} [get_full_name [$pin instance]]]]} continue
    foreach corner {slow fast} {
      dict set sums $corner [expr {[dict get $sums $corner] + [dict get $corners $corner]}]
    }
    incr count
  }
  if {!$count} {
    utl::error FLW 926 "eor_eco_clock.tcl: no port register on core_clk"
  }
  set offsets {}
  foreach name $slices {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $name/core_clk] vertices] 0] rise 1]
    foreach corner {slow fast} {
      dict set offsets $name $corner [expr {([dict get $times core_clk $corner] + $insertion($corner) \
        - [dict get $sums $corner] / $count) * 1e12}]
    }
  }
  return $offsets
}

# The cost adds, at each corner, the squared spread of the slices about their own mean and a
# quarter of the squared offset of that mean from the top's, since the pooled slice level must
# stay within 30 ps with some 22 ps of spread inside each slice, and the means within 40 ps.
proc eor_clock_cost {offsets} {
  set cost 0.0
  foreach corner {slow fast} {
    set values [lmap name [dict keys $offsets] {dict get $offsets $name $corner}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    foreach value $values {
      set cost [expr {$cost + ($value - $mean) ** 2}]
    }
    set cost [expr {$cost + $mean * $mean / 4.0}]
  }
  return $cost
}

proc eor_clock_means {offsets} {
  set means {}
  foreach corner {slow fast} {
    set values [lmap name [dict keys $offsets] {dict get $offsets $name $corner}]
    lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

proc eor_clock_report {label offsets} {
  dict for {name corners} $offsets {
    utl::info FLW 927 [format "eor_eco_clock.tcl: %s, %s %.1f ps slow, %.1f ps fast from the top's port registers" \
      $label $name [dict get $corners slow] [dict get $corners fast]]
  }
}

# GUARD
# Moving the top against the slices shifts the paths that cross between them. Those into and
# out of the slices' scan ports run from and to the chip's ports, and in a trial of this stage
# scan_in[13] into u_slice3 ended 18 ps short in flat timing once the slices were level. A swap
# is kept only while the worst setup slack through the scan ports at SS and the worst hold
# slack at FF stay above their margins, or no worse than before. The setup margin is 40 ps,
# because this stage read that scan path 36 ps looser than flat timing did: the slice's views
# carry no OCV derate on the cells and wires inside the slice.
set guard_pins [get_pins -quiet [lmap name $slices {string cat $name /scan_*}]]
set guard_setup_margin 40.0
# Flat timing put the slices' means some 6 ps later than this stage's estimate in top-align-4,
# so the estimate is held 10 ps inside the 40 ps limit between the levels.
set means_limit 30.0
proc eor_clock_guard {} {
  global guard_pins
  set setup 1e9
  foreach path [find_timing_paths -path_delay max -corner slow -through $guard_pins -group_path_count 1] {
    set setup [expr {min($setup, [get_property $path slack])}]
  }
  set hold 1e9
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1] {
    set hold [expr {min($hold, [get_property $path slack])}]
  }
  return [list $setup $hold]
}

proc eor_clock_guard_holds {before after} {
  global guard_setup_margin hold_margin
  lassign $before setup_before hold_before
  lassign $after setup_after hold_after
  return [expr {$setup_after >= min($setup_before, $guard_setup_margin) - 0.1
                && $hold_after >= min($hold_before, $hold_margin) - 0.1}]
}

# PORT REGISTERS
# The result gates hang at the far ends of long wires from the gate level of the top's tree,
# and on extracted wires their subtrees part from the other port registers by more than the
# estimates show. In the sixth clean rebuild the 288 registers of res1 came 30 ps ahead of the
# mean at SS, one of them 33.8 ps against the 30 ps limit, and the late res0 registers left a
# hold path from u_slice0 3.4 ps short at FF. Before the slices are aligned, the cells on the
# clock paths of port registers more than 6 ps from the mean take a twin, RVT where the
# register is early and LVT where it is late, one swap a round. The cost is the squared excess
# over 6 ps, summed over the port registers and both corners. A swap is kept while the
# registers that the cell clocks keep their setup slack at SS and hold slack at FF above the
# margins, or no worse than before. The chain ahead of the top's tree moves every register of
# the top alike, so it is left to the slice alignment. On the sixth rebuild's routed top
# (top-portbal-1) eight swaps brought the furthest port register from 33.8 to 28.4 ps at SS.
set top_chain {}
foreach candidate $candidates {
  lassign $candidate group name
  if {$group eq "top"} {
    dict set top_chain $name 1
  }
}

proc eor_port_offsets {} {
  global port_registers
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure core_clk] name pins means
  set arrivals {}
  set sums {slow 0.0 fast 0.0}
  dict for {pin corners} $pins {
    set inst [string map {\\ {}} [get_full_name [$pin instance]]]
    if {![dict exists $port_registers $inst]} continue
    dict set arrivals $inst $corners
    foreach corner {slow fast} {
      dict set sums $corner [expr {[dict get $sums $corner] + [dict get $corners $corner]}]
    }
  }
  set count [dict size $arrivals]
  if {!$count} {
    utl::error FLW 926 "eor_eco_clock.tcl: no port register on core_clk"
  }
  set offsets {}
  dict for {inst corners} $arrivals {
    foreach corner {slow fast} {
      dict set offsets $inst $corner \
        [expr {([dict get $corners $corner] - [dict get $sums $corner] / $count) * 1e12}]
    }
  }
  return $offsets
}

# Offsets beyond 24 ps weigh 50 times more, so that a lone register near the limit is not
# outweighed by many near the band.
set port_band 6.0
set port_near 24.0
proc eor_port_cost {offsets} {
  global port_band port_near
  set cost 0.0
  set furthest 0.0
  dict for {inst corners} $offsets {
    foreach corner {slow fast} {
      set offset [expr {abs([dict get $corners $corner])}]
      set furthest [expr {max($furthest, $offset)}]
      if {$offset > $port_band} {
        set cost [expr {$cost + ($offset - $port_band) ** 2}]
      }
      if {$offset > $port_near} {
        set cost [expr {$cost + 50.0 * ($offset - $port_near) ** 2}]
      }
    }
  }
  return [list $cost $furthest]
}

# Buffers and gates from the register's clock pin back to the chain ahead of the tree.
proc eor_clock_path {inst} {
  global top_chain
  set cells {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [eor_clock_driver [$iterm getNet]]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[dict exists $top_chain [$cell getName]] || ![regexp {^(BUF|ICG)} $master]} break
    lappend cells [$cell getName]
    if {[string match ICG* $master]} {
      set iterm [$cell findITerm CLK]
    } else {
      set iterm [eor_clock_input $cell]
    }
  }
  return $cells
}

# Registers under a clock cell, for the guard.
proc eor_clocked_registers {name} {
  set block [ord::get_db_block]
  set registers {}
  set nets [list [[eor_clock_output [$block findInst $name]] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|ICG)} $master]} {
        set output [eor_clock_output $load]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {![$load isBlock] && [[$load getMaster] isSequential]} {
        lappend registers [string map {\\ {}} [$load getName]]
      }
    }
  }
  # The timer matches no escaped bus bracket in a list of names, so they go in bare.
  return [get_cells -quiet $registers]
}

proc eor_port_guard {registers} {
  set setup 1e9
  set hold 1e9
  foreach direction {-from -to} {
    foreach path [find_timing_paths -path_delay max -corner slow $direction $registers -group_path_count 1] {
      set setup [expr {min($setup, [get_property $path slack])}]
    }
    foreach path [find_timing_paths -path_delay min -corner fast $direction $registers -group_path_count 1] {
      set hold [expr {min($hold, [get_property $path slack])}]
    }
  }
  return [list $setup $hold]
}

# Each round tries the 16 moves with the most excess offset under them, among the cells that
# have a twin in the move's direction. Ranked with the others, the late registers' cells, all
# LVT already, filled the 16 tries in the twelfth clean rebuild, and the step stopped after two
# swaps with the furthest register 38.1 ps from the mean.
set port_setup_margin 20.0
set port_tries 16

# A swap that moves many registers toward the mean can move a few others out. On rebuild-12's
# routed top the cost fell from 2.0e6 to 2.5e5 ps2 over six swaps while the furthest register
# went from 41.6 to 48.5 ps, so no swap may take the furthest past 28 ps or its value before.
set port_furthest_limit 28.0
set port_offsets [eor_port_offsets]
lassign [eor_port_cost $port_offsets] port_cost furthest
utl::info FLW 933 [format "eor_eco_clock.tcl: %d port registers, cost %.0f ps2, furthest %.1f ps from their mean" \
  [dict size $port_offsets] $port_cost $furthest]
set port_swaps 0
while {$port_cost > 0.0} {
  set moves {}
  dict for {inst corners} $port_offsets {
    foreach corner {slow fast} {
      set offset [dict get $corners $corner]
      if {abs($offset) <= $port_band} continue
      set direction [expr {$offset < 0 ? "slower" : "faster"}]
      set excess [expr {abs($offset) - $port_band + 50.0 * max(0.0, abs($offset) - $port_near)}]
      foreach name [eor_clock_path [dict get $port_registers $inst]] {
        set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
        if {$direction eq "slower"} {
          set twin [eor_twin $master L R]
        } else {
          set twin [eor_twin $master R L]
        }
        if {$twin eq ""} continue
        set move [list $name $direction]
        if {![dict exists $moves $move]} {
          dict set moves $move 0.0
        }
        dict set moves $move [expr {[dict get $moves $move] + $excess}]
      }
    }
  }
  set ranked [lsort -real -decreasing -stride 2 -index 1 $moves]
  set trials {}
  foreach {move excess} [lrange $ranked 0 [expr {2 * $port_tries - 1}]] {
    lassign $move name direction
    set cell [get_cells -quiet $name]
    if {$cell eq ""} continue
    set master [get_property $cell ref_name]
    if {$direction eq "slower"} {
      set twin [eor_twin $master L R]
    } else {
      set twin [eor_twin $master R L]
    }
    if {$twin eq ""} continue
    replace_cell $cell $twin
    set trial_offsets [eor_port_offsets]
    replace_cell $cell $master
    lassign [eor_port_cost $trial_offsets] trial_cost trial_furthest
    if {$trial_cost < $port_cost - 20.0 && $trial_furthest <= max($furthest, $port_furthest_limit)} {
      lappend trials [list $trial_cost $trial_furthest $name $master $twin]
    }
  }
  set kept 0
  foreach trial [lsort -real -index 0 $trials] {
    lassign $trial trial_cost trial_furthest name master twin
    # A cell with no register of its own below it cannot be guarded, so it keeps its cell.
    set registers [eor_clocked_registers $name]
    if {![llength $registers]} {
      utl::warn FLW 946 "eor_eco_clock.tcl: $name left as $master, no register below it to guard"
      continue
    }
    lassign [eor_port_guard $registers] setup_before hold_before
    replace_cell [get_cells $name] $twin
    lassign [eor_port_guard $registers] setup_after hold_after
    if {$setup_after < min($setup_before, $port_setup_margin) - 0.1
        || $hold_after < min($hold_before, $hold_margin) - 0.1} {
      replace_cell [get_cells $name] $master
      utl::info FLW 934 [format "eor_eco_clock.tcl: %s left as %s, its registers %.1f -> %.1f ps setup, %.1f -> %.1f ps hold" \
        $name $master $setup_before $setup_after $hold_before $hold_after]
      continue
    }
    set port_cost $trial_cost
    set furthest $trial_furthest
    set kept 1
    incr port_swaps
    incr swaps
    lappend swap_list [list $name $twin]
    utl::info FLW 935 [format "eor_eco_clock.tcl: %s to %s for the port registers, cost %.0f ps2, furthest %.1f ps" \
      $name $twin $trial_cost $trial_furthest]
    break
  }
  if {!$kept} break
  set port_offsets [eor_port_offsets]
}
lassign [eor_port_cost [eor_port_offsets]] port_cost furthest
utl::info FLW 933 [format "eor_eco_clock.tcl: after %d swaps, cost %.0f ps2, furthest %.1f ps from their mean" \
  $port_swaps $port_cost $furthest]

# SWAPS
# Each round tries every candidate and keeps the one that lowers the cost most and passes the
# guard.
set offsets [eor_clock_offsets]
eor_clock_report "extracted" $offsets
set cost [eor_clock_cost $offsets]
set current_means [eor_clock_means $offsets]
set guard [eor_clock_guard]
utl::info FLW 929 [format "eor_eco_clock.tcl: guard before, %.1f ps setup through the scan ports at SS, %.1f ps hold at FF" {*}$guard]
set clock_swaps 0
while {1} {
  set trials {}
  foreach candidate $candidates {
    lassign $candidate group name
    set inst [get_cells -quiet $name]
    if {$inst eq ""} continue
    set master [get_property $inst ref_name]
    set twin [eor_twin $master L R]
    if {$twin eq ""} continue
    replace_cell $inst $twin
    set trial_offsets [eor_clock_offsets]
    set trial [eor_clock_cost $trial_offsets]
    replace_cell $inst $master
    set within 1
    foreach mean [eor_clock_means $trial_offsets] now $current_means {
      if {abs($mean) > $means_limit && abs($mean) > abs($now)} {
        set within 0
      }
    }
    if {$within && $trial < $cost - 1.0} {
      lappend trials [list $trial $group $name $master $twin [eor_clock_means $trial_offsets]]
    }
  }
  set kept 0
  foreach trial [lsort -real -index 0 $trials] {
    lassign $trial trial_cost group name master twin trial_means
    replace_cell [get_cells $name] $twin
    set after [eor_clock_guard]
    if {![eor_clock_guard_holds $guard $after]} {
      replace_cell [get_cells $name] $master
      utl::info FLW 930 [format "eor_eco_clock.tcl: %s left as %s, guard %.1f ps setup, %.1f ps hold" $name $master {*}$after]
      continue
    }
    set guard $after
    set cost $trial_cost
    set current_means $trial_means
    set kept 1
    incr clock_swaps
    incr swaps
    lappend swap_list [list $name $twin]
    utl::info FLW 928 [format "eor_eco_clock.tcl: %s to %s on the %s clock path, cost %.0f ps2" $name $twin $group $cost]
    break
  }
  if {!$kept} break
}
eor_clock_report "after $clock_swaps swaps" [eor_clock_offsets]
utl::info FLW 929 [format "eor_eco_clock.tcl: guard after, %.1f ps setup through the scan ports at SS, %.1f ps hold at FF" {*}$guard]
