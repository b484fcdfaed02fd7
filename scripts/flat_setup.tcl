# SETTINGS
# They come from the environment (FLAT_*), which scripts/flat_timing.py fills in.
proc flat_fail {message} {
  puts "FLAT ERROR $message"
  exit 1
}

proc flat_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  flat_fail "$name is not set"
}

proc flat_file {name} {
  set path [flat_setting $name]
  if {![file readable $path]} {
    flat_fail "$name: cannot read $path"
  }
  return $path
}

set flat_instances [flat_setting FLAT_INSTANCES "u_slice0 u_slice1 u_slice2 u_slice3"]
set flat_parasitics [flat_setting FLAT_PARASITICS 1]
set flat_propagated [flat_setting FLAT_PROPAGATED 1]

# LIBERTY
# The kit's Liberty puts timing groups on some output pins, which OpenSTA warns about for every one.
suppress_msg 1212
foreach path [flat_setting FLAT_LIBERTY] {
  if {![file readable $path]} {
    flat_fail "cannot read Liberty $path"
  }
  read_liberty $path
}

# NETLISTS
read_verilog [flat_file FLAT_SLICE_NETLIST]
read_verilog [flat_file FLAT_TOP_NETLIST]
if {![link_design eor_top]} {
  flat_fail "eor_top does not link"
}

set unbound {}
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf]} continue
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unbound "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $unbound]} {
  flat_fail "[llength $unbound] instances have no Liberty cell, first [lindex $unbound 0]"
}
foreach name $flat_instances {
  set instance [get_cells -quiet $name]
  if {$instance eq "" || [$instance is_leaf] || [get_property $instance ref_name] ne "eor_slice"} {
    flat_fail "$name is not an instance of the slice netlist's eor_slice"
  }
}
puts "FLAT INFO leaf instances [expr {[llength [get_cells -hierarchical *]] - [llength $flat_instances]}]"

# PARASITICS
# Each slice copy takes the same SPEF under its own path.
if {$flat_parasitics} {
  read_spef [flat_file FLAT_TOP_SPEF]
  set slice_spef [flat_file FLAT_SLICE_SPEF]
  foreach name $flat_instances {
    read_spef -path $name $slice_spef
  }
}

# CONSTRAINTS
# The SDC's port budgets count from the mean clock arrival, which needs the tree marked as built.
if {$flat_propagated} {
  set ::clock_tree_built 1
}
# The top's port budgets count from the mean arrival at the top's own registers, as in the top's
# sign-off, where the slices are blocks. Read flat, the SDC's at_mean_arrival would average the
# slices' registers in too and move the reference some 20 ps later, so a copy of the SDC takes
# the mean over the top's registers only.
proc flat_top_mean_arrival {clock} {
  global flat_instances
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  set top_pins {}
  set sums {}
  dict for {pin corners} $pins {
    set instance [lindex [split [sta::get_full_name $pin] /] 0]
    if {$instance in $flat_instances} continue
    dict set top_pins $pin $corners
    dict for {corner time} $corners {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $time}]
    }
  }
  if {![dict size $top_pins]} {
    flat_fail "no register of the top on $name"
  }
  set top_means [dict map {corner sum} $sums {expr {$sum / [dict size $top_pins]}}]
  set ranked {}
  dict for {pin corners} $top_pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set offset 0.0
    dict for {corner time} [dict get $rising $name] {
      set offset [expr {max($offset, abs($time - [dict get $top_means $corner]))}]
    }
    lappend ranked [list $offset [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    flat_fail "every register of the top on $name is clocked inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset label pin
  puts "FLAT INFO reference of $name $label, mean of [dict size $top_pins] top registers"
  return [list -clock $name -reference_pin $pin]
}

set sdc_text [read [set sdc_file [open [flat_file FLAT_SDC]]]]
close $sdc_file
set references [regsub -all {\[at_mean_arrival } $sdc_text {[flat_top_mean_arrival } sdc_text]
if {!$references} {
  flat_fail "[flat_setting FLAT_SDC] has no at_mean_arrival"
}
set sdc_copy [file join [flat_setting FLAT_OUT] [file tail [flat_setting FLAT_SDC]]]
set sdc_file [open $sdc_copy w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
read_sdc $sdc_copy
if {$flat_propagated} {
  set_propagated_clock [all_clocks]
}

# The top's SDC does not know the slices' fakerams. Their typical-only view keeps the slice
# SDC's 10% derate here too.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# A driver without parasitics is allowed only where nothing loads it (an unused port or a
# tree's dummy load).
if {$flat_parasitics} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend missing $name
      continue
    }
    # The pin itself comes back too, so a loaded driver has more than one.
    if {[llength [get_fanout -from $pin -pin_levels 1 -flat]] > 1} {
      lappend missing $name
    }
  }
  puts "FLAT INFO loaded_drivers_without_parasitics [llength $missing] [lrange $missing 0 4]"
  if {[regexp {Found (\d+) partially unannotated} $annotation -> partial] && $partial > 0} {
    flat_fail "$partial drivers are only partly annotated"
  }
  if {[llength $missing]} {
    flat_fail "[llength $missing] loaded drivers have no parasitics, first [lindex $missing 0]"
  }
}
