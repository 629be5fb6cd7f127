# =============================================================================
# Makefile    cross-power unit test
# =============================================================================

ROOT     := $(abspath ../../..)
BUILD    ?= $(ROOT)/build/xpeak/xpower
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
           $(ROOT)/rtl/pcr_xpower.sv

TB_SRC  := tb_pcr_xpower.sv
TOP     := tb_pcr_xpower

VERILATOR_FLAGS := --binary --timing --assert -j 4 --timescale 1ns/1ps \
                   -Wno-SPECIFYIGN -Wno-fatal

.PHONY: all sim bad icarus bounds constants clean

.DELETE_ON_ERROR:

all: sim icarus bad constants

# -----------------------------------------------------------------------------
# Vectors and build
# -----------------------------------------------------------------------------

$(BUILD)/sets.count: gen_vectors.py $(ROOT)/model/pcr_model.py $(PKG)
	mkdir -p $(BUILD)
	PCR_PKG=$(PKG) python3 gen_vectors.py $(SEED) $(BUILD)/vectors > $@

$(BUILD)/verilator/V$(TOP): $(TB_SRC) $(RTL_SRC)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/verilator --top-module $(TOP) \
	  $(RTL_SRC) $(TB_SRC) $(KIT_SRC) > $(BUILD)/verilator.log 2>&1

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

sim: $(BUILD)/verilator/V$(TOP) $(BUILD)/sets.count
	$< +vectors=$(BUILD)/vectors +sets=$$(cat $(BUILD)/sets.count) | tee $(BUILD)/sim.log
	grep -q "^PASS" $(BUILD)/sim.log

# One expected word is flipped, so the run must report a mismatch.
bad: $(BUILD)/verilator/V$(TOP) $(BUILD)/sets.count
	$< +vectors=$(BUILD)/vectors +sets=1 +bad > $(BUILD)/bad.log 2>&1
	grep -q "^FAIL" $(BUILD)/bad.log
	grep "idx 5:" $(BUILD)/bad.log

# Four-state run of the same vectors at the default width.
icarus: $(TB_SRC) $(RTL_SRC) $(BUILD)/sets.count
	iverilog -g2012 -o $(BUILD)/$(TOP).vvp -s $(TOP) \
	  $(RTL_SRC) $(TB_SRC) $(KIT_SRC) 2> $(BUILD)/iverilog.log
	vvp -n $(BUILD)/$(TOP).vvp +vectors=$(BUILD)/vectors +sets=$$(cat $(BUILD)/sets.count) \
	  > $(BUILD)/icarus.log
	grep "^PASS" $(BUILD)/icarus.log

# Exhaustive ranges behind the register widths of the rotators, about a
# minute on four threads, so it is not part of all.
bounds: rotator_bounds.c
	mkdir -p $(BUILD)
	gcc -O2 -o $(BUILD)/rotator_bounds rotator_bounds.c -lpthread
	$(BUILD)/rotator_bounds | tee $(BUILD)/bounds.txt

# The package constants must be the model's.
constants:
	PCR_PKG=$(PKG) python3 gen_vectors.py constants

clean:
	rm -rf $(BUILD)
