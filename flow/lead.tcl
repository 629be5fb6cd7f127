# =============================================================================
# lead.tcl    one round of SRAM leads and setup on the last extraction
# =============================================================================

# The trim and tune stages judge the SRAM clock leads on the previous stage's
# extraction and then route again, and their own routing moved the leads by
# -0.016 to +0.046 ns afterwards (runs 29, 32 and 33): run 32 read 0.894 ns
# on one macro against 0.9 to 1.0 ns on the final extraction. This stage
# reads the leads on the extraction of its input, which is the layout that
# the final stage writes, sizes the cells of the SRAM clock branches and the
# tree buffers above them, routes the changed nets again and writes a new
# database. The make rule extracts that database in a session of its own and
# runs the next round on it, up to three rounds, so that the last reading is
# taken on the same wires as the clock report's (make clock-report).
#
# A round whose leads all lie within 0.905 to 0.995 ns and whose setup and
# hold slacks are positive changes nothing and writes no database, and the
# rounds end. Once a round changes cells, it aims at 0.92 to 0.98 ns, which
# leaves room for the routing to move a lead.
#
# Setup and hold are repaired here too, on the same extraction. The tune
# stage repairs on estimates for the nets that it changes, and in run 36 its
# estimate of +0.083 ns read -0.089 ns once extracted, on a bank multiplexer
# path whose o21ai_1 and nand3_1 drivers (0.73 and 0.68 ns of slew) have no
# larger size and whose rebuffering failed (RSZ-0075). Pin swaps that the
# repair then chose read +0.082 ns on estimates and -0.036 ns once routed.
# A round with a negative setup slack therefore puts a buf_4 behind every
# driver of a failing path whose slew is over 0.35 ns, and then repairs with
# a 0.05 ns margin by sizing and buffering alone, so that the changes stay
# local. A hold miss at the fast corner gets delay cells. The next round
# reads the result on new wires.
set ::clock_tree_built 1
set lead_input $::env(LEAD_INPUT)
set lead_round $::env(LEAD_ROUND)
set stage_input $lead_input.odb
source flow/load.tcl
source flow/clock_tune.tcl
source flow/reroute.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set report_dir $flow_build/reports
file mkdir $report_dir

set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

read_spef -corner slow $flow_build/$lead_input.slow.spef
read_spef -corner fast $flow_build/$lead_input.fast.spef
set_propagated_clock [all_clocks]

set accept_window {0.905 0.995}
set aim_window    {0.92 0.98}

proc lead_timing {label} {
  foreach corner {slow fast} {
    puts [format "LEAD TIMING %s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# Lead outside the window, summed over every macro, and the distance of each
# macro outside it from the window's middle, which breaks ties.
proc lead_error {leads window} {
  lassign $window low high
  set middle [expr {($low + $high) / 2.0}]
  set outside 0.0
  set distance 0.0
  foreach lead [dict values $leads] {
    set excess [expr {max(0.0, $low - $lead) + max(0.0, $lead - $high)}]
    set outside [expr {$outside + $excess}]
    if {$excess > 0.0} {
      set distance [expr {$distance + abs($lead - $middle)}]
    }
  }
  return [list $outside $distance]
}

proc error_less {a b} {
  lassign $a a_outside a_distance
  lassign $b b_outside b_distance
  if {$a_outside < $b_outside - 1e-4} { return 1 }
  if {$a_outside > $b_outside + 1e-4} { return 0 }
  return [expr {$a_distance < $b_distance - 1e-4}]
}

# The tree buffer that drives a macro's branch
proc branch_tree_buffer {macro} {
  set cells [branch_cells $macro]
  if {[llength $cells] == 0} { return "" }
  foreach iterm [[[[lindex $cells end] findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set tree [$iterm getInst]
      if {[string match sg13g2_buf_* [[$tree getMaster] getName]]} { return $tree }
    }
  }
  return ""
}

# The branch cells of each macro outside the window
proc branch_candidates {leads window} {
  lassign $window low high
  set cells {}
  foreach macro [sram_macros] {
    set lead [dict get $leads [$macro getName]]
    if {$lead >= $low && $lead <= $high} continue
    lappend cells {*}[branch_cells $macro]
  }
  return $cells
}

# One swap at a time, each the one that leaves the least lead outside the
# window over all macros, timed on the extracted parasitics, since a swap
# keeps every net. Returns the swapped cells.
proc size_branches {window} {
  set db [ord::get_db]
  set swapped {}
  set leads [sram_leads slow]
  set now [lead_error $leads $window]
  for {set step 0} {$step < 8 && [lindex $now 0] > 0.0} {incr step} {
    set best ""
    set best_error $now
    foreach cell [branch_candidates $leads $window] {
      set original [$cell getMaster]
      foreach size {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1} {
        if {$size eq [$original getName]} continue
        $cell swapMaster [$db findMaster $size]
        set error [lead_error [sram_leads slow] $window]
        if {[error_less $error $best_error]} {
          set best_error $error
          set best [list $cell $size]
        }
      }
      $cell swapMaster $original
    }
    if {$best eq ""} break
    lassign $best cell size
    set from [[$cell getMaster] getName]
    $cell swapMaster [$db findMaster $size]
    if {$cell ni $swapped} { lappend swapped $cell }
    set leads [sram_leads slow]
    set now [lead_error $leads $window]
    puts [format "LEAD SIZE %s: %s to %s, %.3f ns outside %.3f to %.3f ns" [$cell getName] $from $size \
      [lindex $now 0] {*}$window]
  }
  return $swapped
}

# Masters of every branch cell and tree buffer, to undo a trial
proc clock_masters {} {
  set masters [dict create]
  foreach macro [sram_macros] {
    foreach cell [branch_cells $macro] {
      dict set masters [$cell getName] [list $cell [$cell getMaster]]
    }
    set tree [branch_tree_buffer $macro]
    if {$tree ne ""} {
      dict set masters [$tree getName] [list $tree [$tree getMaster]]
    }
  }
  return $masters
}

proc restore_masters {masters} {
  foreach entry [dict values $masters] {
    lassign $entry cell master
    if {[$cell getMaster] ne $master} { $cell swapMaster $master }
  }
}

# The branch cells first. A macro that they leave outside the window hangs,
# with others, on a tree buffer that moves all of them: in run 32 a buf_16 in
# place of the buf_8 above g_buf[0].g_bank[2] raised that macro from 0.894
# to 0.970 ns and its neighbours by as much, so each size of each such tree
# buffer is judged with the branches under it sized again, and the best trial
# is taken if it leaves less lead outside the window.
proc size_sram_clocks {window} {
  set db [ord::get_db]
  set swapped [size_branches $window]
  set now [lead_error [sram_leads slow] $window]
  if {[lindex $now 0] == 0.0} { return $swapped }
  set trees {}
  dict for {name lead} [sram_leads slow] {
    lassign $window low high
    if {$lead >= $low && $lead <= $high} continue
    set tree [branch_tree_buffer [[ord::get_db_block] findInst $name]]
    if {$tree ne "" && $tree ni $trees} { lappend trees $tree }
  }
  set best ""
  set best_error $now
  foreach tree $trees {
    set original [$tree getMaster]
    foreach size {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} {
      if {$size eq [$original getName]} continue
      set masters [clock_masters]
      $tree swapMaster [$db findMaster $size]
      size_branches $window
      set error [lead_error [sram_leads slow] $window]
      puts [format "LEAD TRIAL %s as %s: %.3f ns outside the window" [$tree getName] $size [lindex $error 0]]
      if {[error_less $error $best_error]} {
        set best_error $error
        set best [list $tree $size]
      }
      restore_masters $masters
    }
  }
  if {$best ne ""} {
    lassign $best tree size
    puts [format "LEAD SIZE %s: %s to %s" [$tree getName] [[$tree getMaster] getName] $size]
    $tree swapMaster [$db findMaster $size]
    lappend swapped $tree
    foreach cell [size_branches $window] {
      if {$cell ni $swapped} { lappend swapped $cell }
    }
  }
  return $swapped
}

# Drivers of a failing path whose output slew is over the limit get a
# sg13g2_buf_4 beside them for every load.
proc buffer_weak_drivers {slew_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set drivers [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
                      -sort_by_slack -corner slow -slack_max 0.0] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} break
      if {![$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      if {[get_property $pin slew_max] > $slew_limit} {
        dict set drivers [pin_name $iterm] [list $iterm [get_property $pin slew_max]]
      }
    }
  }
  dict for {name entry} $drivers {
    lassign $entry iterm slew
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} { lappend loads [sta::find_pin [pin_name $other]] }
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name lead_drive \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    puts [format "LEAD DRIVE %s: %.3f ns of slew, %d loads behind a sg13g2_buf_4" $name $slew [llength $loads]]
  }
  return [dict size $drivers]
}

# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

puts "LEAD ROUND $lead_round on $lead_input"
report_sram_leads slow
report_sram_leads fast
lead_timing before

set leads [sram_leads slow]
set leads_outside [expr {[lindex [lead_error $leads $accept_window] 0] > 0.0}]
set setup_short [expr {[sta::worst_slack -max -corner slow] < 0.0}]
set hold_short  [expr {[sta::worst_slack -min -corner fast] < 0.0}]
if {!$leads_outside && !$setup_short && !$hold_short} {
  puts [format "LEAD ROUND %s: every lead within %.3f to %.3f ns and timing met, nothing changed" \
    $lead_round {*}$accept_window]
  exit 0
}

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
set before [layout_state]

set swapped {}
if {$leads_outside} {
  set swapped [size_sram_clocks $aim_window]
  report_sram_leads slow
}

# Timing repair
if {$setup_short} {
  buffer_weak_drivers 0.35
  repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
}
if {$hold_short || [sta::worst_slack -min -corner fast] < 0.0} {
  repair_timing -hold -hold_margin 0.02
}
lead_timing after

# cells that the repair resized or added join the sized clock cells
foreach inst [$block getInsts] {
  set key [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before inst [$inst getName]] && [dict get $before inst [$inst getName]] eq $key} continue
  if {$inst ni $swapped} { lappend swapped $inst }
}
set nets [changed_nets $before]
if {[llength $nets] == 0} {
  puts "LEAD ROUND $lead_round: neither a size nor the repair changed a net, nothing changed"
  exit 0
}

# Only the resized and new cells move in legalization; every other cell is
# held, so that no other net changes.
set held {}
foreach inst [$block getInsts] {
  if {$inst in $swapped || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set nets [changed_nets $before]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "LEAD ROUND $lead_round: [llength $swapped] cells sized or added, [llength $nets] nets routed again: [lmap net $nets {$net getName}]"
global_route -end_incremental -congestion_report_file $report_dir/lead_${lead_round}_congestion.rpt

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_args [list -output_drc $report_dir/lead_${lead_round}_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
filler_placement $fillers
global_connect

set rounds 0
while {[check_antennas -report_file $report_dir/lead_${lead_round}_antenna_$rounds.rpt] && $rounds < 3} {
  remove_fillers
  repair_antennas -ratio_margin 10
  filler_placement $fillers
  global_connect
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $report_dir/lead_${lead_round}_antenna.rpt

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted] > 0} {
  error "LEAD: [llength $unrouted] nets without a wire: [lrange $unrouted 0 9]"
}

write_db $flow_build/5_6_lead_$lead_round.odb
