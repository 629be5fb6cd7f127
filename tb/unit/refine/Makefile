# =============================================================================
# Makefile    re-estimator unit test
# =============================================================================

ROOT     := $(abspath ../../..)
BUILD    ?= $(ROOT)/build/unit/refine
PDK_ROOT ?= /opt/pdk
KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

KIT_SRC := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
           $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

RTL_SRC := $(ROOT)/rtl/pcr_pkg.sv \
           $(ROOT)/rtl/pcr_clock_gate.sv \
           $(ROOT)/rtl/pcr_refine.sv

TB_SRC  := tb_pcr_refine.sv
TOP     := tb_pcr_refine
SIM     := $(BUILD)/verilator/V$(TOP)
VECTORS := $(BUILD)/refine_vectors.hex
COUNT   := $(BUILD)/case_count.txt

VERILATOR_FLAGS := --binary --timing --assert -j 4 --timescale 1ns/1ps \
                   -Wno-SPECIFYIGN -Wno-fatal

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

.PHONY: all sim bad constants clean

all: sim bad constants

$(VECTORS): gen_vectors.py $(ROOT)/model/pcr_model.py $(ROOT)/rtl/pcr_pkg.sv
	mkdir -p $(BUILD)
	python3 gen_vectors.py $(BUILD) > $(COUNT)

$(SIM): $(TB_SRC) $(RTL_SRC)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/verilator --top-module $(TOP) \
	  $(RTL_SRC) $(TB_SRC) $(KIT_SRC) > $(BUILD)/verilator.log 2>&1

sim: $(SIM) $(VECTORS)
	$(SIM) +vectors=$(VECTORS) +cases=$$(cat $(COUNT)) | tee $(BUILD)/sim.log
	grep -q "^PASS" $(BUILD)/sim.log

# A multiplier one cycle late must stop the run on the product width
# assertion, and a changed point of buffer 2 must fail the comparisons.
bad: $(SIM) $(VECTORS)
	! $(SIM) +vectors=$(VECTORS) +cases=$$(cat $(COUNT)) +mul_late > $(BUILD)/bad_latency.log 2>&1
	grep -q "does not fit in 16 bits" $(BUILD)/bad_latency.log
	$(SIM) +vectors=$(VECTORS) +cases=$$(cat $(COUNT)) +corrupt_buffer > $(BUILD)/bad_buffer.log 2>&1
	grep -q "^FAIL" $(BUILD)/bad_buffer.log
	! grep -q "^PASS" $(BUILD)/bad_buffer.log

# KEEP_T and NMIN in rtl/pcr_pkg.sv must be the model's.
constants:
	python3 gen_vectors.py constants

clean:
	rm -rf $(BUILD)
