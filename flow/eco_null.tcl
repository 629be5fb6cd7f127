# =============================================================================
# eco_null.tcl    the ECO stage's routing on the base database, with no change
# =============================================================================

# The routing steps and settings of flow/eco_metal.tcl without its hold of
# the untouched nets, run on the released final database with nothing
# edited. make eco-nets then lists the nets that the router takes again on
# its own, anywhere on the die, which is why the ECO stage holds every net
# that it did not touch as fixed wiring (flow/hold_wires.tcl).

set ::clock_tree_built 1
set stage_input base.odb
source flow/load.tcl

# Four threads, pinned, as in the ECO stage.
set_thread_count 4

set report_dir $flow_build/reports
file mkdir $report_dir

set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_null_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1

set channel [open $report_dir/eco_metal.rpt w]
puts $channel "nets routed again: 0"
close $channel

write_def $flow_build/6_final.def
