# =============================================================================
# scan_replace.tcl    swap every flop for its scan twin
# =============================================================================

set stage_input 2_1_floorplan.odb
source flow/load.tcl

# The swap crashes on this kit once the power grid exists, so it runs first.
scan_replace

write_db $flow_build/2_2_scan.odb
