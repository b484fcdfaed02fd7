source [file join [file dirname [info script]] flat_setup.tcl]

set out_dir [flat_setting FLAT_OUT]
file mkdir $out_dir

# SLACK
set ps [expr {1e-12}]
foreach {label side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] / $ps}]
  set total [expr {[sta::total_negative_slack_cmd $side] / $ps}]
  puts [format "FLAT SLACK %s_wns_ps %.1f" $label $worst]
  puts [format "FLAT SLACK %s_tns_ps %.1f" $label $total]
}
foreach {label side} {setup max hold min} {
  set file [file join $out_dir worst_$label.rpt]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} > $file
}

# BOUNDARY PATHS
# The worst setup path through every data pin of every slice copy, as a plain report for the
# driver to split between the levels. The clock pin and the scan enable carry no data path. The
# .pins file lists each pin with its number of paths, in the order of the report.
if {[flat_setting FLAT_BOUNDARY 0]} {
  sta::set_report_path_format full
  sta::set_report_path_no_split 1
  # Input pins are shown too, so the first pin inside a slice is its load on the crossing net.
  sta::set_report_path_fields 1 0 0 0 0 0 0 0
  foreach name $flat_instances {
    foreach direction {input output} {
      # A search frees the path ends of the one before, so each is written out at once.
      set pin_list [open [file join $out_dir $name.$direction.pins] w]
      set pin_count 0
      set path_count 0
      sta::redirect_file_begin [file join $out_dir $name.$direction.rpt]
      foreach pin [get_pins $name/*] {
        if {[get_property $pin direction] ne $direction} continue
        if {[string range [get_full_name $pin] [string length $name/] end] in {core_clk scan_en}} continue
        incr pin_count
        set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
        puts $pin_list "[get_full_name $pin] [llength $ends]"
        if {[llength $ends]} {
          sta::report_path_ends $ends
          incr path_count [llength $ends]
        }
      }
      sta::redirect_file_end
      close $pin_list
      puts "FLAT BOUNDARY $name $direction pins $pin_count paths $path_count"
    }
  }
}

puts "FLAT DONE"
