# =============================================================================
# floorplan.tcl    outline, macro rows, tracks and pins
# =============================================================================

set stage_input 1_synth.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source flow/pins.tcl

# ABC leaves about one buffer per logic cell, and repair_design puts back the
# ones that placement needs.
remove_buffers

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The outline was fixed at RTL freeze from the synthesized area at 52%
# utilization and an aspect of 1.8 (specification, Floorplan). It stays fixed
# when the netlist changes, and the estimate below only reports what the
# current netlist would fill.
set die_width    2172.00
set die_height   1228.50
set margin_x     20.16
set margin_y     22.68
set core_width   [expr {$die_width - 2 * $margin_x}]
set core_height  [expr {$die_height - 2 * $margin_y}]
set repair_growth 1.15

set cell_area  0.0
set scan_extra 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    if {[$master getName] ne $sram_name} {
      error "unexpected macro [$inst getName] ([$master getName])"
    }
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set scan_master [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[$master isSequential] && $scan_master ne "NULL" && $scan_master ne $master} {
    set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    set scan_extra [expr {$scan_extra + $scan_area - $area}]
  }
}

set macro_master [[lindex $macros 0] getMaster]
set macro_width  [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_area   [expr {[llength $macros] * $macro_width * $macro_height}]
set placed_area  [expr {($cell_area + $scan_extra) * $repair_growth + $macro_area}]

puts [format "FLOORPLAN cells %.0f um2, scan %.0f um2, macros %.0f um2" $cell_area $scan_extra $macro_area]
puts [format "FLOORPLAN core %.2f x %.2f um, die %.2f x %.2f um, estimated utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site CoreSite

# -----------------------------------------------------------------------------
# Tracks
# -----------------------------------------------------------------------------

# The platform's pitches miss the cell grid. These match the 0.48 um site and
# the 3.78 um row, which holds nine tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# -----------------------------------------------------------------------------
# Macro rows
# -----------------------------------------------------------------------------

set core_left   $margin_x
set core_bottom $margin_y
set core_right  [expr {$margin_x + $core_width}]
set core_top    [expr {$margin_y + $core_height}]

proc on_grid {value pitch} {
  return [expr {$pitch * round($value / $pitch)}]
}

# Buffer 1 leaves four equal gaps and two end gaps along the south edge for the
# bus and test pins. Buffer 0 is abutted and centred under the north edge.
set south_gap   [on_grid [expr {($core_width - 4 * $macro_width) / 5}] 0.48]
set north_start [on_grid [expr {$core_left + ($core_width - 4 * $macro_width) / 2}] 0.48]
set middle      [expr {$core_bottom + [on_grid [expr {$core_height / 2}] 3.78]}]

foreach inst $macros {
  if {![regexp {g_buf\\?\[(\d)\\?\]\.g_bank\\?\[(\d)\\?\]} [$inst getName] -> buffer bank]} {
    error "macro [$inst getName] has no buffer and bank in its name"
  }
  switch $buffer {
    0 {
      set x [expr {$north_start + $bank * $macro_width}]
      set y [expr {$core_top - $macro_height}]
      set orientation R0
    }
    1 {
      set x [expr {$core_left + $south_gap + $bank * ($macro_width + $south_gap)}]
      set y $core_bottom
      set orientation MX
    }
    2 {
      set x [expr {$bank < 2 ? $core_left : $core_right - $macro_width}]
      set y [expr {$bank % 2 == 0 ? $middle : $middle - $macro_height}]
      set orientation [expr {$bank % 2 == 0 ? "MX" : "R0"}]
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "MACRO %-50s buffer %d bank %d  %8.2f %8.2f  %s" [$inst getName] $buffer $bank $x $y $orientation]
}

# Rows stop one halo short of every macro edge, which leaves the macro pins
# free for pin access.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

place_block_pins $block

write_db $flow_build/2_1_floorplan.odb
