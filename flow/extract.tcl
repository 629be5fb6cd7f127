# =============================================================================
# extract.tcl    extracted parasitics of a routed stage
# =============================================================================

# Extraction rewrites the router's patches in the database, so it runs in a
# session of its own and the database is never written back.
set stage $::env(EXTRACT_STAGE)
set stage_input $stage.odb
source flow/load.tcl

# The kit's extraction rules hold one nominal corner. The slow and fast
# views are scaled by 11%, as the sign-off extraction is. adjust_rc scales
# the extracted values, not the last adjusted ones.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $flow_build/$stage.typ.spef
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef $flow_build/$stage.slow.spef
adjust_rc -res_factor 0.89 -cc_factor 0.89 -gndc_factor 0.89
write_spef $flow_build/$stage.fast.spef
