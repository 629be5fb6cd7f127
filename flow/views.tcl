# =============================================================================
# views.tcl    abstract and netlists for hand-off
# =============================================================================

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

set_thread_count $::env(VIEW_THREADS)

if {![file readable $::env(VIEW_ODB)]} { error "missing input $::env(VIEW_ODB)" }
read_db $::env(VIEW_ODB)

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# Every layer that the block draws on is blocked whole, so that the chip
# routes over it only on TopMetal2.
write_abstract_lef -bloat_occupied_layers $view_dir/toyon_pcr.lef

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

write_verilog $view_dir/toyon_pcr.v
write_verilog -include_pwr_gnd $view_dir/toyon_pcr_pg.v
