# =============================================================================
# place.tcl    port buffers, electrical repair and legal placement
# =============================================================================

set stage_input 3_1_global_place.odb
source flow/load.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------

buffer_ports -inputs -outputs

# buffer_ports gives the port's net a new name and leaves the port's own name
# on the net inside the buffer. Where a scan chain ends on that net, the
# netlist would write it as the port bit and join the two, so it is renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    puts "PORTS: [$net getName] renamed, its port is on [[$port getNet] getName]"
    $net rename "[$net getName]_inner"
  }
}

repair_tie_fanout -separation 0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 0 sg13g2_tielo/L_LO

repair_design -slew_margin 20 -cap_margin 20

# -----------------------------------------------------------------------------
# Setup repair and legal placement
# -----------------------------------------------------------------------------

detailed_placement

# Setup is repaired with 0.1 ns to spare, which legalization and mirroring
# would otherwise take back from the multiplier stages.
repair_timing -setup -setup_margin 0.1
detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------

# Buffers from placement and repair join the grid only through the stored
# connection rules, so apply them again and stop on any supply pin left open.
global_connect

set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins are on no net"
}

estimate_parasitics -placement
report_design_area
report_tns
report_wns

write_db $flow_build/3_4_place.odb
