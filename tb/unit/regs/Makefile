# =============================================================================
# Makefile    bus register unit test
# =============================================================================

ROOT     := $(abspath ../../..)
BUILD    ?= $(ROOT)/build/unit/regs
RTL      ?= $(ROOT)/rtl
PDK_ROOT ?= /opt/pdk
KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

KIT_SRC := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
           $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

RTL_SRC := $(RTL)/pcr_pkg.sv \
           $(RTL)/pcr_clock_gate.sv \
           $(RTL)/pcr_tie.sv \
           $(RTL)/pcr_observe.sv \
           $(RTL)/pcr_regs.sv

FREE_SRC := $(BUILD)/pcr_regs_free.sv
TB_SRC   := tb_pcr_regs.sv
TOP      := tb_pcr_regs

# -----------------------------------------------------------------------------
# Verilator
# -----------------------------------------------------------------------------

# Function splitting is off because Verilator 5.046 then declares the sync
# variable of a fork in one split function and uses it in another.
VERILATOR_FLAGS := --binary --timing --assert -j 4 --timescale 1ns/1ps \
                   -Wno-SPECIFYIGN -Wno-fatal --output-split-cfuncs 0

.PHONY: all sim icarus bad mutants clean

.DELETE_ON_ERROR:

all: sim icarus bad mutants

# -----------------------------------------------------------------------------
# Free-running reference
# -----------------------------------------------------------------------------

# The reference is the block with its handshake flops moved back to the free
# bus clock. The rule stops if the gated clock is not found.
$(BUILD)/pcr_regs_free.sv: $(RTL)/pcr_regs.sv
	mkdir -p $(BUILD)
	grep -q 'posedge bus_clk' $<
	sed -e 's/^module pcr_regs #(/module pcr_regs_free #(/' \
	    -e 's/posedge bus_clk/posedge clk/' $< > $@
	grep -q '^module pcr_regs_free #(' $@
	! grep -q 'posedge bus_clk' $@

$(BUILD)/verilator/V$(TOP): $(TB_SRC) $(RTL_SRC) $(FREE_SRC)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/verilator --top-module $(TOP) \
	  $(TB_SRC) $(RTL_SRC) $(FREE_SRC) $(KIT_SRC) > $(BUILD)/verilator.log 2>&1

# Both phases of the bus clock against the core clock
sim: $(BUILD)/verilator/V$(TOP)
	$< +phase=0 | tee $(BUILD)/sim_phase0.log
	$< +phase=1 | tee $(BUILD)/sim_phase1.log
	grep -q "^PASS" $(BUILD)/sim_phase0.log
	grep -q "^PASS" $(BUILD)/sim_phase1.log

# -----------------------------------------------------------------------------
# Icarus
# -----------------------------------------------------------------------------

icarus: $(TB_SRC) $(RTL_SRC) $(FREE_SRC)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/$(TOP).vvp -s $(TOP) \
	  $(RTL_SRC) $(FREE_SRC) $(TB_SRC) $(KIT_SRC) 2> $(BUILD)/iverilog.log
	vvp -n $(BUILD)/$(TOP).vvp +phase=0 | tee $(BUILD)/icarus_phase0.log
	vvp -n $(BUILD)/$(TOP).vvp +phase=1 | tee $(BUILD)/icarus_phase1.log
	grep -q "^PASS" $(BUILD)/icarus_phase0.log
	grep -q "^PASS" $(BUILD)/icarus_phase1.log

# -----------------------------------------------------------------------------
# Gate without its response term
# -----------------------------------------------------------------------------

# The taken write response is cut from the enable in a copy of the block,
# and the bench must then fail.
BAD_DIR := $(BUILD)/bad

bad: $(FREE_SRC)
	mkdir -p $(BAD_DIR)/rtl
	cp $(RTL_SRC) $(BAD_DIR)/rtl/
	sed -i 's/^\(  assign bus_enable = .*\) | b_take | /\1 | /' $(BAD_DIR)/rtl/pcr_regs.sv
	! cmp -s $(RTL)/pcr_regs.sv $(BAD_DIR)/rtl/pcr_regs.sv
	verilator $(VERILATOR_FLAGS) --Mdir $(BAD_DIR)/verilator --top-module $(TOP) \
	  $(TB_SRC) $(addprefix $(BAD_DIR)/rtl/,$(notdir $(RTL_SRC))) $(FREE_SRC) $(KIT_SRC) \
	  > $(BAD_DIR)/verilator.log 2>&1
	$(BAD_DIR)/verilator/V$(TOP) +phase=0 > $(BAD_DIR)/sim.log 2>&1
	grep -q "^FAIL tb_pcr_regs" $(BAD_DIR)/sim.log
	grep -m 2 "^FAIL" $(BAD_DIR)/sim.log

# -----------------------------------------------------------------------------
# Mutant of the sign-off draw
# -----------------------------------------------------------------------------

# A copy whose write response is left out of the bus reset must fail on the
# response check after the reset. The free-running reference is made from the
# same copy, so only the bench's own checks can see the change.
MUTANT_DIR := $(BUILD)/mutants/bresp

mutants:
	mkdir -p $(MUTANT_DIR)/rtl
	cp $(RTL_SRC) $(MUTANT_DIR)/rtl/
	sed -i '/^      s_axi_bresp    <= RESP_OKAY;$$/d' $(MUTANT_DIR)/rtl/pcr_regs.sv
	! cmp -s $(RTL)/pcr_regs.sv $(MUTANT_DIR)/rtl/pcr_regs.sv
	sed -e 's/^module pcr_regs #(/module pcr_regs_free #(/' \
	    -e 's/posedge bus_clk/posedge clk/' $(MUTANT_DIR)/rtl/pcr_regs.sv > $(MUTANT_DIR)/pcr_regs_free.sv
	iverilog -g2012 -o $(MUTANT_DIR)/$(TOP).vvp -s $(TOP) \
	  $(addprefix $(MUTANT_DIR)/rtl/,$(notdir $(RTL_SRC))) $(MUTANT_DIR)/pcr_regs_free.sv $(TB_SRC) \
	  $(KIT_SRC) 2> $(MUTANT_DIR)/iverilog.log
	vvp -n $(MUTANT_DIR)/$(TOP).vvp +phase=0 > $(MUTANT_DIR)/sim.log 2>&1 || true
	! grep -q "^PASS" $(MUTANT_DIR)/sim.log
	grep -m 1 "^FAIL bresp after bus reset" $(MUTANT_DIR)/sim.log

clean:
	rm -rf $(BUILD)
