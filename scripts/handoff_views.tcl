# SESSION
# One corner a session, as sign-off times it. With both corners loaded, the register nearest the
# mean at SS and FF together differs from sign-off's at either corner, and setup read up to 3.5 ps
# off sign-off's (rebuild-13).
set corner $::env(EOR_HANDOFF_CORNER)
foreach lib $::env([dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set source_sdc $::env(EOR_HANDOFF_SDC)
set source_name [file join {*}[lrange [file split $source_sdc] end-2 end]]
set script_name [file join {*}[lrange [file split [info script]] end-1 end]]
set root [file dirname [file dirname [file dirname $source_sdc]]]

# CONSTRAINTS AS SIGN-OFF READS THEM
# Sign-off sets no flow switch and reads the SDC with the tree built.
foreach name [array names ::env EOR_SCAN_EN_FREE] { unset ::env($name) }
set ::clock_tree_built 1
source $source_sdc

# REFERENCE REGISTERS
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

foreach clock [all_clocks] {
  set name [get_name $clock]
  set pin [lindex [at_mean_arrival $name] end]
  set arrival [lindex [dict values [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $name]] 0]
  set reference($name) [get_full_name $pin]
  set reference_note($name) "[ps $arrival] ps against a mean of [format %.1f [mean_clock_arrival $name]] ps"
  utl::info FLW 964 "handoff_views.tcl: $name counts from $reference($name), $reference_note($name)"
}

# SDC TEXT
proc parse_sdc {text} {
  set items {}
  set pending ""
  foreach line [split $text \n] {
    if {$pending ne ""} {
      append pending \n $line
      if {[info complete $pending\n]} {
        lappend items [list command $pending]
        set pending ""
      }
      continue
    }
    set trimmed [string trim $line]
    if {$trimmed eq ""} {
      lappend items [list blank ""]
    } elseif {[string index $trimmed 0] eq "#"} {
      lappend items [list comment $trimmed]
    } elseif {[info complete $trimmed\n]} {
      lappend items [list command $trimmed]
    } else {
      set pending $trimmed
    }
  }
  return $items
}

proc dedent {text} {
  set lines [split [string trim $text \n] \n]
  set indent 1000
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    regexp {^ *} $line spaces
    set indent [expr {min($indent, [string length $spaces])}]
  }
  join [lmap line $lines { string range $line $indent end }] \n
}

proc wrap {text} {
  set lines {}
  set line "#"
  foreach word [split $text " "] {
    if {$word eq ""} continue
    if {[string length "$line $word"] > 100} {
      lappend lines $line
      set line "#"
    }
    append line " " $word
  }
  lappend lines $line
  return $lines
}

proc is_header {line} { regexp {^# [A-Z][A-Z0-9 -]*$} $line }

# A paragraph above a flow switch says why the flow differs. Only its sentences that name neither
# the flow nor sign-off describe the constraint itself.
proc plain_sentences {paragraph} {
  set text [join [lmap line $paragraph { string range $line 2 end }] " "]
  set kept {}
  foreach sentence [split [regsub -all {\.\s+} $text ".\n"] \n] {
    if {[regexp -nocase {flow|sign-off|::env|EOR_} $sentence]} continue
    lappend kept $sentence
  }
  if {![llength $kept]} { return {} }
  wrap [join $kept " "]
}

proc has_command {lines} {
  foreach line $lines {
    if {$line ne "" && [string index $line 0] ne "#"} { return 1 }
  }
  return 0
}

proc handoff_lines {items} {
  upvar #0 arrival_options arrival_options
  set out {}
  set paragraph {}
  foreach item $items {
    lassign $item kind text
    if {$kind eq "comment"} {
      if {[is_header $text]} {
        lappend out {*}$paragraph $text
        set paragraph {}
      } else {
        lappend paragraph $text
      }
      continue
    }
    if {$kind eq "blank"} {
      lappend out {*}$paragraph ""
      set paragraph {}
      continue
    }

    # The sourced arrival procedures are no part of the hand-off.
    if {[regexp {^source\s} $text]} continue

    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]$} $text -> variable clock]} {
      set options "-clock $clock -reference_pin \[get_pins \{$::reference($clock)\}\]"
      dict set arrival_options $variable $options
      lappend out {*}$paragraph
      if {[string match "#*" [lindex $out end]] && ![is_header [lindex $out end]]} { lappend out "" }
      lappend out {*}[wrap "Delays on $clock count from the clock pin of\
        [file dirname $::reference($clock)], the register that lies nearest the mean clock arrival of all\
        registers at $::corner, at $::reference_note($clock)."]
      set paragraph {}
      continue
    }

    if {[regexp {^if\s} $text]} {
      set words [lrange $text 1 end]
      set body ""
      while {[llength $words]} {
        set condition [lindex $words 0]
        if {![string match *::env(* $condition]} {
          error "handoff_views.tcl: $::source_name has a condition on more than a flow switch: $condition"
        }
        if {[uplevel #0 [list expr $condition]]} {
          set body [lindex $words 1]
          break
        }
        set words [lrange $words 2 end]
        if {[lindex $words 0] eq "elseif"} {
          set words [lrange $words 1 end]
        } elseif {[lindex $words 0] eq "else"} {
          set body [lindex $words 1]
          break
        }
      }
      set branch [handoff_lines [parse_sdc [dedent $body]]]
      if {[has_command $branch]} {
        lappend out {*}[plain_sentences $paragraph] {*}$branch
      }
      set paragraph {}
      continue
    }

    dict for {variable options} $arrival_options {
      set text [string map [list "{*}\$$variable" $options] $text]
    }
    if {[string first "{*}" $text] >= 0} {
      error "handoff_views.tcl: $::source_name expands a list the hand-off cannot resolve: $text"
    }
    lappend out {*}$paragraph $text
    set paragraph {}
  }
  lappend out {*}$paragraph
  return $out
}

# SIGN-OFF'S OWN SETTINGS
# Sign-off propagates every clock after the SDC and times on-chip variation. The hand-off says so,
# since the integrator's timer reads nothing else.
proc add_settings {lines} {
  set last_clock -1
  set first_derate -1
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[string match create_clock* $line]} { set last_clock $index }
    if {$first_derate < 0 && [string match set_timing_derate* $line]} { set first_derate $index }
  }
  if {$first_derate >= 0} {
    while {$first_derate > 0 && [string match "#*" [lindex $lines $first_derate-1]]
           && ![is_header [lindex $lines $first_derate-1]]} {
      incr first_derate -1
    }
    set lines [linsert $lines $first_derate "set_operating_conditions -analysis_type on_chip_variation"]
  }
  if {$last_clock >= 0} {
    set lines [linsert $lines [expr {$last_clock + 1}] "set_propagated_clock \[all_clocks\]"]
  }
  return $lines
}

# Sections left with no command go, and runs of blank lines close up.
proc tidy {lines} {
  set sections {}
  set section {}
  foreach line $lines {
    if {[is_header $line]} {
      lappend sections $section
      set section {}
    }
    lappend section $line
  }
  lappend sections $section
  set out {}
  foreach section $sections {
    if {![has_command $section] && [is_header [lindex $section 0]]} continue
    foreach line $section {
      if {$line eq "" && ([llength $out] == 0 || [lindex $out end] eq "")} continue
      if {[is_header $line] && [llength $out] && [lindex $out end] ne ""} { lappend out "" }
      lappend out $line
    }
  }
  while {[llength $out] && [lindex $out end] eq ""} { set out [lrange $out 0 end-1] }
  return $out
}

# HAND-OFF SDC
set stream [open $source_sdc]
set source_text [read $stream]
close $stream
set arrival_options {}
set lines [tidy [add_settings [handoff_lines [parse_sdc $source_text]]]]
set stream [open $::env(EOR_HANDOFF_OUT).new w]
puts $stream "# Generated by $script_name from $source_name for the $corner corner."
puts $stream "# The reference registers were chosen at $corner, so this file is for $corner only."
puts $stream ""
puts $stream [join $lines \n]
close $stream
file rename -force $::env(EOR_HANDOFF_OUT).new $::env(EOR_HANDOFF_OUT)
utl::info FLW 965 "handoff_views.tcl: wrote $::env(EOR_HANDOFF_OUT)"

if {![info exists ::env(EOR_HANDOFF_BUDGETS)] || $::env(EOR_HANDOFF_BUDGETS) eq ""} { exit }

# PORT BUDGETS
# The timer's own account of the constraints, in ps and fF, read back port by port.
set_cmd_units -time ps -capacitance fF
set effective [file tempfile effective_name .sdc]
close $effective
write_sdc -no_timestamp -digits 3 $effective_name
set stream [open $effective_name]
set effective_text [string map [list "\\\n" " "] [read $stream]]
close $stream
file delete $effective_name

set budgets {}
foreach line [split $effective_text \n] {
  if {![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port]} continue
  if {[regexp {^set_(input|output)_delay (\S+) .*-(min|max)} $line -> direction value side]} {
    dict set budgets $port $side $value
  } elseif {[regexp {^set_driving_cell -lib_cell (\S+)} $line -> cell]} {
    dict set budgets $port drive $cell
  } elseif {[regexp {^set_load -pin_load (\S+)} $line -> load]} {
    dict set budgets $port load [format %g $load]
  }
}

set clock_ports [lmap source [get_property [get_clocks core_clk] sources] { get_full_name $source }]
set period [format %g [get_property [get_clocks core_clk] period]]
regexp {set_clock_uncertainty -setup (\S+) core_clk} $effective_text -> uncertainty
set uncertainty [format %g $uncertainty]
set groups {}
foreach port [lsort -dictionary [dict keys $budgets]] {
  if {$port in $clock_ports} continue
  set direction [get_property [get_ports $port] direction]
  set base [regsub {\[\d+\]$} $port ""]
  set group [expr {[string first _ $base] > 0 ? "[lindex [split $base _] 0]_*" : $base}]
  set values {}
  foreach field {max min drive load} {
    lappend values [expr {[dict exists $budgets $port $field] ? [dict get $budgets $port $field] : "-"}]
  }
  set key [list $group $direction {*}$values]
  dict lappend groups $key $port
}

# Buses are written as ranges, single ports by name.
proc members {ports} {
  set buses {}
  foreach port $ports {
    if {[regexp {^(.*)\[(\d+)\]$} $port -> base bit]} {
      dict lappend buses $base $bit
    } else {
      dict set buses $port {}
    }
  }
  set words {}
  dict for {base bits} $buses {
    if {[llength $bits]} {
      set bits [lsort -integer $bits]
      lappend words "$base\[[lindex $bits end]:[lindex $bits 0]\]"
    } else {
      lappend words $base
    }
  }
  return [join [lsort -dictionary $words] " "]
}

set table [list [list Group Direction Ports Bits "Max (ps)" "Min (ps)" "Slice share (ps)" "Driving cell" "Load (fF)"]]
dict for {key ports} $groups {
  lassign $key group direction max min drive load
  set share [expr {$max eq "-" ? "-" : [format %g [expr {$period - $uncertainty - $max}]]}]
  if {$direction eq "input"} { set load - } else { set drive - }
  lappend table [list [expr {[llength [lsort -unique [lmap port $ports { regsub {\[\d+\]$} $port "" }]]] > 1 ? $group : [regsub {\[\d+\]$} [lindex $ports 0] ""]}] \
    $direction [members $ports] [llength $ports] [format %g $max] [format %g $min] $share $drive $load]
}

proc table_lines {rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if {[dict exists $widths $column]} { set width [expr {max($width, [dict get $widths $column])}] }
      dict set widths $column $width
      incr column
    }
  }
  set lines {}
  foreach row $rows {
    set column 0
    set line ""
    foreach cell $row {
      append line [format "%-*s" [expr {[dict get $widths $column] + 2}] $cell]
      incr column
    }
    lappend lines [string trimright $line]
  }
  return $lines
}

# CLOCK INSERTION
# Each timing view carries the earliest and latest register arrival as clock tree paths, and the
# abstract run logs the mean, by which the top drives every slice clock pin early.
proc clock_tree_paths {liberty} {
  set stream [open $liberty]
  set text [read $stream]
  close $stream
  set found {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\)} $side]
    if {![regexp $pattern $text -> value]} {
      error "handoff_views.tcl: $liberty has no $side clock tree path"
    }
    lappend found [format %.1f $value]
  }
  return $found
}

proc logged_insertion {view} {
  set log $::env(LOG_DIR)/7_abstract_$view.log
  set stream [open $log]
  set text [read $stream]
  close $stream
  if {![regexp "$view insertion delay of core_clk (\\S+) ps" $text -> value]} {
    error "handoff_views.tcl: $log gives no insertion delay"
  }
  return $value
}

set design [current_design]
set insertion [list [list Corner View "Earliest (ps)" "Latest (ps)" "Mean (ps)"]]
foreach {corner view} {SS slow FF fast} {
  lassign [clock_tree_paths $::env(RESULTS_DIR)/${design}_$view.lib] earliest latest
  lappend insertion [list $corner ${design}_$view.lib $earliest $latest [logged_insertion $view]]
}

# LIBERTY VIEWS
set stream [open $root/flow/scripts/eor_budget_view.py]
set budget_script [read $stream]
close $stream
regexp {SLICE_SHARE_PS = ([\d.]+)} $budget_script -> slice_share
regexp {CLOCK_TERMS_PS = ([\d.]+)} $budget_script -> clock_terms
set views [list [list View Corner Use]]
foreach {view corner} {slow SS fast FF typical TT} {
  lappend views [list ${design}_$view.lib $corner "Timing view, read by sign-off and by the integrator's timer"]
}
lappend views [list ${design}_slow_budget.lib SS "Budget view for the top's own flow, not for timing sign-off"]

set stream [open $::env(EOR_HANDOFF_BUDGETS).new w]
puts $stream "# Generated by $script_name from $source_name and the $design timing views.

# PORT BUDGETS
[join [wrap "Input and output delays of $design at the functional period of $period ps, as sign-off\
  reads them. At each corner they count from the clock pin of the register nearest the mean clock\
  arrival there, which that corner's hand-off SDC names. The slice share is what is left of the\
  period after the outside delay and $uncertainty ps of setup uncertainty. One set of budgets serves\
  all four placements u_slice0 to u_slice3 in both orientations, since they are one hardened block\
  and each slice clock pin is driven early by the same insertion delay."] \n]

[join [table_lines $table] \n]

# CLOCK INSERTION
[join [wrap "The earliest and latest register arrivals are the clock tree paths of the timing views.\
  The mean is the register arrival that the abstract run logs, by which the top drives each slice\
  clock pin early at that corner."] \n]

[join [table_lines $insertion] \n]

# LIBERTY VIEWS
[join [wrap "The timing views are written one corner a session from the routed slice. The budget view\
  is the slow view with every setup arc and clock-to-output arc raised so that the slice takes its\
  whole [format %g $slice_share] ps share plus [format %g $clock_terms] ps of clock terms. The top's flow\
  reads it at SS, so that repair holds the top to its own share."] \n]

[join [table_lines $views] \n]"
close $stream
file rename -force $::env(EOR_HANDOFF_BUDGETS).new $::env(EOR_HANDOFF_BUDGETS)
utl::info FLW 966 "handoff_views.tcl: wrote $::env(EOR_HANDOFF_BUDGETS)"
