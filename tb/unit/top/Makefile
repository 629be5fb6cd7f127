# =============================================================================
# Makefile    top-level smoke test
# =============================================================================

ROOT     := $(abspath ../../..)
BUILD    ?= $(ROOT)/build/unit/top
PDK_ROOT ?= /opt/pdk
KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

KIT_SRC := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
           $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
           $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
           $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

RTL_SRC := $(ROOT)/rtl/pcr_pkg.sv \
           $(filter-out $(ROOT)/rtl/pcr_pkg.sv, $(wildcard $(ROOT)/rtl/*.sv))

TB_SRC  := tb_toyon_pcr_top.sv
TOP     := tb_toyon_pcr_top
SIM     := $(BUILD)/verilator/V$(TOP)

VERILATOR_FLAGS := --binary --timing --assert -j 4 --timescale 1ns/1ps \
                   +define+FUNCTIONAL -Wno-SPECIFYIGN -Wno-fatal

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

.PHONY: all pairs bist framing bist_busy clean

all: pairs bist framing bist_busy

$(SIM): $(TB_SRC) $(RTL_SRC)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/verilator --top-module $(TOP) \
	  $(TB_SRC) $(RTL_SRC) $(KIT_SRC) > $(BUILD)/verilator.log 2>&1

# Two pairs back to back, every record checked against the model.
pairs: $(SIM)
	cd $(ROOT) && $(SIM) +test=pairs +first=0 +count=2 | tee $(BUILD)/pairs.log
	grep -q "^PASS" $(BUILD)/pairs.log

# BIST by pin and by command from idle, then one pair.
bist: $(SIM)
	cd $(ROOT) && $(SIM) +test=bist +first=2 | tee $(BUILD)/bist.log
	grep -q "^PASS" $(BUILD)/bist.log

# Short pair, then a pair without px_last and its discarded tail.
framing: $(SIM)
	cd $(ROOT) && $(SIM) +test=framing +first=4 | tee $(BUILD)/framing.log
	grep -q "^PASS" $(BUILD)/framing.log

# BIST requested by pin while a pair is half received.
bist_busy: $(SIM)
	cd $(ROOT) && $(SIM) +test=bist_busy +first=6 | tee $(BUILD)/bist_busy.log
	grep -q "^PASS" $(BUILD)/bist_busy.log

clean:
	rm -rf $(BUILD)
