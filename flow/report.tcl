# =============================================================================
# report.tcl    placed timing at the slow corner in func
# =============================================================================

set stage_input 3_4_place.odb
set stage_sdc   constraints/toyon_pcr_func.sdc
source flow/load.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

check_setup -verbose

set report $flow_build/reports/place_timing.rpt
file mkdir [file dirname $report]

sta::redirect_file_begin $report
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -corner slow -path_delay max -group_path_count 10 -format end
report_checks -corner slow -path_delay max -fields {slew cap fanout}
report_checks -corner fast -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

puts [format "TIMING func: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
