# =============================================================================
# hold_wires.tcl    routed nets held as fixed wiring while an ECO is routed
# =============================================================================

# The detailed router takes again any routed net that its own rules find
# fault with, anywhere on the die, and it moves neighbours out of the way of
# new wiring. A metal-only ECO may change the wiring of the nets that it
# touched and of no other. hold_wires therefore makes every other routed
# net special for the routing session: its wire is detached from the net and
# kept aside as it is, and the same shapes stand in as special wiring, which
# the router treats as fixed. release_wires removes the stand-ins and gives
# each net its own wire back, so that its wiring is the base's to the last
# patch.

# Shapes of a routed wire: segments and vias from the path iterator, with
# their widths and extensions, and the router's patches (RECT), which the
# iterator leaves out, from the decoder and the wire's raw operands.
proc wire_shapes {wire} {
  set shapes {}
  set itr   [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {$via eq "NULL"} {
          error "HOLD: net [[$wire getNet] getName] has a via without a definition"
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        set box [$shape getBox]
        lappend shapes [list rect [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Raw operands of each patch: RECT (14) carries dx1, three OPERANDs (11)
  # follow with dy1, dx2 and dy2.
  set deltas {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend deltas [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                           [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set count 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $odb::dbWireDecoder_RECT} continue
    if {$count >= [llength $deltas]} {
      error "HOLD: net [[$wire getNet] getName]: the decoder finds more patches than the wire holds"
    }
    lassign [$decoder getPoint] x y
    lassign [lindex $deltas $count] dx1 dy1 dx2 dy2
    lappend shapes [list rect [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
                                                  [expr {$x + $dx2}] [expr {$y + $dy2}]]
    incr count
  }
  if {$count != [llength $deltas]} {
    error "HOLD: net [[$wire getNet] getName]: $count patches decoded for [llength $deltas] in the wire"
  }
  return $shapes
}

# Holds every routed signal net that is not in keep (a list of net names)
# and returns the held nets with their wires, for release_wires.
proc hold_wires {keep} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach name $keep {
    dict set free $name 1
  }
  set held {}
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $free [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set pieces [wire_shapes $wire]
    $wire detach
    set swire [odb::dbSWire_create $net ROUTED]
    foreach piece $pieces {
      if {[lindex $piece 0] eq "via"} {
        lassign $piece - via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $piece - layer x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      }
    }
    incr shapes [llength $pieces]
    # The router reads a special net's route guides as a regular net's and
    # stops (DRT-0218), so they are kept aside with the wire.
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                           [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire $guides]
  }
  puts "HOLD: [llength $held] routed nets held as special wiring, $shapes shapes"
  return $held
}

# Gives each held net its own wire and guides back and removes its stand-in
# wiring.
proc release_wires {held} {
  foreach entry $held {
    lassign $entry net wire guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "HOLD: held net [$net getName] was given a wire of its own while held"
    }
    $wire attach $net
    if {[llength [$net getGuides]] > 0} {
      error "HOLD: held net [$net getName] was given route guides while held"
    }
    foreach entry $guides {
      lassign $entry layer via_layer box congested jumper to_term
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $to_term
    }
  }
  puts "HOLD: [llength $held] held nets released with their own wiring"
}
