# PLACED TIMING
# The constraints carry the on-chip variation. Setup is read at the slow
# corner and hold at the fast one.
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/placed_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew fanout} > $report
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report
report_check_types -scenes slow -max_delay -format slack_only >> $report
report_check_types -scenes fast -min_delay -format slack_only >> $report
report_tns -max >> $report
report_tns -min >> $report
report_design_area >> $report
report_checks -path_delay max -scenes slow -group_path_count 5000 -format end \
  > $::env(REPORTS_DIR)/placed_endpoints.rpt

# DEF FOR OTHER TOOLS
write_def $::env(RESULTS_DIR)/3_place.def
