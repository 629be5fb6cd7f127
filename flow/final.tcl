# =============================================================================
# final.tcl    final database, netlist and extracted parasitics
# =============================================================================

set ::clock_tree_built 1
set stage_input 5_7_order.odb
source flow/load.tcl
source flow/clock_tune.tcl

set report_dir $flow_build/reports
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Database, layout and netlist
# -----------------------------------------------------------------------------

# A net inside a port buffer may still carry the port's name, as after
# buffer_ports in the placement stage, and would be written as the port bit
# itself, so it is renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    $net rename "[$net getName]_inner"
    incr renamed
  }
}
puts "FINAL: $renamed nets with a port's name renamed"

# Extraction drops the router's patches, so every layout view is written first.
write_db      $flow_build/6_final.odb
write_def     $flow_build/6_final.def
write_verilog $flow_build/6_final.v
write_verilog -include_pwr_gnd $flow_build/6_final_pg.v

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The kit's extraction rules hold one nominal corner. The slow and fast
# views are scaled by 11%, as the sign-off extraction is.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $flow_build/6_final_typ.spef
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef $flow_build/6_final_slow.spef
adjust_rc -res_factor 0.89 -cc_factor 0.89 -gndc_factor 0.89
write_spef $flow_build/6_final_fast.spef

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

read_spef -corner slow $flow_build/6_final_slow.spef
read_spef -corner fast $flow_build/6_final_fast.spef
set_propagated_clock [all_clocks]

report_design_area
report_sram_leads slow
report_sram_leads fast
foreach corner {slow fast} {
  puts [format "TIMING %s (extracted): setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

sta::redirect_file_begin $report_dir/final_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format end
report_checks -corner slow -path_delay max -fields {slew cap fanout}
report_checks -corner fast -path_delay min -group_path_count 10 -format end
report_checks -corner fast -path_delay min
sta::redirect_file_end
