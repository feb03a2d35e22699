# STAGE TIMING
# Setup is read at the slow corner and hold at the fast one, as after
# placement. The clock pins of memories and hardened blocks are listed beside
# the mean register arrival, which leaves them out.
proc report_stage_timing { stage } {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  set report $::env(REPORTS_DIR)/${stage}_timing.rpt
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew fanout} > $report
  report_checks -path_delay min -scenes fast -group_path_count 5 >> $report
  report_check_types -scenes slow -max_delay -format slack_only >> $report
  report_check_types -scenes fast -min_delay -format slack_only >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_tns -max >> $report
  report_tns -min >> $report
  report_design_area >> $report
  report_checks -path_delay max -scenes slow -group_path_count 5000 -format end \
    > $::env(REPORTS_DIR)/${stage}_endpoints.rpt

  set channel [open $report a]
  foreach corner {slow fast} {
    puts $channel [format "mean register clock arrival %s %.3f" $corner [mean_clock_arrival clk $corner]]
  }
  foreach pin [get_pins -of_objects [get_cells -filter "is_memory"] -filter "is_clock"] {
    foreach corner {slow fast} {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        puts $channel [format "memory clock %s %s %.3f" [get_full_name $pin] $corner [expr {($early + $late) / 2}]]
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [get_cells [$inst getName]]
    if {![[$inst getMaster] isBlock] || [get_property $cell is_memory]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      foreach corner {slow fast} {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
          puts $channel [format "block clock %s %s %.3f" [get_full_name $pin] $corner [expr {($early + $late) / 2}]]
        }
      }
    }
  }
  close $channel
}
