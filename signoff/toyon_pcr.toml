# =============================================================================
# toyon_pcr.toml    sign-off configuration of the toyon_pcr block
# =============================================================================

include = "signoff/toyon_pcr.limits.toml"
design  = "design.json"
patience = 4

# s_axi_aclk is clk divided by two outside the block, edge aligned
related_clocks = [["clk", "s_axi_aclk"]]

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/toyon_pcr_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/toyon_pcr_scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc  = ["constraints/toyon_pcr_scan_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/toyon_pcr_bist.sdc"]

# =============================================================================
# Inserted test logic
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"

# =============================================================================
# Crossings
# =============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["func", "bist"]
reason = "each reset port passes a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["scan_shift", "scan_capture"]
reason = "in test mode the resets come straight from their ports for scan control"

# =============================================================================
# Power
# =============================================================================

[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"
