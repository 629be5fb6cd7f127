# =============================================================================
# power_breakdown.tcl    power of every cell for one bench run
# =============================================================================

source scripts/load_power.tcl

# -----------------------------------------------------------------------------
# Every cell
# -----------------------------------------------------------------------------

set cells [get_cells * -filter "ref_name !~ sg13g2_fill*"]
puts "BREAKDOWN cells [llength $cells]"
report_power -instances $cells -digits 9
puts "BREAKDOWN end"

# -----------------------------------------------------------------------------
# Activity at the clock pins
# -----------------------------------------------------------------------------

# A pin that an ungated clock reaches takes the clock's own activity, not the
# annotated one, so the activity is read back from the tool.
set sinks [concat [get_cells * -filter "ref_name =~ sg13g2_sdf*"] [get_cells * -filter "ref_name == $sram"]]
set clock_pins {}
foreach sink $sinks {
  foreach pin [get_pins -of_objects $sink] {
    if {[get_property $pin lib_pin_name] in {CLK A_CLK A_BIST_CLK}} {
      lappend clock_pins $pin
    }
  }
}
puts "BREAKDOWN clock_pins [llength $clock_pins]"
foreach pin $clock_pins {
  puts "[get_full_name $pin] [get_property $pin activity]"
}
puts "BREAKDOWN end"

# -----------------------------------------------------------------------------
# Flip-flops with the clock pin alone active
# -----------------------------------------------------------------------------

# Every other pin of a flip-flop is set quiet, so its internal power is what
# the clock edges alone cost with the data held.
set flops [get_cells * -filter "ref_name =~ sg13g2_sdf*"]
set quiet {}
foreach flop $flops {
  foreach pin [get_pins -of_objects $flop] {
    if {[get_property $pin lib_pin_name] ne "CLK" && [get_property $pin direction] ne "internal"} {
      lappend quiet $pin
    }
  }
}
set_power_activity -pins $quiet -density 0 -duty 0
puts "BREAKDOWN clock_only [llength $flops]"
report_power -instances $flops -digits 9
puts "BREAKDOWN end"
