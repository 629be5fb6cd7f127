# =============================================================================
# views_spef.tcl    extracted parasitics at three corners
# =============================================================================

set view_dir     $::env(VIEW_DIR)
set platform_dir /opt/orfs/flow/platforms/ihp-sg13g2
file mkdir $view_dir

set_thread_count $::env(VIEW_THREADS)

if {![file readable $::env(VIEW_ODB)]} { error "missing input $::env(VIEW_ODB)" }
read_db $::env(VIEW_ODB)

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# The flow's final stage extracts the same way, with the kit's rules of one
# nominal corner, and scales slow and fast by 11%. Extraction rewrites the
# router's patches, so the database is never written back.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules

# adjust_rc scales the extracted values, not the last adjusted ones, so each
# factor is given against the nominal corner.
write_spef $view_dir/toyon_pcr_typ.spef
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef $view_dir/toyon_pcr_slow.spef
adjust_rc -res_factor 0.89 -cc_factor 0.89 -gndc_factor 0.89
write_spef $view_dir/toyon_pcr_fast.spef
