# =============================================================================
# Makefile    build, test and sign-off entry points
# =============================================================================

SHELL   := /bin/bash
BUILD   ?= build
THREADS ?= 8
PYTHON  ?= python3

export TMPDIR ?= /tmp

.PHONY: all model cases unit bench logic ci signoff own-checks clean

all: place

# =============================================================================
# Model and generated cases
# =============================================================================

model:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) model/gen_cases.py
	git diff --exit-code -- tests/cases

# =============================================================================
# Unit benches
# =============================================================================

UNIT_TESTS := $(sort $(dir $(wildcard tb/unit/*/Makefile)))
UNIT_JOBS  ?= 3
UNIT_LOGS  := $(BUILD)/unit_logs

# The benches run side by side, each into its own log, which is printed
# when the bench fails.
unit:
	@mkdir -p $(UNIT_LOGS)
	@printf '%s\n' $(UNIT_TESTS) | xargs -P $(UNIT_JOBS) -I {} sh -c \
	  'log=$(abspath $(UNIT_LOGS))/$$(basename {}).log; \
	   if $(MAKE) -C {} all > $$log 2>&1; then echo "== {} PASS"; \
	   else tail -n 30 $$log; echo "== {} FAIL, see $$log"; exit 1; fi'

# =============================================================================
# Sign-off command
# =============================================================================

bench:
	signoff run signoff/toyon_pcr.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/bench

logic: $(BUILD)/flow/3_4_place.odb
	signoff run signoff/toyon_pcr.toml -D layout=3_4_place --only size,structure,crossings,equiv,rtl,gatesim,placement,macros,grid -j $(THREADS) --out $(BUILD)/signoff/logic

# SIGNOFF_FLAGS passes --record after a change that moves the figures, or
# --release for the release bars.
SIGNOFF_FLAGS ?=

# The whole run rebuilds the layout to GDS, builds the hand-off views (which
# the sign-off run compares with the committed ones in views/), then runs the
# sign-off command and the project's own checks side by side, and the IR map
# from the sign-off run's IR outputs last. The own checks run in four groups
# side by side, each group in order into its own log (OWN_LOGS), since the
# checks of a group share their simulation runs or cell models; the logs are
# printed in group order at the end. Every check runs, and any failure fails
# the target.
OWN_CHECKS := views pin-check bypass-proof-bad scan-sim reset-sim bist-sim sram-observe clock-report check-topmetal2 antenna-strict power-checks power-breakdown spare-check router-check ir-map
OWN_GROUPS := power-checks,power-breakdown antenna-strict scan-sim,reset-sim,sram-observe \
              pin-check,bist-sim,bypass-proof-bad,clock-report,check-topmetal2,spare-check,router-check
OWN_LOGS   := $(BUILD)/own_logs
comma      := ,
comma_list  = $(subst $(comma), ,$(1))

# Every own check but the views and the IR map stands in exactly one group.
ifneq ($(sort $(filter-out views ir-map,$(OWN_CHECKS))),$(sort $(foreach group,$(OWN_GROUPS),$(call comma_list,$(group)))))
$(error OWN_GROUPS does not hold each own check once)
endif

signoff: gds
	status=0; \
	$(MAKE) views || { echo "OWN CHECK FAILED: views"; status=1; }; \
	mkdir -p $(BUILD)/signoff $(OWN_LOGS); \
	signoff run signoff/toyon_pcr.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full > $(BUILD)/signoff/full.log 2>&1 & \
	signoff_pid=$$!; \
	pids=""; index=0; \
	for group in $(OWN_GROUPS); do \
	  index=$$((index + 1)); \
	  ( group_status=0; \
	    for check in $${group//,/ }; do \
	      echo "== own check $$check, $$(date -u +%H:%M:%S)"; \
	      $(MAKE) $$check || { echo "OWN CHECK FAILED: $$check"; group_status=1; }; \
	    done; exit $$group_status ) > $(OWN_LOGS)/group$$index.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for log in $(OWN_LOGS)/group*.log; do cat $$log; done; \
	wait $$signoff_pid || status=1; \
	cat $(BUILD)/signoff/full.log; \
	$(MAKE) ir-map || { echo "OWN CHECK FAILED: ir-map"; status=1; }; \
	exit $$status

# Static IR drop map from the sign-off run's node voltages (typical corner,
# 1.20 V). The committed doc/ir_map.png is made with IR_MAP=doc/ir_map.png.
IR_MAP ?= $(BUILD)/signoff/ir_map.png

.PHONY: ir-map

ir-map:
	$(PYTHON) scripts/ir_map.py $(BUILD)/signoff/full/ir/VDD.voltage.csv $(BUILD)/signoff/full/ir/VSS.voltage.csv 1.20 $(IR_MAP)

own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || { echo "OWN CHECK FAILED: $$check"; status=1; }; done; \
	exit $$status

# =============================================================================
# Continuous integration
# =============================================================================

ci: model cases unit bypass-proof bench place place-report early check-floorplan logic

FLOW_THREADS ?= $(THREADS)

-include flow/flow.mk
-include flow/eco_metal.mk
-include scripts/sim_checks.mk
-include scripts/views.mk
-include scripts/power_checks.mk
-include scripts/bist_sim.mk
-include scripts/observe.mk
-include scripts/spares.mk
-include scripts/router_check.mk
-include scripts/bypass_proof.mk

clean:
	rm -rf $(BUILD)/*
