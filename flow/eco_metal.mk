# =============================================================================
# eco_metal.mk    metal-only ECO on the released layout, and its trial
# =============================================================================

ECO_NAME   ?= trial
ECO_BASE   ?= build/flow/6_final.odb
ECO_CHANGE ?= tests/cases/eco_trial/change.eco
ECO_FLOW   := build/eco/$(ECO_NAME)/flow
ECO_RESULT := build/eco/trial/flow
ECO_CHECKS := build/eco/trial/checks
ECO_INPUTS := flow/eco_metal.tcl flow/hold_wires.tcl flow/clock_tune.tcl flow/reroute.tcl flow/extract.tcl $(STAGE_INPUTS)

.PHONY: eco-metal eco-trial eco-unmappable eco-checks

# The GDS rule of flow.mk is made again in a second make with FLOW_BUILD at
# the variant, so the rules below stand only in the first.
ifneq ($(FLOW_BUILD),$(ECO_FLOW))

eco-metal: $(ECO_FLOW)/6_final.slow.spef $(ECO_FLOW)/final.gds

# -----------------------------------------------------------------------------
# ECO stage
# -----------------------------------------------------------------------------

# The stage follows the content of the base database, the gate list and its
# scripts. The base is never rebuilt from here, since an ECO starts from the
# released database as it stands.
$(ECO_FLOW)/eco.sha: FORCE
	@mkdir -p $(ECO_FLOW)
	@test -f $(ECO_BASE) || { echo "ECO: no base database $(ECO_BASE)"; exit 1; }
	@sha1sum $(ECO_BASE) $(ECO_CHANGE) $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.slow.spef: FLOW_BUILD := $(ECO_FLOW)

# The base is copied first, because a session may write beside its input.
$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/eco.sha
	cp $(ECO_BASE) $(ECO_FLOW)/base.odb
	export ECO_CHANGE=$(ECO_CHANGE) && $(call FLOW_RUN,eco_metal)

# -----------------------------------------------------------------------------
# Parasitics and GDS
# -----------------------------------------------------------------------------

$(ECO_FLOW)/6_final.slow.spef: $(ECO_FLOW)/6_final.odb
	export EXTRACT_STAGE=6_final && $(call FLOW_RUN,extract,extract_final)

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/6_final.odb
	rm -f $@
	$(MAKE) --no-print-directory -o $< FLOW_BUILD=$(ECO_FLOW) $@

# -----------------------------------------------------------------------------
# Refused change
# -----------------------------------------------------------------------------

# The case asks for more xor2 gates beside the bus registers than the
# clusters in reach hold, so the stage must stop at the mapping.
ECO_REFUSED := build/eco/unmappable

eco-unmappable:
	rm -rf $(ECO_REFUSED)
	mkdir -p $(ECO_REFUSED)
	@$(MAKE) --no-print-directory $(ECO_REFUSED)/flow/6_final.odb ECO_NAME=unmappable \
	  ECO_CHANGE=tests/cases/eco_unmappable/change.eco > $(ECO_REFUSED)/make.log 2>&1; \
	status=$$?; \
	cat $(ECO_REFUSED)/make.log; \
	if [ $$status -eq 0 ]; then \
	  echo "ECO UNMAPPABLE FAIL: the stage took a change that has no spare in reach"; exit 1; \
	fi; \
	if ! grep -q "ECO: gate .*: no free spare sg13g2_xor2_1 within" $(ECO_REFUSED)/make.log; then \
	  echo "ECO UNMAPPABLE FAIL: the stage stopped without the mapping message"; exit 1; \
	fi; \
	echo "ECO UNMAPPABLE PASS: the stage refused the change"

# -----------------------------------------------------------------------------
# Trial ECO
# -----------------------------------------------------------------------------

# A copy of the working tree gets the patch, its own synthesis and the ECO
# stage on the base database, and is then judged in its own folder.
ECO_TREE  := build/eco_trial
ECO_PATCH := tests/cases/eco_trial/change.patch

eco-trial:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	git ls-files -z --cached --others --exclude-standard | while IFS= read -r -d '' file; do \
	  if [ -e "$$file" ]; then cp --parents -P "$$file" $(ECO_TREE); fi; \
	done
	patch -d $(ECO_TREE) -p1 --forward --no-backup-if-mismatch < $(ECO_PATCH)
	$(MAKE) -C $(ECO_TREE) synth
	$(MAKE) -C $(ECO_TREE) eco-metal ECO_NAME=trial ECO_BASE=$(abspath $(ECO_BASE)) \
	  ECO_CHANGE=tests/cases/eco_trial/change.eco
	status=0; \
	(cd $(ECO_TREE) && signoff run signoff/toyon_pcr_eco.toml -D eco=trial -j $(THREADS) --out build/signoff/eco) || status=1; \
	$(MAKE) --no-print-directory eco-checks ECO_BASE=$(ECO_BASE) || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Own checks of the trial's result
# -----------------------------------------------------------------------------

# The project's own checks run in the trial's copy on the ECO's database,
# netlist, parasitics and GDS, so the patched benches and models serve. The
# spare check compares the spares with the base's spare stage. The hand-off
# views and the IR map are the release's and are not made for an ECO. Every
# check runs before the verdict.
ECO_CHECK_VARS = NETLIST=$(ECO_RESULT)/6_final.v SIM_BUILD=$(ECO_CHECKS)/sim \
  BIST_BUILD=$(ECO_CHECKS)/bist OBSERVE_BUILD=$(ECO_CHECKS)/observe \
  VIEWS_BUILD=$(ECO_CHECKS)/views VIEWS_ODB=$(ECO_RESULT)/6_final.odb VIEWS_GDS=$(ECO_RESULT)/final.gds \
  VIEWS_SPEF_slow=$(ECO_RESULT)/6_final.slow.spef VIEWS_SPEF_typ=$(ECO_RESULT)/6_final.typ.spef \
  VIEWS_SPEF_fast=$(ECO_RESULT)/6_final.fast.spef \
  POWER_BUILD=$(ECO_CHECKS)/power POWER_NETLIST=$(ECO_RESULT)/6_final.v POWER_SPEF=$(ECO_RESULT)/6_final.typ.spef \
  SPARE_ODB=$(ECO_RESULT)/6_final.odb SPARE_REFERENCE=$(abspath $(dir $(ECO_BASE)))/2_4_spares.odb \
  SPARE_BUILD=$(ECO_CHECKS)/spares ECO_NETS_BASE=$(abspath $(dir $(ECO_BASE)))/6_final.def \
  ROUTER_CHECK_ODB=$(ECO_RESULT)/6_final.odb ROUTER_CHECK_OUT=$(ECO_CHECKS)/router_check
ECO_OWN_CHECKS := eco-nets spare-check router-check scan-sim eco-scan-bad reset-sim-gate bist-sim sram-observe \
                  clock-report check-topmetal2 antenna-strict power-checks

# The checks run in four groups side by side, each group in order into its
# own log, since the checks of a group share their simulation builds; the
# logs are printed in group order at the end.
ECO_GROUPS := power-checks antenna-strict eco-nets,spare-check,router-check,check-topmetal2 \
              scan-sim,eco-scan-bad,reset-sim-gate,sram-observe,bist-sim,clock-report
ECO_LOGS   := $(ECO_TREE)/$(ECO_CHECKS)/logs

ifneq ($(sort $(ECO_OWN_CHECKS)),$(sort $(foreach group,$(ECO_GROUPS),$(subst $(comma), ,$(group)))))
$(error ECO_GROUPS does not hold each ECO own check once)
endif

eco-checks:
	@test -d $(ECO_TREE)/$(ECO_RESULT) || { echo "ECO CHECKS: no ECO result in $(ECO_TREE)/$(ECO_RESULT)"; exit 1; }
	@test -f $(dir $(ECO_BASE))2_4_spares.odb || { echo "ECO CHECKS: no spare stage database beside $(ECO_BASE)"; exit 1; }
	@mkdir -p $(ECO_LOGS); status=0; pids=""; index=0; \
	for group in $(ECO_GROUPS); do \
	  index=$$((index + 1)); \
	  ( group_status=0; \
	    for check in $${group//,/ }; do \
	      echo "== ECO own check $$check, $$(date -u +%H:%M:%S)"; \
	      $(MAKE) --no-print-directory -C $(ECO_TREE) $$check $(ECO_CHECK_VARS) || { echo "ECO OWN CHECK FAILED: $$check"; group_status=1; }; \
	    done; exit $$group_status ) > $(ECO_LOGS)/group$$index.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for log in $(ECO_LOGS)/group*.log; do cat $$log; done; \
	if [ $$status -eq 0 ]; then echo "ECO OWN CHECKS PASS"; else echo "ECO OWN CHECKS FAIL"; fi; \
	exit $$status

endif

# -----------------------------------------------------------------------------
# Nets routed again
# -----------------------------------------------------------------------------

# Run in the trial's copy: every net but those that the stage touched, and
# every special net, must keep the base's wiring and pins. The base's final
# DEF lies beside its database.
ECO_NETS_BASE ?= $(dir $(ECO_BASE))6_final.def

.PHONY: eco-nets

eco-nets:
	mkdir -p $(ECO_CHECKS)
	$(PYTHON) scripts/eco_nets.py $(ECO_NETS_BASE) $(ECO_RESULT)/6_final.def $(ECO_RESULT)/reports/eco_metal.rpt \
	  | tee $(ECO_CHECKS)/eco_nets.log; exit $${PIPESTATUS[0]}

# The ECO stage's routing on the base with no change and no hold of the
# untouched nets. make eco-nets then lists the nets that the router takes
# again on its own, which the stage's hold keeps as they are.
ECO_NULL := build/eco/null/flow

.PHONY: eco-null

ifeq ($(FLOW_BUILD),$(ECO_NULL))
$(ECO_NULL)/6_final.def:
	$(call FLOW_RUN,eco_null)
endif

eco-null:
	rm -rf $(dir $(ECO_NULL))
	mkdir -p $(ECO_NULL)
	cp $(ECO_BASE) $(ECO_NULL)/base.odb
	$(MAKE) --no-print-directory $(ECO_NULL)/6_final.def FLOW_BUILD=$(ECO_NULL)
	status=0; $(MAKE) --no-print-directory eco-nets ECO_RESULT=$(ECO_NULL) ECO_CHECKS=$(dir $(ECO_NULL))checks \
	  ECO_NETS_BASE=$(dir $(ECO_BASE))6_final.def || status=$$?; \
	echo "eco-null: eco-nets exit $$status (a failure lists the nets that the router changes on the base alone)"

# -----------------------------------------------------------------------------
# Taken spare flop left off its chain
# -----------------------------------------------------------------------------

# Run in the trial's copy: the taken spare flop is bypassed in a copy of the
# ECO netlist, and the scan trace must then name it as a scan flop on no
# chain. The trace passes on the ECO netlist itself.
ECO_SCAN_BAD = $(SIM_BUILD)/eco_bad

.PHONY: eco-scan-bad

eco-scan-bad:
	mkdir -p $(ECO_SCAN_BAD)
	$(PYTHON) scripts/scan_chains.py $(NETLIST) --models $(SIM_CELLS) $(SIM_MACRO) \
	  --json $(ECO_SCAN_BAD)/chains.json > $(ECO_SCAN_BAD)/chains.txt
	$(PYTHON) tb/scan/break_netlist.py $(NETLIST) $(ECO_SCAN_BAD)/chains.json bypass $(ECO_SCAN_BAD)/scan_bypass.v \
	  | tee $(ECO_SCAN_BAD)/bypass.log
	@flop=$$(sed -n 's/^.*: \(spare_[^ ]*\) (chain.*bypassed.*$$/\1/p' $(ECO_SCAN_BAD)/bypass.log); \
	test -n "$$flop" || { echo "eco-scan-bad: no taken spare flop bypassed"; exit 1; }; \
	status=0; $(PYTHON) scripts/scan_chains.py $(ECO_SCAN_BAD)/scan_bypass.v --models $(SIM_CELLS) $(SIM_MACRO) \
	  > $(ECO_SCAN_BAD)/scan_bypass.txt 2>&1 || status=$$?; \
	grep -e "$$flop" -e '^SCAN TRACE' $(ECO_SCAN_BAD)/scan_bypass.txt; \
	if [ $$status -ne 1 ] || ! grep -qx 'SCAN TRACE FAIL' $(ECO_SCAN_BAD)/scan_bypass.txt \
	   || ! grep -q "scan flop $$flop is on no chain" $(ECO_SCAN_BAD)/scan_bypass.txt; then \
	  echo "eco-scan-bad: the trace passed the bypassed spare flop"; exit 1; fi; \
	echo "eco-scan-bad: the taken spare flop off its chain is rejected"
