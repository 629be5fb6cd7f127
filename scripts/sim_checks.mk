# =============================================================================
# sim_checks.mk    scan shift and four-state reset simulations
# =============================================================================

SIM_CHECKS_MK := $(lastword $(MAKEFILE_LIST))

SIM_BUILD ?= build/simcheck
NETLIST   ?= build/flow/6_final.v
PDK_ROOT  ?= /opt/pdk
PYTHON    ?= python3

SIM_KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELLS     := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_UDP       := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_MACRO     := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
SIM_SRAM      := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SIM_MACRO)
SIM_DELAYED   := $(SIM_BUILD)/kit/sg13g2_stdcell.v
GATE_CELLS    ?= $(SIM_DELAYED)
SIM_BAD       := $(SIM_BUILD)/bad
IVERILOG_FLAGS = -g2012 -DFUNCTIONAL

.PHONY: scan-sim reset-sim reset-sim-rtl reset-sim-gate sim-netlist scan-bad reset-bad sim-selftest

# =============================================================================
# Cell models for netlist runs
# =============================================================================

# Every kit cell switches in zero time, so in Icarus a flop on a deeper clock
# branch takes its neighbour's new Q on the same edge. This run-time copy of the
# models delays each flop and latch output by 10 ps to remove that race.
$(SIM_DELAYED): $(SIM_CELLS)
	mkdir -p $(@D)
	sed -E 's/^([[:space:]]*)buf \((Q|Q_N), /\1buf #0.01 (\2, /' $< > $@.tmp
	test "$$(grep -c 'buf #0.01 (Q' $@.tmp)" -gt 0
	test "$$(grep -c 'buf #0.01 (Q' $@.tmp)" -eq "$$(grep -cE '^[[:space:]]*buf \(Q' $<)"
	mv $@.tmp $@

# Netlist of a flow database, for runs before the final netlist exists
SIM_ODB ?= build/flow/3_4_place.odb

sim-netlist:
	mkdir -p $(SIM_BUILD)
	printf 'read_db %s\nwrite_verilog %s\n' $(SIM_ODB) $(SIM_BUILD)/$(basename $(notdir $(SIM_ODB))).v \
	  > $(SIM_BUILD)/write_netlist.tcl
	openroad -no_init -no_splash -exit -threads 4 $(SIM_BUILD)/write_netlist.tcl \
	  > $(SIM_BUILD)/write_netlist.log 2>&1

# =============================================================================
# Scan shift
# =============================================================================

SCAN_DIR  ?= $(SIM_BUILD)/scan
SCAN_SEED ?= 1

# The trace status is kept so that the simulation still runs and reports
# after a trace error.
scan-sim: $(SIM_DELAYED)
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/chains.* $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/trace.status $(SCAN_DIR)/scan_shift.*
	test -f $(NETLIST)
	timeout 900 $(PYTHON) scripts/scan_chains.py $(NETLIST) --models $(SIM_CELLS) $(SIM_MACRO) \
	  --report $(SCAN_DIR)/chains.txt --json $(SCAN_DIR)/chains.json \
	  --include $(SCAN_DIR)/scan_chains.svh; echo $$? > $(SCAN_DIR)/trace.status
	iverilog $(IVERILOG_FLAGS) -I $(SCAN_DIR) -o $(SCAN_DIR)/scan_shift.vvp -s scan_shift_tb \
	  tb/scan/scan_shift_tb.sv $(NETLIST) $(SIM_UDP) $(GATE_CELLS) $(SIM_SRAM) \
	  > $(SCAN_DIR)/iverilog.log 2>&1
	timeout 1800 vvp -n $(SCAN_DIR)/scan_shift.vvp +seed=$(SCAN_SEED) > $(SCAN_DIR)/scan_shift.log 2>&1
	grep -v '^FIGURE' $(SCAN_DIR)/scan_shift.log
	test "$$(cat $(SCAN_DIR)/trace.status)" -eq 0
	grep -qx 'SCAN SHIFT PASS' $(SCAN_DIR)/scan_shift.log

# =============================================================================
# Four-state reset
# =============================================================================

RESET_DIR     ?= $(SIM_BUILD)/reset
RESET_RTL_DIR ?= rtl
RESET_TESTS   ?= both core bus
RESET_PHASES  ?= 0 1

SIM_DESIGN_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_RTL        = $(patsubst rtl/%,$(RESET_RTL_DIR)/%,$(SIM_DESIGN_FILES))

# Runs every test at both bus clock phases and fails if one does not pass.
define RESET_RUNS
	failed=0; \
	for test in $(RESET_TESTS); do \
	  for phase in $(RESET_PHASES); do \
	    log=$(RESET_DIR)/$(1)/$${test}_phase$${phase}.log; \
	    vvp -n $(RESET_DIR)/$(1)/reset.vvp +test=$$test +phase=$$phase > $$log 2>&1 || failed=1; \
	    if grep -qx 'RESET PASS' $$log; then result=pass; else result=FAIL; failed=1; fi; \
	    grep '^ERROR' $$log | head -n 3; \
	    printf '%-5s %-5s phase %s  %s\n' $(1) $$test $$phase $$result; \
	  done; \
	done; \
	exit $$failed
endef

reset-sim: reset-sim-rtl reset-sim-gate

reset-sim-rtl:
	mkdir -p $(RESET_DIR)/rtl
	iverilog $(IVERILOG_FLAGS) -o $(RESET_DIR)/rtl/reset.vvp -s reset_tb \
	  tb/reset/reset_tb.sv $(RESET_RTL) $(SIM_UDP) $(SIM_CELLS) $(SIM_SRAM) \
	  > $(RESET_DIR)/rtl/iverilog.log 2>&1
	@$(call RESET_RUNS,rtl)

reset-sim-gate: $(SIM_DELAYED)
	test -f $(NETLIST)
	mkdir -p $(RESET_DIR)/gate
	iverilog $(IVERILOG_FLAGS) -o $(RESET_DIR)/gate/reset.vvp -s reset_tb \
	  tb/reset/reset_tb.sv $(NETLIST) $(SIM_UDP) $(GATE_CELLS) $(SIM_SRAM) \
	  > $(RESET_DIR)/gate/iverilog.log 2>&1
	@$(call RESET_RUNS,gate)

# =============================================================================
# Faulty inputs
# =============================================================================

SCAN_FAULTS         := swap break sram
RESET_DROP_FILE     ?= pcr_seq.sv
RESET_DROP_REGISTER ?= bist_done

scan-bad:
	mkdir -p $(SIM_BAD)
	$(PYTHON) scripts/scan_chains.py $(NETLIST) --models $(SIM_CELLS) $(SIM_MACRO) \
	  --json $(SIM_BAD)/chains.json > $(SIM_BAD)/chains.txt
	for fault in $(SCAN_FAULTS); do \
	  $(PYTHON) tb/scan/break_netlist.py $(NETLIST) $(SIM_BAD)/chains.json $$fault \
	    $(SIM_BAD)/scan_$$fault.v || exit 1; \
	done

reset-bad:
	mkdir -p $(SIM_BAD)/rtl
	cp rtl/*.sv $(SIM_BAD)/rtl/
	$(PYTHON) tb/reset/drop_reset.py rtl/$(RESET_DROP_FILE) $(RESET_DROP_REGISTER) \
	  $(SIM_BAD)/rtl/$(RESET_DROP_FILE)

# Passes only when each check runs and fails on every faulty input.
sim-selftest: scan-bad reset-bad
	@for fault in $(SCAN_FAULTS); do \
	  if $(MAKE) --no-print-directory -f $(SIM_CHECKS_MK) scan-sim NETLIST=$(SIM_BAD)/scan_$$fault.v \
	       SCAN_DIR=$(SIM_BAD)/$$fault > $(SIM_BAD)/scan_$$fault.log 2>&1; then \
	    echo "scan-sim passes the $$fault netlist"; exit 1; \
	  fi; \
	  verdict=$$(cat $(SIM_BAD)/$$fault/chains.txt $(SIM_BAD)/$$fault/scan_shift.log 2>/dev/null \
	             | grep '^SCAN .* FAIL$$'); \
	  if [ -z "$$verdict" ]; then \
	    echo "scan-sim did not run on the $$fault netlist, see $(SIM_BAD)/scan_$$fault.log"; exit 1; \
	  fi; \
	  echo "scan-sim fails on the $$fault netlist:"; \
	  grep -h '^ERROR\|^SCAN .* FAIL$$' $(SIM_BAD)/$$fault/chains.txt $(SIM_BAD)/$$fault/scan_shift.log | head -n 4; \
	done
	@if $(MAKE) --no-print-directory -f $(SIM_CHECKS_MK) reset-sim-rtl RESET_RTL_DIR=$(SIM_BAD)/rtl \
	     RESET_DIR=$(SIM_BAD)/reset > $(SIM_BAD)/reset.log 2>&1; then \
	  echo "reset-sim-rtl passes without the reset of $(RESET_DROP_REGISTER)"; exit 1; \
	fi; \
	if ! grep -q ' FAIL$$' $(SIM_BAD)/reset.log; then \
	  echo "reset-sim-rtl did not run on the faulty RTL, see $(SIM_BAD)/reset.log"; exit 1; \
	fi; \
	echo "reset-sim-rtl fails without the reset of $(RESET_DROP_REGISTER):"; \
	grep '^ERROR\| FAIL$$' $(SIM_BAD)/reset.log | head -n 4
