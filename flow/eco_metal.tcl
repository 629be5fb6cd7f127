# =============================================================================
# eco_metal.tcl    metal-only ECO on spare cells of the final database
# =============================================================================

set ::clock_tree_built 1
set stage_input base.odb
source flow/load.tcl
source flow/clock_tune.tcl
source flow/reroute.tcl
source flow/hold_wires.tcl

# Four threads, pinned, so that a rerun routes exactly as the first.
set_thread_count 4

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $flow_build/reports
file mkdir $report_dir

# At the slow corner a spare nand2_1 drives 300 um of wire and a load (58 fF)
# in 0.59 ns with a slew of 0.56 ns. The reach is also twice the coverage
# radius of the spares stage, so the clusters around the nearest one count.
set reach_um     300.0
set fanout_limit 8

proc eco_error {message} {
  error "ECO: $message"
}

# -----------------------------------------------------------------------------
# Gate list
# -----------------------------------------------------------------------------

set change_file $::env(ECO_CHANGE)
set gates     {}
set cells     [dict create]
set pins      [dict create]
set moves     {}
set revision  ""
set farthest  [dict create]

# One statement a line, # starts a comment, an indented line continues the
# statement above it:
#   revision N                        metal revision after the change, 0 to 15
#   gate NAME CELL PIN=SIGNAL ...     a spare of CELL (inv_1, nand2_1, ...)
#   connect INSTANCE/PIN SIGNAL       moves an existing input onto a new net
#   farthest GATE                     maps flop GATE onto the free spare flop,
#                                     in reach of its place and of its clock
#                                     leaf, that lies farthest from that leaf,
#                                     so that a trial builds the longest branch
# A signal is net:NAME or pin:INSTANCE/PIN for an existing net (the net on
# that pin), low to leave a spare input on its tie, or a bare word for a new
# net, which one gate output of the list drives. Every pin of a gate is given.
# SCD=scan SCE=scan splices a flop into the scan chain of its clock.
set statements {}
set channel [open $change_file]
set number 0
foreach line [split [read $channel] "\n"] {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
  if {[llength $words] == 0} continue
  if {[string is space [string index $line 0]] && [llength $statements] > 0} {
    lset statements end 1 [concat [lindex $statements end 1] $words]
  } else {
    lappend statements [list "$change_file:$number" $words]
  }
}
close $channel

foreach statement $statements {
  lassign $statement where words
  switch -- [lindex $words 0] {
    revision {
      if {[llength $words] != 2 || ![string is integer -strict [lindex $words 1]] ||
          [lindex $words 1] < 0 || [lindex $words 1] > 15} {
        eco_error "$where: revision takes one number from 0 to 15"
      }
      set revision [lindex $words 1]
    }
    gate {
      lassign $words - name cell
      if {[llength $words] < 4} {
        eco_error "$where: a gate needs a name, a cell and its pins"
      }
      if {[dict exists $cells $name]} {
        eco_error "$where: gate $name is given twice"
      }
      lappend gates $name
      dict set cells $name $cell
      dict set pins $name [dict create]
      foreach pair [lrange $words 3 end] {
        if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $pair -> pin signal]} {
          eco_error "$where: '$pair' is not PIN=SIGNAL"
        }
        dict set pins $name $pin $signal
      }
    }
    connect {
      if {[llength $words] != 3} {
        eco_error "$where: connect takes INSTANCE/PIN and a signal"
      }
      lappend moves [list [lindex $words 1] [lindex $words 2] $where]
    }
    farthest {
      if {[llength $words] != 2} {
        eco_error "$where: farthest takes one gate"
      }
      dict set farthest [lindex $words 1] $where
    }
    default {
      eco_error "$where: unknown word '[lindex $words 0]'"
    }
  }
}
if {$revision eq ""} {
  eco_error "$change_file gives no metal revision"
}

# -----------------------------------------------------------------------------
# Signals
# -----------------------------------------------------------------------------

proc split_pin {text} {
  set cut [string last / $text]
  if {$cut < 1} {
    eco_error "'$text' is not INSTANCE/PIN"
  }
  set inst [[ord::get_db_block] findInst [string range $text 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    eco_error "no instance [string range $text 0 [expr {$cut - 1}]]"
  }
  set iterm [$inst findITerm [string range $text [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    eco_error "[$inst getName] has no pin [string range $text [expr {$cut + 1}] end]"
  }
  return $iterm
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# An existing signal is net:NAME or pin:INSTANCE/PIN (the net on that pin).
# Its anchor is the named pin, or the net's driver.
proc existing_signal {signal} {
  if {[regexp {^net:(.+)$} $signal -> name]} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      eco_error "no net $name"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [list $net [iterm_point $iterm]]
      }
    }
    return [list $net [iterm_point [lindex [$net getITerms] 0]]]
  }
  if {[regexp {^pin:(.+)$} $signal -> text]} {
    set iterm [split_pin $text]
    if {[$iterm getNet] eq "NULL"} {
      eco_error "$text is on no net"
    }
    return [list [$iterm getNet] [iterm_point $iterm]]
  }
  return {}
}

# Outputs of the list name its new nets, and every other bare word must be one.
set drivers [dict create]
foreach gate $gates {
  set master [$db findMaster sg13g2_[dict get $cells $gate]]
  if {$master eq "NULL"} {
    eco_error "gate $gate: no cell sg13g2_[dict get $cells $gate]"
  }
  dict set cells $gate $master
  set given [dict get $pins $gate]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin [$mterm getName]
    if {![dict exists $given $pin]} {
      eco_error "gate $gate: pin $pin is not given"
    }
    set signal [dict get $given $pin]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {[string match *:* $signal] || $signal eq "low"} {
        eco_error "gate $gate: output $pin must name a new net"
      }
      if {[dict exists $drivers $signal]} {
        eco_error "gate $gate: $signal is driven twice"
      }
      dict set drivers $signal [list $gate $pin]
    }
    dict unset given $pin
  }
  if {[dict size $given] > 0} {
    eco_error "gate $gate: [$master getName] has no pin [lindex [dict keys $given] 0]"
  }
  set scan {}
  dict for {pin signal} [dict get $pins $gate] {
    if {$signal eq "scan"} { lappend scan $pin }
  }
  if {[llength $scan] > 0 && [lsort $scan] ne {SCD SCE}} {
    eco_error "gate $gate: scan is given to SCD and SCE of a flop together"
  }
}

set anchors  [dict create]
set links    [dict create]
set loads    [dict create]
set existing [dict create]
foreach gate $gates {
  dict set anchors $gate {}
  dict set links $gate {}
}
proc add_load {signal} {
  global loads
  dict incr loads $signal
}
foreach gate $gates {
  set master [dict get $cells $gate]
  dict for {pin signal} [dict get $pins $gate] {
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT" || $signal in {low scan}} continue
    set found [existing_signal $signal]
    if {$found ne {}} {
      lassign $found net point
      dict set existing $signal $net
      dict lappend anchors $gate $point
      add_load [$net getName]
    } elseif {[dict exists $drivers $signal]} {
      set source [lindex [dict get $drivers $signal] 0]
      dict lappend links $gate $source
      dict lappend links $source $gate
      add_load $signal
    } else {
      eco_error "gate $gate: $signal is neither an existing net nor an output of the list"
    }
  }
}

# Clock leaves
proc is_flop {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

# The driver of a clock net (its leaf buffer, or a port) and its place
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [[$iterm getInst] getName] [iterm_point $iterm]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$bterm getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  eco_error "net [$net getName] has no driver"
}

dict for {gate where} $farthest {
  if {$gate ni $gates} {
    eco_error "$where: farthest names $gate, which is not a gate of the list"
  }
  if {![is_flop [dict get $cells $gate]] || ![dict exists $existing [dict get $pins $gate CLK]]} {
    eco_error "$where: farthest needs a flop on an existing clock net, $gate is not"
  }
  dict set farthest $gate [lindex [net_driver [dict get $existing [dict get $pins $gate CLK]]] 1]
}

# Existing load pins moved onto a signal of the list
set moved [dict create]
foreach move $moves {
  lassign $move text signal where
  set iterm [split_pin $text]
  if {[$iterm isOutputSignal]} {
    eco_error "$where: $text is an output"
  }
  if {![dict exists $drivers $signal]} {
    eco_error "$where: $signal is not an output of the list"
  }
  lassign [dict get $drivers $signal] source
  dict lappend anchors $source [iterm_point $iterm]
  add_load $signal
  if {[$iterm getNet] ne "NULL"} {
    dict incr moved [[$iterm getNet] getName] -1
  }
}

# Liberty's fanout limit holds on every net that the change touches
dict for {signal count} $loads {
  if {[dict exists $drivers $signal]} {
    set total $count
  } else {
    set net [$block findNet $signal]
    set total [expr {$count + [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {[dict exists $moved $signal]} {
      incr total [dict get $moved $signal]
    }
  }
  if {$total > $fanout_limit} {
    eco_error "net $signal would have $total loads, over the fanout limit of $fanout_limit"
  }
}

# -----------------------------------------------------------------------------
# Free spares
# -----------------------------------------------------------------------------

# A spare is free while no output drives anything and no input has left the
# tie nets of its cluster.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return 0 }
    } elseif {$net ne "NULL" && ![string match spare_*_tie_net_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match spare_metal_revision_* $name] ||
      [string match *_input_tie_* $name]} continue
  if {[is_free $inst]} {
    set box [$inst getBBox]
    dict lappend free [[$inst getMaster] getName] \
      [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

# Each gate sits at the mean of its anchors and of the gates that it shares a
# net with. Mapped gates hold their spare's place, the rest relax around them.
set points {}
foreach gate $gates {
  foreach point [dict get $anchors $gate] { lappend points $point }
}
set start {0 0}
if {[llength $points] > 0} {
  set start [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}] \
                  [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]]
}
set place [dict create]
foreach gate $gates {
  dict set place $gate $start
}

proc relax {mapped} {
  global gates anchors links place
  for {set round 0} {$round < 200} {incr round} {
    foreach gate $gates {
      if {[dict exists $mapped $gate]} continue
      set near [dict get $anchors $gate]
      foreach other [dict get $links $gate] {
        lappend near [dict get $place $other]
      }
      if {[llength $near] == 0} continue
      set x [expr {[tcl::mathop::+ {*}[lmap point $near {lindex $point 0}]] / double([llength $near])}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $near {lindex $point 1}]] / double([llength $near])}]
      dict set place $gate [list $x $y]
    }
  }
}

# A gate named by farthest takes, of the spares in reach, the one whose
# clock pin lies farthest from its leaf. The leaf then drives a wire to the
# flop's clock branch, so the spare must lie within reach of the leaf too.
proc nearest_spare {gate x y} {
  global cells free reach_um dbu farthest
  set master [[dict get $cells $gate] getName]
  set best {}
  set best_distance 1e30
  set best_score 1e30
  foreach candidate [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
    lassign $candidate inst cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    set score $distance
    if {[dict exists $farthest $gate]} {
      lassign [dict get $farthest $gate] leaf_x leaf_y
      lassign [iterm_point [$inst findITerm CLK]] clock_x clock_y
      set score [expr {-abs($clock_x - $leaf_x) - abs($clock_y - $leaf_y)}]
      if {$distance > $reach_um * $dbu || -$score > $reach_um * $dbu} continue
    }
    if {$score < $best_score} {
      set best $candidate
      set best_distance $distance
      set best_score $score
    }
  }
  set at [format "(%.1f, %.1f) um" [expr {$x / $dbu}] [expr {$y / $dbu}]]
  if {$best eq {} && [dict exists $farthest $gate]} {
    eco_error [format "gate %s: no free spare %s within %.0f um of %s and of its clock leaf" $gate $master $reach_um $at]
  }
  if {$best eq {}} {
    eco_error "gate $gate: no free spare $master is left, wanted at $at"
  }
  if {$best_distance > $reach_um * $dbu} {
    eco_error [format "gate %s: no free spare %s within %.0f um of %s, the nearest is %s at %.1f um" \
      $gate $master $reach_um $at [[lindex $best 0] getName] [expr {$best_distance / $dbu}]]
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  return $best
}

# Gates are mapped in the order of the list. Two more passes then give each
# gate back its spare and take the nearest one again, now that its
# neighbours have places of their own.
set mapped [dict create]
set target [dict create]
foreach gate $gates {
  relax $mapped
  dict set target $gate [dict get $place $gate]
  set spare [nearest_spare $gate {*}[dict get $place $gate]]
  dict set mapped $gate $spare
  dict set place $gate [lrange $spare 1 2]
}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach gate $gates {
    set spare [dict get $mapped $gate]
    dict lappend free [[[lindex $spare 0] getMaster] getName] $spare
    dict unset mapped $gate
    relax $mapped
    dict set target $gate [dict get $place $gate]
    set spare [nearest_spare $gate {*}[dict get $place $gate]]
    dict set mapped $gate $spare
    dict set place $gate [lrange $spare 1 2]
  }
}
dict for {gate spare} $mapped {
  dict set mapped $gate [lindex $spare 0]
}

# -----------------------------------------------------------------------------
# Clock branches
# -----------------------------------------------------------------------------

# A taken flop more than a leaf's reach from its leaf buffer is clocked
# through a free spare buf_8 on a branch net of its own. The branch buffer
# is fed from the net ahead of the leaf buffer (the leaf itself when its
# driver is no buffer), so that it stands as a sibling of the leaf, one
# buffer below the same net, and it is the spare buf_8 whose input lies
# nearest a pin of that net, so that the feed net carries the least new
# wire and the buffer drives the rest of the way to the flop.
#
# Two other choices were tried on run 25's layout. Fed from the leaf with
# the buffer beside the flop (run 26), the leaf, a buf_4, drove the 290 um
# wire: its other sinks came 0.05 ns later and the flop 0.16 ns after them,
# one buffer deeper, which broke the 0.3 ns limit at a bus crossing
# (-0.312 ns). Fed from the net ahead of the leaf with the buffer beside the
# flop (run 28), the net ahead drove 375 um of new wire and the sinks of
# both its leaves came 0.069 ns later.
set branch_limit_um  40.0
set branch_feed_um  150.0
set branch_wire_um  500.0
set branches {}
set branch_gates [dict create]
foreach gate $gates {
  set inst [dict get $mapped $gate]
  if {![is_flop [$inst getMaster]] || ![dict exists $existing [dict get $pins $gate CLK]]} continue
  set leaf [dict get $existing [dict get $pins $gate CLK]]
  lassign [net_driver $leaf] driver driver_point
  lassign [iterm_point [$inst findITerm CLK]] x y
  set leaf_distance [expr {abs($x - [lindex $driver_point 0]) + abs($y - [lindex $driver_point 1])}]
  if {$leaf_distance <= $branch_limit_um * $dbu} continue

  set source $leaf
  set leaf_inst [$block findInst $driver]
  if {$leaf_inst ne "NULL" && [string match sg13g2_buf_* [[$leaf_inst getMaster] getName]]} {
    set source [[$leaf_inst findITerm A] getNet]
  }
  set source_points [lmap iterm [$source getITerms] {iterm_point $iterm}]

  set buffer {}
  set buffer_feed 1e30
  set buffer_wire 1e30
  foreach candidate [expr {[dict exists $free sg13g2_buf_8] ? [dict get $free sg13g2_buf_8] : {}}] {
    lassign $candidate candidate_inst cx cy
    set wire [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$wire > $branch_wire_um * $dbu} continue
    set feed 1e30
    foreach point $source_points {
      lassign $point px py
      set feed [expr {min($feed, abs($cx - $px) + abs($cy - $py))}]
    }
    if {$feed < $buffer_feed || ($feed == $buffer_feed && $wire < $buffer_wire)} {
      set buffer $candidate
      set buffer_feed $feed
      set buffer_wire $wire
    }
  }
  if {$buffer eq {} || $buffer_feed > $branch_feed_um * $dbu} {
    eco_error [format "gate %s: %s lies %.1f um from its leaf %s and needs a clock branch, but no free spare sg13g2_buf_8 lies within %.0f um of a pin of %s and %.0f um of the flop" \
      $gate [$inst getName] [expr {$leaf_distance / $dbu}] $driver $branch_feed_um [$source getName] $branch_wire_um]
  }
  if {[dict exists $drivers ${gate}_clock]} {
    eco_error "gate $gate: the list has a signal ${gate}_clock, the name of its clock branch"
  }
  dict set free sg13g2_buf_8 [lsearch -all -inline -not -exact [dict get $free sg13g2_buf_8] $buffer]
  lappend branches [list $gate [lindex $buffer 0] $source]
  dict set branch_gates $gate 1
  puts [format "ECO: %s lies %.1f um from its leaf %s, so %s drives its clock on net eco_%s_clock, fed from %s %.1f um away, with %.1f um to the flop" \
    $gate [expr {$leaf_distance / $dbu}] $driver [[lindex $buffer 0] getName] $gate [$source getName] \
    [expr {$buffer_feed / $dbu}] [expr {$buffer_wire / $dbu}]]
}

# -----------------------------------------------------------------------------
# Metal revision
# -----------------------------------------------------------------------------

# Each bit's loads hang on its own tie or on the partner spare tie beside it.
proc tie_value {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi"}]
}
proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}
proc tie_loads {inst} {
  set net [[tie_output $inst] getNet]
  if {$net eq "NULL"} { return {} }
  return [lsearch -all -inline -not -exact [$net getITerms] [tie_output $inst]]
}

set revision_ties [dict create]
foreach inst [$block getInsts] {
  if {[regexp {g_metal_revision\\?\[(\d+)\\?\]\.u_tie} [$inst getName] -> bit]} {
    dict set revision_ties $bit $inst
  }
}

set revision_moves {}
set current 0
for {set bit 0} {$bit < 4} {incr bit} {
  if {![dict exists $revision_ties $bit]} {
    eco_error "no tie cell for metal revision bit $bit"
  }
  set own [dict get $revision_ties $bit]
  set other [expr {[tie_value $own] ? "tielo" : "tiehi"}]
  set partner [$block findInst spare_metal_revision_${bit}_$other]
  if {$partner eq "NULL"} {
    eco_error "no partner tie spare_metal_revision_${bit}_$other"
  }
  set holder [expr {[llength [tie_loads $partner]] > 0 ? $partner : $own}]
  set value [tie_value $holder]
  set current [expr {$current | ($value << $bit)}]
  if {$value != (($revision >> $bit) & 1)} {
    lappend revision_moves [list $holder [expr {$holder eq $own ? $partner : $own}] $bit]
  }
}
if {$current == $revision} {
  eco_error "the change must set a new metal revision, the database has $revision already"
}
puts "ECO: metal revision $current to $revision"

# -----------------------------------------------------------------------------
# Scan splices
# -----------------------------------------------------------------------------

# A taken flop joins the chain at the nearest flop on its own clock leaf. The
# hop into that flop runs through the new flop, whose scan enable joins the
# one of its neighbour.
set splices {}
foreach gate $gates {
  if {![dict exists $pins $gate SCD] || [dict get $pins $gate SCD] ne "scan"} continue
  set spare [dict get $mapped $gate]
  if {![dict exists $existing [dict get $pins $gate CLK]]} {
    eco_error "gate $gate: a flop on a new clock net has no chain to join"
  }
  set clock [dict get $existing [dict get $pins $gate CLK]]
  set output [dict get $pins $gate Q]
  if {[dict exists $loads $output] && [dict get $loads $output] >= $fanout_limit} {
    eco_error "gate $gate: net $output has no room for the scan hop"
  }
  set box [$spare getBBox]
  set nearest {}
  set nearest_distance 1e30
  foreach iterm [$clock getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || [$inst findITerm SCD] eq "NULL" ||
        [[$inst findITerm SCD] getNet] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL"} continue
    lassign [iterm_point $iterm] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest eq {}} {
    eco_error "gate $gate: no scan flop on clock net [$clock getName] to splice into"
  }
  set enable [[$nearest findITerm SCE] getNet]
  if {[llength [$enable getITerms]] > $fanout_limit} {
    eco_error "gate $gate: scan enable [$enable getName] has no room for another load"
  }
  lappend splices [list $gate $nearest]
  puts "ECO: $gate joins the scan chain ahead of [$nearest getName]"
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Incremental routing follows only the nets that change after it starts.
set before [layout_state]
global_route -start_incremental

# The spares, their tie nets and the revision ties carry dont_touch against
# the repairs, and odb refuses to rewire them while it is set.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set nets [lsearch -all -inline -not -exact [list $old $net] NULL]
  set flags [lmap one $nets {$one isDoNotTouch}]
  foreach one $nets { $one setDoNotTouch 0 }
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  foreach one $nets flag $flags { $one setDoNotTouch $flag }
  $inst setDoNotTouch $held
}

set new_nets [dict create]
foreach signal [dict keys $drivers] {
  if {[$block findNet eco_$signal] ne "NULL"} {
    eco_error "net eco_$signal exists already"
  }
  dict set new_nets $signal [odb::dbNet_create $block eco_$signal]
}

foreach gate $gates {
  set inst [dict get $mapped $gate]
  dict for {pin signal} [dict get $pins $gate] {
    if {$signal in {low scan}} continue
    # A branch flop's clock pin goes to its branch net alone, so that the
    # leaf net sees no change and keeps its wiring.
    if {$pin eq "CLK" && [dict exists $branch_gates $gate]} continue
    if {[dict exists $existing $signal]} {
      rewire [$inst findITerm $pin] [dict get $existing $signal]
    } else {
      rewire [$inst findITerm $pin] [dict get $new_nets $signal]
    }
  }
}
foreach move $moves {
  lassign $move text signal
  rewire [split_pin $text] [dict get $new_nets $signal]
}

# Branch nets are clock nets, so the router keeps them to the clock layers.
foreach branch $branches {
  lassign $branch gate buffer source
  if {[$block findNet eco_${gate}_clock] ne "NULL"} {
    eco_error "net eco_${gate}_clock exists already"
  }
  set net [odb::dbNet_create $block eco_${gate}_clock]
  $net setSigType CLOCK
  rewire [$buffer findITerm A] $source
  rewire [$buffer findITerm X] $net
  rewire [[dict get $mapped $gate] findITerm CLK] $net
}

foreach splice $splices {
  lassign $splice gate next
  set spare [dict get $mapped $gate]
  rewire [$spare findITerm SCD] [[$next findITerm SCD] getNet]
  rewire [$spare findITerm SCE] [[$next findITerm SCE] getNet]
  rewire [$next findITerm SCD] [[$spare findITerm Q] getNet]
}
foreach entry $revision_moves {
  lassign $entry holder taker bit
  set net [[tie_output $taker] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_metal_revision_$bit]
    rewire [tie_output $taker] $net
  }
  foreach iterm [tie_loads $holder] {
    rewire $iterm $net
  }
  puts "ECO: metal revision bit $bit from [$holder getName] to [$taker getName]"
}

# -----------------------------------------------------------------------------
# Routing of the touched nets
# -----------------------------------------------------------------------------

set touched {}
foreach net [changed_nets $before] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend touched [$net getName]
}
set touched [lsort $touched]
puts "ECO: [llength $touched] nets routed again: $touched"
global_route -end_incremental -congestion_report_file $report_dir/eco_metal_congestion.rpt

# Every other routed net is held as fixed wiring until the touched nets are
# routed and clear of antenna faults.
set held [hold_wires $touched]

# With pin access worked out again, the router's write-back stops on the
# pins of held nets (a segmentation fault in updateDbAccessPoints), so it
# takes the access points that the base's routing stored.
set route_args [list -output_drc $report_dir/eco_metal_drc.rpt -droute_end_iter 64 -verbose 1 -no_pin_access]
detailed_route {*}$route_args

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# No diode may be added, so a net that breaks the antenna rules is routed
# again from a global route with jumps to a higher layer. repair_antennas
# leaves that global route on the net as a wire of its own, which would pass
# for a detailed route, so it is removed before the router runs. Checked
# before any detailed routing, it leaves such wires on every touched net.
set rounds 0
while {[check_antennas -report_file $report_dir/eco_metal_antenna_$rounds.rpt] && $rounds < 3} {
  set nets {}
  set channel [open $report_dir/eco_metal_antenna_$rounds.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend nets $name
    }
  }
  close $channel
  puts "ECO: antenna round $rounds on [llength $nets] nets: $nets"
  global_route -start_incremental
  foreach name $nets {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental
  repair_antennas -jumper_only -ratio_margin 10
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route {*}$route_args
  incr rounds
}
release_wires $held

# Judged again over every net, the held ones back among them.
set antennas [check_antennas -report_file $report_dir/eco_metal_antenna.rpt]
if {$antennas} {
  eco_error "$antennas nets break the antenna rules after $rounds rounds of jumpers"
}

set unrouted {}
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  eco_error "[llength $unrouted] touched nets without a wire: [lrange $unrouted 0 9]"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

# Distance of each spare to the pins it drives, new gates included
proc load_points {gate} {
  global pins cells drivers mapped moves
  set points {}
  dict for {pin signal} [dict get $pins $gate] {
    if {[[[dict get $cells $gate] findMTerm $pin] getIoType] ne "OUTPUT"} continue
    foreach other [dict keys $mapped] {
      dict for {other_pin other_signal} [dict get $pins $other] {
        if {$other_signal eq $signal && $other ne $gate} {
          lappend points [iterm_point [[dict get $mapped $other] findITerm $other_pin]]
        }
      }
    }
    foreach move $moves {
      if {[lindex $move 1] eq $signal} {
        lappend points [iterm_point [split_pin [lindex $move 0]]]
      }
    }
  }
  return $points
}

set lines [list [format "%-12s %-12s %-28s %10s %10s" gate cell spare "to place" "to loads"]]
foreach gate $gates {
  set inst [dict get $mapped $gate]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far 0
  foreach point [load_points $gate] {
    set far [expr {max($far, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
  }
  lassign [dict get $target $gate] px py
  lappend lines [format "%-12s %-12s %-28s %7.1f um %7.1f um" $gate [string map {sg13g2_ {}} [[$inst getMaster] getName]] \
    [$inst getName] [expr {(abs($px - $x) + abs($py - $y)) / $dbu}] [expr {$far / $dbu}]]
}

# A branch buffer's place is its flop's clock pin.
foreach branch $branches {
  lassign $branch gate buffer
  set box [$buffer getBBox]
  lassign [iterm_point [[dict get $mapped $gate] findITerm CLK]] px py
  set distance [expr {abs($px - ([$box xMin] + [$box xMax]) / 2) + abs($py - ([$box yMin] + [$box yMax]) / 2)}]
  lappend lines [format "%-12s %-12s %-28s %7.1f um %7.1f um" ${gate}_clock buf_8 [$buffer getName] \
    [expr {$distance / $dbu}] [expr {$distance / $dbu}]]
}
set channel [open $report_dir/eco_metal.rpt w]
puts $channel [join $lines "\n"]
puts $channel "\nnets routed again: [llength $touched]\n[join $touched "\n"]"
close $channel
puts [join $lines "\n"]

# -----------------------------------------------------------------------------
# Database, layout and netlist
# -----------------------------------------------------------------------------

write_db      $flow_build/6_final.odb
write_def     $flow_build/6_final.def
write_verilog $flow_build/6_final.v
write_verilog -include_pwr_gnd $flow_build/6_final_pg.v
