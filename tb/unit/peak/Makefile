# =============================================================================
# Makefile    peak unit test
# =============================================================================

ROOT     := $(abspath ../../..)
BUILD    ?= $(ROOT)/build/xpeak/peak
PDK_ROOT ?= /opt/pdk
KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SEED     ?= 1
PKG      ?= $(ROOT)/rtl/pcr_pkg.sv

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

KIT_SRC := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
           $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

RTL_SRC := $(PKG) \
           $(ROOT)/rtl/pcr_clock_gate.sv \
           $(ROOT)/rtl/pcr_peak.sv

TB_SRC  := tb_pcr_peak.sv
TOP     := tb_pcr_peak

VERILATOR_FLAGS := --binary --timing --assert -j 4 --timescale 1ns/1ps \
                   -Wno-SPECIFYIGN -Wno-fatal

.PHONY: all points2 points4 icarus bad bad_fit constants clean

.DELETE_ON_ERROR:

all: points2 points4 icarus bad bad_fit constants

# -----------------------------------------------------------------------------
# Vectors and builds
# -----------------------------------------------------------------------------

$(BUILD)/sets.count: gen_vectors.py $(ROOT)/model/pcr_model.py $(PKG)
	mkdir -p $(BUILD)
	PCR_PKG=$(PKG) python3 gen_vectors.py $(SEED) $(BUILD)/vectors > $@

$(BUILD)/p%/V$(TOP): $(TB_SRC) $(RTL_SRC)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GFFT_POINTS=$* --Mdir $(BUILD)/p$* --top-module $(TOP) \
	  $(RTL_SRC) $(TB_SRC) $(KIT_SRC) > $(BUILD)/verilator_p$*.log 2>&1

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# One run per engine width, each must print PASS.
points2 points4: points%: $(BUILD)/p%/V$(TOP) $(BUILD)/sets.count
	$< +vectors=$(BUILD)/vectors +sets=$$(cat $(BUILD)/sets.count) | tee $(BUILD)/sim_p$*.log
	grep -q "^PASS" $(BUILD)/sim_p$*.log

# One expected height bit is flipped, so the run must report a mismatch.
bad: $(BUILD)/p2/V$(TOP) $(BUILD)/sets.count
	$< +vectors=$(BUILD)/vectors +sets=1 +bad > $(BUILD)/bad.log 2>&1
	grep -q "^FAIL" $(BUILD)/bad.log
	grep "set 0: dx0" $(BUILD)/bad.log

# Four-state run of the same vectors at the default width.
icarus: $(TB_SRC) $(RTL_SRC) $(BUILD)/sets.count
	iverilog -g2012 -o $(BUILD)/$(TOP).vvp -s $(TOP) \
	  $(RTL_SRC) $(TB_SRC) $(KIT_SRC) 2> $(BUILD)/iverilog.log
	vvp -n $(BUILD)/$(TOP).vvp +vectors=$(BUILD)/vectors +sets=$$(cat $(BUILD)/sets.count) \
	  > $(BUILD)/icarus.log
	grep "^PASS" $(BUILD)/icarus.log

# Neighbours that disagree with the snooped surface must stop the run on
# the divider range assertion.
bad_fit: $(BUILD)/p2/V$(TOP) $(BUILD)/sets.count
	! $< +vectors=$(BUILD)/vectors +sets=1 +bad_fit > $(BUILD)/bad_fit.log 2>&1
	grep "above D on x" $(BUILD)/bad_fit.log

# The package constants must be the model's.
constants:
	PCR_PKG=$(PKG) python3 gen_vectors.py constants

clean:
	rm -rf $(BUILD)
