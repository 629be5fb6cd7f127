# =============================================================================
# trim.tcl    SRAM lead trim and last repairs on the routed database
# =============================================================================

set ::clock_tree_built 1
set stage_input 5_3_eco.odb
source flow/load.tcl
source flow/clock_tune.tcl
source flow/reroute.tcl
source flow/sram_pins.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $flow_build/reports
file mkdir $report_dir

set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The ECO stage was extracted in a session of its own (extract.tcl).
read_spef -corner slow $flow_build/5_3_eco.slow.spef
read_spef -corner fast $flow_build/5_3_eco.fast.spef
set_propagated_clock [all_clocks]

# The layout before any edit, to find the nets that change
set before [layout_state]

report_sram_leads slow

# -----------------------------------------------------------------------------
# Cell sizes on each macro's branch
# -----------------------------------------------------------------------------

set swapped [trim_sram_leads]
report_sram_leads slow

# -----------------------------------------------------------------------------
# Fanout of clock nets
# -----------------------------------------------------------------------------

# repair_design leaves clock nets alone, and a few tree buffers drive 16
# gated registers against the limit of 8. Their loads are split in two by
# position, each half behind a new buffer, so that both halves keep the same
# delay.
remove_fillers
global_route -start_incremental

set split 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8 || $driver eq "" || ![string match clkbuf* [$driver getName]]} continue
  set by_x {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend by_x [list $x $y [pin_name $iterm]]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set half [expr {[llength $by_x] / 2}]
  foreach group [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry x y name
      lappend pins [sta::find_pin $name]
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name clock_split \
      -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
  }
  incr split
  puts "CLOCK SPLIT [$net getName]: [llength $loads] loads from [$driver getName]"
}

# -----------------------------------------------------------------------------
# SRAM pins at their limits
# -----------------------------------------------------------------------------

# The west and east pairs sit at the ends of the longest nets. Sign-off's
# extraction puts up to 81 fF on their A_DOUT pins (limit 64) and 0.77 ns of
# slew on A_WEN and A_REN (limit 0.6), which repair_design does not see in
# this extraction. A buffer at each of these pins takes the long wire.
#
# Any other macro pin whose extracted slew lies within 15% of the macro
# view's limit (0.5952 ns on the inputs that have one), or whose A_DOUT load
# lies within 25% of 64 fF, takes the same buffer. This extraction reads
# these pins within 1% of sign-off's, and the margin covers the nets that the
# repairs below route again. One A_DOUT under 85% of its limit here read
# 68.96 fF at sign-off after the first run of this stage, hence the wider
# margin there. A_CLK and A_BIST_CLK belong to the tree; A_BIST_EN and A_DLY
# carry the library's default limit of 1 ns and change only with the mode.
#
# Every pin is judged before the first buffer goes in, since a buffered net
# keeps its old extracted wire in this session.
set pin_margin  0.85
set dout_margin 0.75
set input_limit 0.5952
set dout_limit  64e-15
set slow_scene  [sta::find_scene slow]
set side_pins   {}
set margin_pins {}
foreach macro [sram_macros] {
  set side [regexp {g_buf\W*2\W*\.g_bank} [$macro getName]]
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {$pin in {A_CLK A_BIST_CLK A_BIST_EN A_DLY}} continue
    if {$side && ([string match A_DOUT* $pin] || $pin in {A_WEN A_REN A_MEN A_BIST_WEN A_BIST_REN A_BIST_MEN})} {
      lappend side_pins $iterm
      continue
    }
    set sta_pin [sta::find_pin [pin_name $iterm]]
    if {[string match A_DOUT* $pin]} {
      set load [[get_nets -of_objects $sta_pin] capacitance $slow_scene max]
      if {$load >= $dout_margin * $dout_limit} {
        puts [format "SRAM PIN %s: load %.1f fF" [pin_name $iterm] [expr {$load * 1e15}]]
        lappend margin_pins $iterm
      }
    } elseif {[$iterm isInputSignal]} {
      set slew [get_property $sta_pin slew_max]
      if {$slew >= $pin_margin * $input_limit} {
        puts [format "SRAM PIN %s: slew %.3f ns" [pin_name $iterm] $slew]
        lappend margin_pins $iterm
      }
    }
  }
}

set pin_buffers 0
foreach iterm $side_pins {
  incr pin_buffers [buffer_sram_pin $iterm $dbu]
}
puts "SRAM PINS: $pin_buffers buffers at the side pairs"
set margin_buffers 0
foreach iterm $margin_pins {
  incr margin_buffers [buffer_sram_pin $iterm $dbu]
}
puts "SRAM PINS: $margin_buffers buffers at pins near their limit"

# -----------------------------------------------------------------------------
# Gate enable taps
# -----------------------------------------------------------------------------

# A gate enable is observed where the gate latches it. Repair may have split
# an enable into a buffer tree whose branches reach the gate and its observer
# apart, and a stuck-at on the gate's branch would then pass scan. An
# observer input on another net of the tree moves onto the GATE pin's net;
# one on the GATE net or on a buffer below it reads the gate's enable and
# stays. The moves come before the repairs below, so that the fanout they
# add and the later arrival at the observer (a bank's enable enters its
# 58-input parity tree) are repaired with the rest: moved after the repair,
# in run 23, one branch of the BIST run flag drove 9 loads against the limit
# of 8, and a bank parity flop missed setup by 7 ps at sign-off.
set buffer_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
                    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set moved_enable_taps [move_enable_taps $buffer_masters]
set moved_count 0
dict for {iterm taps} $moved_enable_taps {
  puts "ENABLE TAP [pin_name $iterm]: [llength $taps] moved onto the GATE net"
  incr moved_count [llength $taps]
}
puts "ENABLE TAPS: $moved_count moved onto their GATE nets of [llength [enable_gates]] gates"

# -----------------------------------------------------------------------------
# Electrical and timing repair
# -----------------------------------------------------------------------------

# Extracted loads on the long nets to and from the east and west macros
# exceed the SRAM pins' limits (64 fF on A_DOUT, 0.6 ns on the inputs), and a
# pixel input path misses setup by some tens of picoseconds in the sign-off
# extraction, which reads about 0.05 ns slower than this one.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.08
repair_timing -hold -hold_margin 0.03

# Repair may buffer a GATE net again and leave its observer on another
# branch. Such an observer moves onto the GATE net once more; where the net
# then drives more than the library's fanout limit of 8, the moved inputs
# take a buffer of their own beside the gate, which keeps them below the GATE
# net, and the setup repair runs again for the paths through them.
set fanout_limit 8
set moved_again [move_enable_taps $buffer_masters]
set tap_split 0
dict for {iterm taps} $moved_again {
  set loads 0
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal]} { incr loads }
  }
  puts "ENABLE TAP [pin_name $iterm]: [llength $taps] moved onto the GATE net after repair, $loads loads"
  if {$loads > $fanout_limit} {
    set pins {}
    foreach tap $taps { lappend pins [sta::find_pin [pin_name $tap]] }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -buffer_name enable_tap \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr tap_split
  }
}
puts "ENABLE TAPS: [dict size $moved_again] gates moved after repair, $tap_split tap buffers"
if {[dict size $moved_again] > 0} {
  repair_timing -setup -setup_margin 0.08
  repair_timing -hold -hold_margin 0.03
}
set missing_taps [missing_enable_taps]
if {[llength [enable_gates]] != 27 || [llength $missing_taps] > 0} {
  error "ENABLE TAPS: [llength [enable_gates]] gates, no tap at [llength $missing_taps]: [lrange $missing_taps 0 9]"
}

# -----------------------------------------------------------------------------
# Parity taps
# -----------------------------------------------------------------------------

# A repair before this stage may have put buffers between a macro pin and
# its taps. Every tap of the pin's signal that lies on a net up the buffer
# chain is moved onto the pin's net, which carries the same value, so that
# the tree reads the signal only where it enters the macro. The parity
# flop's scan input is no tap. Any pin left without a tap stops the stage.
#
# A_BIST_DIN is one signal on 32 pins, which repair splits into branches
# that one tap cannot all see. BIST writes both backgrounds through every
# branch and compares every bit, so those pins are left out.
set moved_taps 0
set missing_taps {}
foreach macro [sram_macros] {
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[string match A_BM* $pin] || [string match A_BIST_BM* $pin] || [string match A_BIST_DIN* $pin]
        || $pin in {A_CLK A_BIST_CLK A_DLY}} continue
    set upstream $net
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
        incr moved_taps
      }
    }
    if {[llength [parity_taps $iterm $net]] == 0} {
      lappend missing_taps [pin_name $iterm]
    }
  }
}
puts "PARITY TAPS: $moved_taps moved onto their pin nets"
if {[llength $missing_taps] > 0} {
  error "PARITY TAPS: no tap for [llength $missing_taps] macro pins: [lrange $missing_taps 0 9]"
}

# A tap moved onto a pin net, or taken along by a pin buffer, can lie far from
# the pin, and its wire then slows the pin beyond the macro's slew limit (up
# to 1.36 ns against 0.5952 ns in the first run of this stage). Such a tap is
# fed from a small buffer beside the pin, so that the pin net stays short.
# insert_buffer puts the buffer in the level of its loads, the parity level,
# so the buffer's input is then the tap.
set tap_reach   20.0
set tap_buffers 0
foreach macro [sram_macros] {
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[string match A_BIST_DIN* $pin]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set far {}
    foreach tap [parity_taps $iterm $net] {
      lassign [$tap getAvgXY] found x y
      if {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) > $tap_reach} {
        lappend far [sta::find_pin [pin_name $tap]]
      }
    }
    if {[llength $far] == 0} continue
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $far -buffer_name tap \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
    incr tap_buffers
  }
}
puts "PARITY TAPS: $tap_buffers buffers beside their pins"

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------

detailed_placement
set nets [changed_nets $before]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "TRIM: [llength $swapped] swaps, $split clock nets split, [llength $nets] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/trim_congestion.rpt

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_args [list -output_drc $report_dir/trim_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
filler_placement $fillers
global_connect

set rounds 0
while {[check_antennas -report_file $report_dir/trim_antenna_$rounds.rpt] && $rounds < 3} {
  remove_fillers
  repair_antennas -ratio_margin 10
  filler_placement $fillers
  global_connect
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $report_dir/trim_antenna.rpt

write_db $flow_build/5_4_trim.odb
