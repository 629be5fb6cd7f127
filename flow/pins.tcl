# =============================================================================
# pins.tcl    pin sides and keep-outs from the macro rows
# =============================================================================

set pin_pitch  1.92
set macro_halo 10.0

# Every signal pin stands where the released view of release 1.1 has it
# (constraints/pin_positions.txt, made by make pin-positions), so that a
# rebuild keeps the block's pins for the chip. Release 1.2's first rebuild
# left the pins to the pin placer, which moved 193 of 226 by up to 1,056 um.
# A pin of the design that the file lacks, or a line that names no pin of
# the design, stops the stage.
set pin_position_file constraints/pin_positions.txt

proc place_block_pins {block} {
  global pin_position_file
  if {![file readable $pin_position_file]} {
    error "PINS: no pin position file $pin_position_file"
  }
  set positions [dict create]
  set file [open $pin_position_file]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 6} { error "PINS: cannot read the line '$line' of $pin_position_file" }
    lassign $line name layer x y width height
    dict set positions $name [list $layer $x $y $width $height]
  }
  close $file
  set placed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $positions $name]} { error "PINS: pin $name has no position in $pin_position_file" }
    lassign [dict get $positions $name] layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
      -force_to_die_boundary
    dict unset positions $name
    incr placed
  }
  if {[dict size $positions] > 0} {
    error "PINS: [dict size $positions] positions name no pin of the design: [lrange [dict keys $positions] 0 9]"
  }
  puts "PINS: $placed pins placed from $pin_position_file"
}

# The pin placer's own choice, by edge and away from the macros, which made
# the positions of releases 1.0 and 1.1. It is kept for a new pin set.
proc place_block_pins_free {block} {
  global pin_pitch macro_halo
  set dbu [$block getDbUnitsPerMicron]
  set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set core    [$block getCoreArea]

  # Pixels enter on the west, results leave on the east, and the bus, clock,
  # reset, test and BIST pins share the south edge.
  set west_pins  {}
  set east_pins  {}
  set south_pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match px_* $name]} {
      lappend west_pins $name
    } elseif {[string match res_* $name]} {
      lappend east_pins $name
    } else {
      lappend south_pins $name
    }
  }
  set_io_pin_constraint -region left:*   -pin_names $west_pins
  set_io_pin_constraint -region right:*  -pin_names $east_pins
  set_io_pin_constraint -region bottom:* -pin_names $south_pins

  # No pin may stand where a macro lies against the core edge, so each such
  # span is excluded together with its halo. The north edge holds only the
  # supply taps.
  set exclusions [list -exclude top:*]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set low_x  [expr {max(0.0, ([$box xMin] / double($dbu)) - $macro_halo)}]
    set high_x [expr {[$box xMax] / double($dbu) + $macro_halo}]
    set low_y  [expr {max(0.0, ([$box yMin] / double($dbu)) - $macro_halo)}]
    set high_y [expr {min($die_top, [$box yMax] / double($dbu) + $macro_halo)}]
    if {[$box yMin] == [$core yMin]} {
      lappend exclusions -exclude bottom:$low_x-$high_x
    }
    if {[$box xMin] == [$core xMin]} {
      lappend exclusions -exclude left:$low_y-$high_y
    }
    if {[$box xMax] == [$core xMax]} {
      lappend exclusions -exclude right:$low_y-$high_y
    }
  }

  place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance $pin_pitch {*}$exclusions
}
