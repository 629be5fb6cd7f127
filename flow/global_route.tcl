# =============================================================================
# global_route.tcl    global routing, congestion and routed timing
# =============================================================================

# Port budgets count from the built tree's mean register arrival.
set ::clock_tree_built 1
set stage_input 4_cts.odb
source flow/load.tcl
source flow/clock_tune.tcl

# Pinned, so that the stage repeats exactly.
set_thread_count 6

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5

# Metal2 is held back most, since crowding it slows detailed routing most.
# Metal1 carries the rails and every cell pin, so little of it is left for
# wires between cells.
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# -----------------------------------------------------------------------------
# Diodes at the SRAM inputs
# -----------------------------------------------------------------------------

# The macro's antenna view counts none of its own Metal2 behind a pin, and
# the kit's deck credits a driver that only a higher metal joins, so a long
# pin-row wire can break the antenna rule while both checks pass. With the
# 0.20 um2 input gate and a 0.2 um wire, a run of about 150 um on one layer
# reaches the ratio of 200. Every macro input whose nearest driver lies over
# 75 um away gets a diode beside its pin, before the router sees the net.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_reach  75.0
set diodes 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set reach 1e9
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lassign [$other getAvgXY] found x y
        set reach [expr {min($reach, (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu))}]
      }
    }
    if {$reach <= $diode_reach} continue
    set diode [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
    $diode setLocation $pin_x $pin_y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
puts "DIODES: $diodes at SRAM inputs over $diode_reach um from their driver"
detailed_placement
global_connect

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------

set report_dir $flow_build/reports
file mkdir $report_dir
set congestion_report $report_dir/congestion.rpt

global_route -congestion_iterations 30 -congestion_report_file $congestion_report -allow_congestion -verbose

# -----------------------------------------------------------------------------
# Congestion hot spots
# -----------------------------------------------------------------------------

# Overflowed cells of the routing grid are counted in tiles of 100 um. The
# router writes the report only where some overflow is left.
set hot_spots [dict create]
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  while {[gets $report line] >= 0} {
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x y]} {
      set key [format "%4d %4d" [expr {int($x / 100) * 100}] [expr {int($y / 100) * 100}]]
      dict incr hot_spots $key
    }
  }
  close $report
}

puts "CONGESTION hot spots, tile corner in um and overflowed grid cells: [dict size $hot_spots] tiles"
foreach {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $hot_spots] 0 39] {
  puts "  $key $count"
}

# -----------------------------------------------------------------------------
# Repair on routed estimates
# -----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "TIMING %s before repair: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
global_connect

# -----------------------------------------------------------------------------
# Antenna repair
# -----------------------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin 10
check_antennas -report_file $report_dir/antenna_global_route.rpt
global_connect

estimate_parasitics -global_routing
write_db $flow_build/5_1_grt.odb

report_design_area
report_clock_skew
report_sram_leads slow
report_sram_leads fast
foreach corner {slow fast} {
  puts [format "TIMING %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

sta::redirect_file_begin $report_dir/global_route_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format end
report_checks -corner slow -path_delay max -fields {slew cap fanout}
report_checks -corner fast -path_delay min -group_path_count 10 -format end
report_checks -corner fast -path_delay min
sta::redirect_file_end

