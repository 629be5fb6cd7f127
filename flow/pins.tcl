# =============================================================================
# pins.tcl    pin sides and keep-outs from the macro rows
# =============================================================================

set pin_pitch  1.92
set macro_halo 10.0

proc place_block_pins {block} {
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
