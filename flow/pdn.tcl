# =============================================================================
# pdn.tcl    power grid and the north supply taps
# =============================================================================

set stage_input 2_2_scan.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

# The array supply of the SRAM joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Strap plan
# -----------------------------------------------------------------------------

set die        [$block getDieArea]
set core       [$block getCoreArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]
set core_left  [expr {[$core xMin] / double($dbu)}]

# The chip feeds each rail at five taps on the north edge, at x = (2i+1)W/10,
# with VDD 15 um west and VSS 15 um east of that line. The TopMetal1 straps of
# each net divide a tap spacing into whole steps of at least 60 um, so that
# every few straps one lands on a tap and every row segment between the south
# macros is crossed by both nets. The pitch is rounded to 10 nm, which moves
# the last tap by less than 0.1 um.
set tap_offset      15.0
set tm1_width       8.0
set straps_per_tap [expr {int($die_width / 5.0 / 60.0)}]
set tm1_pitch       [expr {0.01 * round(100 * $die_width / 5.0 / $straps_per_tap)}]

# Each net has its own set of straps, so that its first strap can be the
# first one inside the core, and the row segments at both ends of the south
# row see both nets.
proc first_strap {position pitch left width} {
  return [expr {$position - $pitch * floor(($position - $left - $width / 2) / $pitch)}]
}
set first_vdd [first_strap [expr {$die_width / 10.0 - $tap_offset}] $tm1_pitch $core_left $tm1_width]
set first_vss [first_strap [expr {$die_width / 10.0 + $tap_offset}] $tm1_pitch $core_left $tm1_width]

# Metal5 straps cross every macro, where they meet the Metal4 supply pins
# (VDD!, VDDARRAY! and VSS!), and tie the TopMetal1 straps together over the
# north row. They are kept off the rows, because a Metal5 strap there blocks
# the Metal1 to TopMetal1 via stacks of the rails within about 8 um of it.
set sram_m5_width 2.0
set sram_m5_pitch 30.0

# -----------------------------------------------------------------------------
# Standard cell grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -nets VDD -width $tm1_width -pitch $tm1_pitch \
  -offset [expr {0.01 * round(100 * ($first_vdd - $core_left))}] -extend_to_boundary
add_pdn_stripe -grid core_grid -layer TopMetal1 -nets VSS -width $tm1_width -pitch $tm1_pitch \
  -offset [expr {0.01 * round(100 * ($first_vss - $core_left))}] -extend_to_boundary

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

define_pdn_grid -macro -name sram_grid -cells $sram_name -voltage_domains CORE -halo {10 10}

add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch \
  -offset 4.0 -spacing [expr {$sram_m5_pitch / 2 - $sram_m5_width}]

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# -----------------------------------------------------------------------------
# North taps
# -----------------------------------------------------------------------------

# Pins sit on the TopMetal1 strap nearest each tap, 10 um deep from the edge.
set tm1 [$tech findLayer TopMetal1]
set pin_depth 10.0

proc strap_centres {net layer} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer || [$box getDX] > [$box getDY]} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return [lsort -integer -unique $centres]
}

foreach {net_name side} {VDD -1 VSS 1} {
  set net   [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set centres [strap_centres $net $tm1]
  for {set tap 0} {$tap < 5} {incr tap} {
    set wanted [expr {round(((2 * $tap + 1) * $die_width / 10.0 + $side * $tap_offset) * $dbu)}]
    set nearest [lindex $centres 0]
    foreach centre $centres {
      if {abs($centre - $wanted) < abs($nearest - $wanted)} {
        set nearest $centre
      }
    }
    if {abs($nearest - $wanted) > $dbu} {
      error "no $net_name strap within 1 um of tap $tap ([expr {$wanted / double($dbu)}] um)"
    }
    set half [expr {round($tm1_width * $dbu / 2)}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tm1 [expr {$nearest - $half}] [expr {round(($die_top - $pin_depth) * $dbu)}] \
      [expr {$nearest + $half}] [$die yMax]
    $bpin setPlacementStatus FIRM
    puts [format "TAP %s %d at %.2f um" $net_name $tap [expr {$nearest / double($dbu)}]]
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_build/2_3_pdn.odb
