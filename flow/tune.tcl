# =============================================================================
# tune.tcl    last tuning on the trim stage's extraction
# =============================================================================

# The trim stage judges the SRAM pins, the SRAM clock leads and the repairs on
# the ECO stage's extraction, and then edits and routes again some 2,700
# nets. Its repair sees its own new nets without extracted wires, so it drove
# pin-row nets of the side macros from small buffers 200 to 450 um away
# (0.88 ns of slew at the SRAM pins against 0.5952 ns, 2.5 ns on a test
# enable net, sign-off run 10), and the rerouted clock branches moved two
# SRAM leads below 0.9 ns. This stage reads the trim stage's own extraction,
# in which every net has its routed wire, and corrects what it finds mostly by
# cell sizes, which keep every net and so stay timed on extracted wires.
set ::clock_tree_built 1
set stage_input 5_4_trim.odb
source flow/load.tcl
source flow/clock_tune.tcl
source flow/reroute.tcl
source flow/sram_pins.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]
set report_dir $flow_build/reports
file mkdir $report_dir

set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The trim stage was extracted in a session of its own (extract.tcl).
read_spef -corner slow $flow_build/5_4_trim.slow.spef
read_spef -corner fast $flow_build/5_4_trim.fast.spef
set_propagated_clock [all_clocks]

set before [layout_state]

foreach corner {slow fast} {
  puts [format "TUNE TIMING %s before: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

# Incremental routing follows only the nets that change after it starts, so
# it starts ahead of the first edit. A bus chain step inserted before it was
# left unrouted in run 12.
remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# SRAM clock leads
# -----------------------------------------------------------------------------

report_sram_leads slow
set swapped [trim_sram_leads]

# A macro that the sizes of its own branch cannot bring into the window
# hangs, with others, on a tree buffer whose load the trim stage's pin
# buffers and routing made heavier. In run 29, clkbuf_2_2_1 (a buf_8, 0.197
# ns of slew) drove the branches of three macros that read 0.916, 0.890 and
# 0.882 ns on the final extraction after their branch cells had taken their
# best sizes; as a buf_16 it led them by 0.067 to 0.069 ns more (0.985,
# 0.957 and 0.949 ns). Each such tree buffer takes the size that leaves the
# least lead outside 0.91 to 0.99 ns over every macro, timed on the
# extracted parasitics, since a swap keeps every net, and the branch cells
# are then sized again.
proc sram_window_error {} {
  set error 0.0
  foreach lead [dict values [sram_leads slow]] {
    set error [expr {$error + max(0.0, 0.91 - $lead) + max(0.0, $lead - 0.99)}]
  }
  return $error
}

proc trim_sram_trees {} {
  set db [ord::get_db]
  set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
  set swapped {}
  set tried {}
  foreach macro [sram_macros] {
    set name [$macro getName]
    set lead [dict get [sram_leads slow] $name]
    if {$lead >= 0.91 && $lead <= 0.99} continue
    set cells [branch_cells $macro]
    if {[llength $cells] == 0} continue
    set tree ""
    foreach iterm [[[[lindex $cells end] findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set tree [$iterm getInst] }
    }
    if {$tree eq "" || $tree in $tried || ![string match sg13g2_buf_* [[$tree getMaster] getName]]} continue
    lappend tried $tree
    set original [$tree getMaster]
    set best_size ""
    set best_error [sram_window_error]
    set start_error $best_error
    foreach size $sizes {
      if {$size eq [$original getName]} continue
      $tree swapMaster [$db findMaster $size]
      set error [sram_window_error]
      if {$error < $best_error - 1e-6} {
        set best_error $error
        set best_size $size
      }
    }
    $tree swapMaster $original
    if {$best_size eq ""} {
      puts [format "SRAM TREE %s: no size of %s brings the leads nearer the window" $name [$tree getName]]
      continue
    }
    $tree swapMaster [$db findMaster $best_size]
    lappend swapped $tree
    puts [format "SRAM TREE %s: %s %s to %s, leads outside the window %.3f to %.3f ns" $name [$tree getName] \
      [$original getName] $best_size $start_error $best_error]
  }
  return $swapped
}

set tree_swaps [trim_sram_trees]
if {[llength $tree_swaps] > 0} {
  lappend swapped {*}$tree_swaps {*}[trim_sram_leads]
}
report_sram_leads slow

# -----------------------------------------------------------------------------
# Bus clock at the crossings
# -----------------------------------------------------------------------------

# Every path between clk and s_axi_aclk is timed, and the two trees are held
# within 0.3 ns of each other at every register pair that such a path joins
# (make clock-report). The bus tree's root delay was set at the tree stage to
# the mean arrival of all clk registers, but the clk registers at the
# crossings (the sequencer's status and the core reset synchronizer) sit on
# the late side of the clk tree, up to 0.43 ns after the bus registers in
# run 10. The sizes of the bus root's delay chain move the whole bus tree;
# the chain's cells take, one swap at a time, the size that brings the worst
# pair nearest to zero.
proc register_clock_pins {} {
  set pins [dict create]
  dict for {clock registers} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $registers {
      dict set pins [sta::get_full_name $pin] [list $clock $pin]
    }
  }
  return $pins
}

# {clk pin, s_axi_aclk pin} of each register pair that a timed path joins
proc crossing_pairs {} {
  set registers [register_clock_pins]
  set pairs [dict create]
  foreach {launch capture} {s_axi_aclk clk clk s_axi_aclk} {
    set path_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min \
      -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint -corner slow]
    foreach path_end $path_ends {
      set pins [[$path_end path] pins]
      if {[[lindex $pins 0] is_top_level_port]} continue
      set end_clock_pin "[sta::get_full_name [[lindex $pins 0] instance]]/CLK"
      if {![dict exists $registers $end_clock_pin]} continue
      lassign [dict get $registers $end_clock_pin] end_clock end_pin
      if {$end_clock ne $capture} continue
      foreach pin [lrange $pins 1 end] {
        set name [sta::get_full_name $pin]
        if {[dict exists $registers $name] && [lindex [dict get $registers $name] 0] eq $launch} {
          set start_pin [lindex [dict get $registers $name] 1]
          if {$launch eq "clk"} {
            dict set pairs [list $name $end_clock_pin] [list $start_pin $end_pin]
          } else {
            dict set pairs [list $end_clock_pin $name] [list $end_pin $start_pin]
          }
          break
        }
      }
    }
  }
  return [dict values $pairs]
}

proc slow_arrival {pin clock} {
  return [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock slow] * 1e9}]
}

# Lowest and highest arrival of the bus register less the clk register, in ns
proc crossing_range {pairs} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  set values {}
  foreach pair $pairs {
    lassign $pair clk_pin bus_pin
    foreach {pin clock} [list $clk_pin clk $bus_pin s_axi_aclk] {
      if {![dict exists $arrivals $pin]} {
        dict set arrivals $pin [slow_arrival $pin $clock]
      }
    }
    lappend values [expr {[dict get $arrivals $bus_pin] - [dict get $arrivals $clk_pin]}]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc crossing_worst {pairs} {
  lassign [crossing_range $pairs] low high
  return [expr {max(abs($low), abs($high))}]
}

set pairs [crossing_pairs]
if {[llength $pairs] == 0} { error "TUNE: no register pair between clk and s_axi_aclk" }
proc bus_chain {} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match bus_balance_* [$inst getName]]} { lappend chain $inst }
  }
  if {[llength $chain] == 0} { error "TUNE: no bus clock delay chain (bus_balance_*)" }
  return $chain
}
puts [format "CROSSINGS: %d register pairs, bus less clk %.3f to %.3f ns, %d chain cells" \
  [llength $pairs] {*}[crossing_range $pairs] [llength [bus_chain]]]

# The chain moves every bus register at once, so it cannot close pairs whose
# clk registers spread more than 0.6 ns. In run 24 the record registers
# (u_result/res_data, behind the record gate) took their clock at 3.31 ns
# and the sequencer's status flops at up to 3.79 ns, so the pairs spanned
# 0.60 ns (bus less clk -0.398 to +0.206 ns here, -0.337 to +0.249 ns at
# sign-off). While the span exceeds 0.48 ns, the clk registers of the pairs
# within 0.1 ns of the highest value, the earliest clk registers, take a
# clock buffer for each leaf net that drives them, beside them; the chain
# then centres the pairs, and the repairs below time every path through the
# delayed registers.
set span_limit       0.48
set crossing_buffers 0
for {set round 0} {$round < 2} {incr round} {
  lassign [crossing_range $pairs] low high
  if {$high - $low <= $span_limit} break
  set leaf_loads [dict create]
  set seen [dict create]
  foreach pair $pairs {
    lassign $pair clk_pin bus_pin
    set value [expr {[slow_arrival $bus_pin s_axi_aclk] - [slow_arrival $clk_pin clk]}]
    if {$value < $high - 0.1} continue
    set iterm [sta::sta_to_db_pin $clk_pin]
    if {[dict exists $seen $iterm]} continue
    dict set seen $iterm 1
    dict lappend leaf_loads [[$iterm getNet] getName] $iterm
  }
  dict for {name iterms} $leaf_loads {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lappend pins [sta::find_pin [pin_name $iterm]]
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $iterms]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name crossing_delay \
      -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
    incr crossing_buffers
    puts "CROSSING DELAY $name: $count clk registers"
  }
  puts [format "CROSSINGS round %d: bus less clk %.3f to %.3f ns, %d leaf buffers" $round \
    {*}[crossing_range $pairs] $crossing_buffers]
}

# Whole steps first: a buffer like the chain's own (0.12 ns at the slow
# corner) goes in at the chain's head while the pairs' midpoint lies more than
# half a step from zero. Its short new net is timed without a wire.
set chain_step 0.12
set added 0
while {$added < 6} {
  lassign [crossing_range $pairs] low high
  set shift [expr {-($low + $high) / 2}]
  if {abs($shift) < $chain_step / 2 || $shift < 0} break
  set head ""
  foreach iterm [[$block findNet s_axi_aclk] getITerms] {
    if {[string match bus_balance_* [[$iterm getInst] getName]]} { set head $iterm }
  }
  if {$head eq ""} { error "TUNE: the bus clock delay chain does not start at s_axi_aclk" }
  lassign [$head getAvgXY] found x y
  set before_worst [crossing_worst $pairs]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin [pin_name $head]]] \
    -buffer_name bus_balance_tune -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr added
  puts [format "BUS STEP %d: worst pair %.3f ns, was %.3f ns" $added [crossing_worst $pairs] $before_worst]
}

# Then sizes: the chain's cells take, one swap at a time, the size that
# brings the worst pair nearest to zero.
set chain_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set now [crossing_worst $pairs]
for {set pass 0} {$pass < 24 && $now > 0.12} {incr pass} {
  set best_cell ""
  set best_size ""
  set best $now
  foreach cell [bus_chain] {
    set original [$cell getMaster]
    foreach size $chain_sizes {
      if {$size eq [$original getName]} continue
      $cell swapMaster [$db findMaster $size]
      set worst [crossing_worst $pairs]
      if {$worst < $best - 0.002} {
        set best $worst
        set best_cell $cell
        set best_size $size
      }
    }
    $cell swapMaster $original
  }
  if {$best_cell eq ""} break
  $best_cell swapMaster [$db findMaster $best_size]
  lappend swapped $best_cell
  set now $best
  puts [format "BUS TRIM %s to %s: worst pair %.3f ns" [$best_cell getName] $best_size $now]
}
puts [format "CROSSINGS after: bus less clk %.3f to %.3f ns" {*}[crossing_range $pairs]]
report_sram_leads slow

# -----------------------------------------------------------------------------
# Slew and load limits
# -----------------------------------------------------------------------------

# Every net is judged on its extracted wire before any cell changes. Limits:
# the SRAM inputs 0.5952 ns (A_BIST_EN and A_DLY carry the library's default
# of 1 ns), within 15% as in the trim stage; A_DOUT 64 fF, within 10%, since
# this extraction is the last; the cells' inputs their library's default of
# 2.5074 ns, within 10%.
set sram_input_limit 0.5952
set sram_slow_limit  1.0
set sram_margin      0.85
set dout_limit       64e-15
set dout_margin      0.90
set cell_limit       2.5074
set cell_margin      0.90
set slow_scene       [sta::find_scene slow]

set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}

proc pin_limit {iterm} {
  global sram_input_limit sram_slow_limit sram_margin cell_limit cell_margin
  if {[[[$iterm getInst] getMaster] isBlock]} {
    if {[[$iterm getMTerm] getName] in {A_BIST_EN A_DLY}} {
      return [expr {$sram_margin * $sram_slow_limit}]
    }
    return [expr {$sram_margin * $sram_input_limit}]
  }
  return [expr {$cell_margin * $cell_limit}]
}

# Worst ratio of slew to the judged limit over the loads of a net
proc net_ratio {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin [pin_name $iterm]]
    if {$pin eq "NULL"} continue
    set worst [expr {max($worst, [get_property $pin slew_max] / [pin_limit $iterm])}]
  }
  return $worst
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Larger cells of the same function and pins, smallest first
proc larger_masters {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> base size]} { return {} }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" [$other getName] -> other_size]
          && $other_size > $size
          && [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] eq $pins} {
        lappend found [list $other_size $other]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set slow_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $clock_nets [$net getName]]} continue
  if {[net_driver $net] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] in {A_CLK A_BIST_CLK}} continue
    set pin [sta::find_pin [pin_name $iterm]]
    if {$pin eq "NULL"} continue
    set slew [get_property $pin slew_max]
    if {$slew >= [pin_limit $iterm]} {
      puts [format "SLOW PIN %s: slew %.3f ns" [pin_name $iterm] $slew]
      dict set slow_nets [$net getName] $net
    }
  }
}

# A_DOUT loads near the limit take a buffer beside the pin, as in the trim
# stage.
set dout_pins {}
foreach macro [sram_macros] {
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set sta_pin [sta::find_pin [pin_name $iterm]]
    set load [[get_nets -of_objects $sta_pin] capacitance $slow_scene max]
    if {$load >= $dout_margin * $dout_limit} {
      puts [format "HEAVY PIN %s: load %.1f fF" [pin_name $iterm] [expr {$load * 1e15}]]
      lappend dout_pins $iterm
    }
  }
}
puts "TUNE: [dict size $slow_nets] nets over their judged slew, [llength $dout_pins] A_DOUT pins over their judged load"

# The driver of each slow net takes the smallest larger size that brings
# every load within its judged limit, while its own inputs stay within
# theirs. A net that no size mends takes a buffer beside its slowest SRAM pin
# (with the pin's taps) or its slowest load.
set sized 0
set buffered 0
dict for {name net} $slow_nets {
  set driver [net_driver $net]
  set mended 0
  if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
    set inst [$driver getInst]
    set original [$inst getMaster]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    foreach master [larger_masters $original] {
      $inst swapMaster $master
      sta::worst_slack_cmd max
      set ratio [net_ratio $net]
      foreach input $inputs {
        set ratio [expr {max($ratio, [net_ratio $input])}]
      }
      if {$ratio <= 1.0} {
        set mended 1
        break
      }
    }
    if {$mended} {
      incr sized
      lappend swapped $inst
      puts [format "SIZED %s: %s to %s, worst load at %.2f of its limit" [$inst getName] \
        [$original getName] [[$inst getMaster] getName] [net_ratio $net]]
    } else {
      $inst swapMaster $original
    }
  }
  if {!$mended} {
    set slowest ""
    set slowest_ratio 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set ratio [expr {[get_property [sta::find_pin [pin_name $iterm]] slew_max] / [pin_limit $iterm]}]
      if {$ratio > $slowest_ratio} {
        set slowest $iterm
        set slowest_ratio $ratio
      }
    }
    if {$slowest eq ""} continue
    if {[[[$slowest getInst] getMaster] isBlock]} {
      buffer_sram_pin $slowest $dbu
    } else {
      lassign [$slowest getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin [pin_name $slowest]]] \
        -buffer_name slow_pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    incr buffered
    puts [format "BUFFERED %s: slew at %.2f of its limit" [pin_name $slowest] $slowest_ratio]
  }
}
foreach iterm $dout_pins {
  incr buffered [buffer_sram_pin $iterm $dbu]
}
puts "TUNE: $sized drivers sized, $buffered buffers inserted"

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# The bus tree moved against clk, and larger drivers speed their paths up.
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.03

# -----------------------------------------------------------------------------
# Observer taps after the repair
# -----------------------------------------------------------------------------

# The hold repair puts delay cells between a bank's registers and its macro
# pins, and leaves each pin's parity tap on the register's net: in run 24,
# 17 A_DIN pins of five macros read so in make sram-observe. As in the trim
# stage, every tap on a net up the buffer chain of a macro pin moves onto the
# pin's net, a moved tap farther than 20 um from its pin is fed from a small
# buffer beside it, and the gate enables' observers are settled again. Setup
# is repaired once more if the moves took it under the margin.
set buffer_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
                    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
proc move_pin_taps {buffer_masters dbu} {
  set moved 0
  set tap_buffers 0
  foreach macro [sram_macros] {
    foreach iterm [$macro getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[string match A_BM* $pin] || [string match A_BIST_BM* $pin] || [string match A_BIST_DIN* $pin]
          || $pin in {A_CLK A_BIST_CLK A_DLY}} continue
      set upstream $net
      set far {}
      lassign [$iterm getAvgXY] found pin_x pin_y
      while {1} {
        set driver NULL
        foreach other [$upstream getITerms] {
          if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "NULL" || [[$driver getMaster] getName] ni $buffer_masters} break
        set upstream [[$driver findITerm A] getNet]
        foreach tap [parity_taps $iterm $upstream] {
          $tap disconnect
          $tap connect $net
          incr moved
          lassign [$tap getAvgXY] found x y
          if {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) > 20.0} {
            lappend far [sta::find_pin [pin_name $tap]]
          }
        }
      }
      if {[llength $far] > 0} {
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $far -buffer_name tap \
          -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
        incr tap_buffers
      }
    }
  }
  return [list $moved $tap_buffers]
}
lassign [move_pin_taps $buffer_masters $dbu] moved_taps tap_buffers
puts "PARITY TAPS: $moved_taps moved onto their pin nets after repair, $tap_buffers buffers beside their pins"
set moved_again [move_enable_taps $buffer_masters]
dict for {iterm taps} $moved_again {
  set loads 0
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal]} { incr loads }
  }
  puts "ENABLE TAP [pin_name $iterm]: [llength $taps] moved onto the GATE net after repair, $loads loads"
  if {$loads > 8} {
    set pins {}
    foreach tap $taps { lappend pins [sta::find_pin [pin_name $tap]] }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -buffer_name enable_tap \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
if {($moved_taps > 0 || [dict size $moved_again] > 0) && [sta::worst_slack -max -corner slow] < 0.05} {
  repair_timing -setup -setup_margin 0.05
}

set missing [missing_parity_taps]
if {[llength $missing] > 0} {
  error "PARITY TAPS: no tap for [llength $missing] macro pins: [lrange $missing 0 9]"
}
set missing [missing_enable_taps]
if {[llength $missing] > 0} {
  error "ENABLE TAPS: no tap at [llength $missing] gate enables: [lrange $missing 0 9]"
}

foreach corner {slow fast} {
  puts [format "TUNE TIMING %s after: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------

# The cells on the SRAM pin nets that this stage did not add or resize stay
# where they are while the new and resized cells are legalized, so that
# their nets keep their wires and the pins their loads. In run 29 the
# buffer added beside A_DOUT[13] of g_buf[0].g_bank[3] pushed the A_DOUT[31]
# load 14 um aside, and that net, routed again, read 69.15 fF at sign-off
# against the pin's 64 fF, over a load that this stage had read below 57.6.
set held_cells {}
foreach macro [sram_macros] {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
      set key [list {*}[$inst getLocation] [[$inst getMaster] getName]]
      if {![dict exists $before inst [$inst getName]] || [dict get $before inst [$inst getName]] ne $key} continue
      $inst setPlacementStatus LOCKED
      lappend held_cells $inst
    }
  }
}
puts "TUNE: [llength $held_cells] unchanged cells on SRAM pin nets held in legalization"
detailed_placement
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}
set nets [changed_nets $before]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "TUNE: [llength $swapped] swaps, [llength $nets] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/tune_congestion.rpt

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_args [list -output_drc $report_dir/tune_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
filler_placement $fillers
global_connect

set rounds 0
while {[check_antennas -report_file $report_dir/tune_antenna_$rounds.rpt] && $rounds < 3} {
  remove_fillers
  repair_antennas -ratio_margin 10
  filler_placement $fillers
  global_connect
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $report_dir/tune_antenna.rpt

# Every net with two pins or more must have a wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted] > 0} {
  error "TUNE: [llength $unrouted] nets without a wire: [lrange $unrouted 0 9]"
}

write_db $flow_build/5_5_tune.odb
