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
SIM     := $(BUILD)/p2/V$(TOP)
SIM_4   := $(BUILD)/p4/V$(TOP)

VERILATOR_FLAGS := --binary --timing --assert -j 4 --timescale 1ns/1ps \
                   +define+FUNCTIONAL -Wno-SPECIFYIGN -Wno-fatal

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

.PHONY: all pairs bist framing bist_busy width4 bist_short_gap bist_short_idle clean

all: pairs bist framing bist_busy width4 bist_short_gap bist_short_idle

# one simulator per engine width
$(BUILD)/p%/V$(TOP): $(TB_SRC) $(RTL_SRC)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GFFT_POINTS=$* --Mdir $(BUILD)/p$* --top-module $(TOP) \
	  $(TB_SRC) $(RTL_SRC) $(KIT_SRC) > $(BUILD)/verilator_p$*.log 2>&1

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

# Two pairs back to back at four points a cycle.
width4: $(SIM_4)
	cd $(ROOT) && $(SIM_4) +test=pairs +first=0 +count=2 | tee $(BUILD)/width4.log
	grep -q "^PASS" $(BUILD)/width4.log

# -----------------------------------------------------------------------------
# BIST requested during a short pair
# -----------------------------------------------------------------------------

# Each run of a sweep writes its own log and prints one PASS or FAIL line,
# and the target fails after the sweep if any run failed.
verdict = if grep -q "^PASS" $(BUILD)/$$run.log; then echo "PASS $$run"; \
          else grep -m 6 "FAIL\|Error" $(BUILD)/$$run.log; echo "FAIL $$run"; status=1; fi

# The pair ends short after a source gap of 6 or 30 cycles, which leaves
# the window pipeline empty when its last kept beat is taken.
bist_short_gap: $(SIM) $(SIM_4)
	status=0; \
	for points in 2 4; do for phase in 0 1; do for request in pin command; do for gap in 6 30; do \
	  run=bist_short_gap_p$${points}_$${request}_phase$${phase}_gap$${gap}; \
	  (cd $(ROOT) && $(BUILD)/p$$points/V$(TOP) +test=bist_short_gap +first=10 \
	    +request=$$request +phase=$$phase +gap=$$gap) > $(BUILD)/$$run.log 2>&1; \
	  $(verdict); \
	done; done; done; done; \
	exit $$status

# A two-beat short pair from idle, offered one cycle after the request.
bist_short_idle: $(SIM) $(SIM_4)
	status=0; \
	for points in 2 4; do for phase in 0 1; do for request in pin command; do \
	  run=bist_short_idle_p$${points}_$${request}_phase$${phase}; \
	  (cd $(ROOT) && $(BUILD)/p$$points/V$(TOP) +test=bist_short_idle +first=12 \
	    +request=$$request +phase=$$phase) > $(BUILD)/$$run.log 2>&1; \
	  $(verdict); \
	done; done; done; \
	exit $$status

clean:
	rm -rf $(BUILD)
