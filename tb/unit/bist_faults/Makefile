# =============================================================================
# Makefile    BIST results with faulty SRAM models
# =============================================================================

SHELL    := /bin/bash
ROOT     := $(abspath ../../..)
BUILD    ?= $(ROOT)/build/unit/bist_faults
PDK_ROOT ?= /opt/pdk
KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# The fault model takes the place of the kit's macro file and wraps the kit's
# behavioral core.
KIT_SRC   := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
MODEL_SRC := $(ROOT)/tb/models/sram_faults.sv

# Every design file, so that the bench follows the units that the wrappers use
PYTHON  ?= python3
RTL_SRC := $(addprefix $(ROOT)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))'))

TB_SRC  := $(ROOT)/tb/models/sram_fault_reference.sv tb_pcr_bist_faults.sv
TOP     := tb_pcr_bist_faults

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

# One fault a run, each run in the three address orders. In the last_read
# case the complement and Gray orders find the fault only at the last read
# of the whole test (word 128 in M5 of buffer 2).
FAULT_ORDERS := +orders=012

CASE_good          := +orders=0123
CASE_stuck1        := $(FAULT_ORDERS) +sram_fault=stuck1 '+sram_fault_macro=g_buf[0].g_bank[1]' +sram_fault_word=77 +sram_fault_bit=5
CASE_stuck0        := $(FAULT_ORDERS) +sram_fault=stuck0 '+sram_fault_macro=g_buf[2].g_bank[3]' +sram_fault_word=200 +sram_fault_bit=31
CASE_no_rise       := $(FAULT_ORDERS) +sram_fault=no_rise '+sram_fault_macro=g_buf[1].g_bank[0]' +sram_fault_word=3 +sram_fault_bit=12
CASE_no_fall       := $(FAULT_ORDERS) +sram_fault=no_fall '+sram_fault_macro=g_buf[0].g_bank[2]' +sram_fault_word=250 +sram_fault_bit=0
CASE_alias_up      := $(FAULT_ORDERS) +sram_fault=alias '+sram_fault_macro=g_buf[1].g_bank[3]' +sram_fault_word=2 +sram_fault_other=254
CASE_alias_down    := $(FAULT_ORDERS) +sram_fault=alias '+sram_fault_macro=g_buf[2].g_bank[0]' +sram_fault_word=3 +sram_fault_other=2
CASE_couple_rise1  := $(FAULT_ORDERS) +sram_fault=couple_rise1 '+sram_fault_macro=g_buf[0].g_bank[3]' +sram_fault_word=64 +sram_fault_bit=7 +sram_fault_other=10 +sram_fault_other_bit=20
CASE_couple_rise0  := $(FAULT_ORDERS) +sram_fault=couple_rise0 '+sram_fault_macro=g_buf[2].g_bank[2]' +sram_fault_word=5 +sram_fault_bit=9 +sram_fault_other=240 +sram_fault_other_bit=9
CASE_couple_fall1  := $(FAULT_ORDERS) +sram_fault=couple_fall1 '+sram_fault_macro=g_buf[1].g_bank[1]' +sram_fault_word=128 +sram_fault_bit=3 +sram_fault_other=129 +sram_fault_other_bit=3
CASE_couple_fall0  := $(FAULT_ORDERS) +sram_fault=couple_fall0 '+sram_fault_macro=g_buf[0].g_bank[0]' +sram_fault_word=255 +sram_fault_bit=16 +sram_fault_other=0 +sram_fault_other_bit=2
CASE_last_read     := $(FAULT_ORDERS) +sram_fault=couple_fall1 '+sram_fault_macro=g_buf[2].g_bank[1]' +sram_fault_word=128 +sram_fault_bit=3 +sram_fault_other=129 +sram_fault_other_bit=3
CASE_bank_tie      := $(FAULT_ORDERS) +sram_fault=stuck1 '+sram_fault_macro=g_buf[1].' +sram_fault_word=33 +sram_fault_bit=4
CASE_every_buffer  := $(FAULT_ORDERS) +sram_fault=no_rise '+sram_fault_macro=g_bank[2].' +sram_fault_word=141 +sram_fault_bit=30

CASES := good stuck1 stuck0 no_rise no_fall alias_up alias_down couple_rise1 couple_rise0 \
         couple_fall1 couple_fall0 last_read bank_tie every_buffer

# Whole-block runs of the same faults, read through the bus registers. Each
# plants its fault in all twelve macros, so every wrapper must report.
BLOCK_TOP := bist_tb
BLOCK_SRC := $(ROOT)/tb/models/sram_fault_reference.sv $(ROOT)/tb/bist/bist_tb.sv

BLOCK_good         := +orders=0123
BLOCK_stuck1       := +orders=0 +sram_fault=stuck1 +sram_fault_macro=u_macro +sram_fault_word=77 +sram_fault_bit=5
BLOCK_stuck0       := +orders=1 +sram_fault=stuck0 +sram_fault_macro=u_macro +sram_fault_word=200 +sram_fault_bit=31
BLOCK_alias        := +orders=2 +sram_fault=alias +sram_fault_macro=u_macro +sram_fault_word=3 +sram_fault_other=2
BLOCK_couple_fall1 := +orders=01 +sram_fault=couple_fall1 +sram_fault_macro=u_macro +sram_fault_word=128 +sram_fault_bit=3 +sram_fault_other=129 +sram_fault_other_bit=3

BLOCK_CASES := good stuck1 stuck0 alias couple_fall1

# A case passes on its pass line with no failure, error or assertion message.
# Arguments: command, case, log prefix, plusargs, pass line.
define RUN_CASE
$(1) $(4) > $(BUILD)/$(3)_$(2).log 2>&1 || echo "FAIL exit status $$?" >> $(BUILD)/$(3)_$(2).log; \
if grep -qx '$(5)' $(BUILD)/$(3)_$(2).log && ! grep -q '^FAIL\|^ERROR\|^BENCH FAIL\|%Error\|Assertion' $(BUILD)/$(3)_$(2).log; then \
  echo "$(3) $(2): pass"; else echo "$(3) $(2): FAIL, see $(BUILD)/$(3)_$(2).log"; failed=1; fi; \
grep '^RESULT\|^FAIL\|^ERROR\|%Error' $(BUILD)/$(3)_$(2).log | head -n 8;
endef

# -----------------------------------------------------------------------------
# Verilator
# -----------------------------------------------------------------------------

VERILATOR_FLAGS := --binary --timing --assert -j 4 --timescale 1ns/1ps \
                   +define+FUNCTIONAL -Wno-SPECIFYIGN -Wno-fatal

.PHONY: all sim block icarus bad clean

all: sim block icarus bad

$(BUILD)/verilator/V$(TOP): $(TB_SRC) $(RTL_SRC) $(MODEL_SRC)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/verilator --top-module $(TOP) \
	  $(TB_SRC) $(RTL_SRC) $(MODEL_SRC) $(KIT_SRC) > $(BUILD)/verilator.log 2>&1

sim: $(BUILD)/verilator/V$(TOP)
	@failed=0; $(foreach case,$(CASES),$(call RUN_CASE,$<,$(case),sim,$(CASE_$(case)),PASS $(TOP))) exit $$failed

$(BUILD)/block/V$(BLOCK_TOP): $(BLOCK_SRC) $(RTL_SRC) $(MODEL_SRC)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/block --top-module $(BLOCK_TOP) \
	  $(BLOCK_SRC) $(RTL_SRC) $(MODEL_SRC) $(KIT_SRC) > $(BUILD)/block.log 2>&1

block: $(BUILD)/block/V$(BLOCK_TOP)
	@failed=0; $(foreach case,$(BLOCK_CASES),$(call RUN_CASE,$<,$(case),block,$(BLOCK_$(case)),BENCH PASS)) exit $$failed

# -----------------------------------------------------------------------------
# Icarus
# -----------------------------------------------------------------------------

$(BUILD)/$(TOP).vvp: $(TB_SRC) $(RTL_SRC) $(MODEL_SRC)
	mkdir -p $(BUILD)
	iverilog -g2012 -DFUNCTIONAL -o $@ -s $(TOP) \
	  $(RTL_SRC) $(TB_SRC) $(MODEL_SRC) $(KIT_SRC) 2> $(BUILD)/iverilog.log

icarus: $(BUILD)/$(TOP).vvp
	@failed=0; $(foreach case,$(CASES),$(call RUN_CASE,vvp -n $<,$(case),icarus,$(CASE_$(case)),PASS $(TOP))) exit $$failed

# -----------------------------------------------------------------------------
# Compare disabled
# -----------------------------------------------------------------------------

# A wrapper copy whose compare never fires must fail the stuck-at case.
BAD_BANK := $(BUILD)/bad/pcr_sram_bank.sv

$(BAD_BANK): $(ROOT)/rtl/pcr_sram_bank.sv
	mkdir -p $(@D)
	sed 's/bist_error     <= check_q &/bist_error     <= 1'"'"'b0 \&/' $< > $@
	test "$$(grep -c "bist_error     <= 1'b0 &" $@)" -eq 1

bad: $(BAD_BANK) $(TB_SRC) $(MODEL_SRC)
	iverilog -g2012 -DFUNCTIONAL -o $(BUILD)/bad/$(TOP).vvp -s $(TOP) \
	  $(filter-out %/pcr_sram_bank.sv,$(RTL_SRC)) $(BAD_BANK) $(TB_SRC) $(MODEL_SRC) $(KIT_SRC) \
	  2> $(BUILD)/bad/iverilog.log
	! vvp -n $(BUILD)/bad/$(TOP).vvp $(CASE_stuck1) > $(BUILD)/bad/stuck1.log 2>&1 || \
	  ! grep -qx 'PASS $(TOP)' $(BUILD)/bad/stuck1.log
	grep -q '^FAIL order 0: BIST_FAIL 0, expected 1' $(BUILD)/bad/stuck1.log
	grep '^FAIL' $(BUILD)/bad/stuck1.log | head -n 3

clean:
	rm -rf $(BUILD)
