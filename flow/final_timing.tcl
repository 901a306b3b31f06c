# PARASITICS PER CORNER
# The stock report reads the extracted SPEF once. Read for each corner it gives sign-off's hold at
# the fast corner.
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# REPORTS
set report $::env(REPORTS_DIR)/6_final_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes slow -format end -group_path_count 10 >> $report
report_checks -path_delay min -scenes fast -format end -group_path_count 10 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_latency -scenes slow >> $report
report_clock_latency -scenes fast >> $report
report_clock_skew -setup -scenes slow >> $report
report_clock_skew -hold -scenes fast >> $report
utl::info FLW 971 "final timing per corner written to $report"
