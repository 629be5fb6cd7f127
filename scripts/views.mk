# =============================================================================
# views.mk    hand-off views, clock report and TopMetal2 check
# =============================================================================

VIEWS_BUILD     ?= $(BUILD)/views
VIEWS_THREADS   ?= 4
VIEWS_ODB       ?= $(BUILD)/flow/6_final.odb
VIEWS_SDC       ?= constraints/toyon_pcr_func.sdc
VIEWS_GDS       ?= $(BUILD)/flow/final.gds
VIEWS_SPEF_slow ?= $(BUILD)/flow/6_final_slow.spef
VIEWS_SPEF_typ  ?= $(BUILD)/flow/6_final_typ.spef
VIEWS_SPEF_fast ?= $(BUILD)/flow/6_final_fast.spef

OPENROAD       ?= openroad
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_CASES    := $(VIEWS_BUILD)/cases

# One OpenROAD session for one corner: corner, database, build folder, log
# name, report, script
VIEW_SESSION = mkdir -p $(3)/logs && \
               VIEW_CORNER=$(1) VIEW_ODB=$(2) VIEW_SDC=$(VIEWS_SDC) VIEW_SPEF=$(VIEWS_SPEF_$(1)) \
               VIEW_THREADS=$(VIEWS_THREADS) VIEW_DIR=$(3) VIEW_OUT=$(3)/$(5) \
               /usr/bin/time -f '$(4) $(1): %e s, %M kB' -o $(3)/logs/$(4)_$(1).time \
               $(OPENROAD) -no_init -no_splash -exit -threads $(VIEWS_THREADS) \
               -log $(3)/logs/$(4)_$(1).log $(6) >/dev/null || \
               { grep -h "^Error\|ERROR" $(3)/logs/$(4)_$(1).log | tail -n 5; false; }

VIEW_RUN = $(call VIEW_SESSION,$(1),$(VIEWS_ODB),$(VIEWS_BUILD),$(2),$(3),$(4))

CLOCK_REPORT = status=0; \
               $(call VIEW_SESSION,slow,$(1),$(2),clock_report,clock_slow.rpt,scripts/clock_report.tcl) || status=1; \
               $(call VIEW_SESSION,fast,$(1),$(2),clock_report,clock_fast.rpt,scripts/clock_report.tcl) || status=1

VIEW_FILES = rtl=rtl/toyon_pcr.sv netlist=$(VIEWS_BUILD)/toyon_pcr.v netlist_pg=$(VIEWS_BUILD)/toyon_pcr_pg.v \
             lef=$(1) liberty=slow:$(VIEWS_BUILD)/toyon_pcr_slow.lib,typ:$(VIEWS_BUILD)/toyon_pcr_typ.lib,fast:$(2)

VIEW_CHECK = python3 scripts/check_views.py \
             $(call VIEW_FILES,$(VIEWS_BUILD)/toyon_pcr.lef,$(VIEWS_BUILD)/toyon_pcr_fast.lib) | \
             tee $(VIEWS_BUILD)/views_check.rpt; exit $${PIPESTATUS[0]}

.PHONY: clock-report check-topmetal2 views check-views
.PHONY: clock-report-cases check-topmetal2-cases views-cases

# -----------------------------------------------------------------------------
# SRAM clock lead and clock balance
# -----------------------------------------------------------------------------

# Both corners run before the verdict, so that one report is never missing.
clock-report:
	@$(call CLOCK_REPORT,$(VIEWS_ODB),$(VIEWS_BUILD)); \
	tail -n 1 $(VIEWS_BUILD)/clock_slow.rpt $(VIEWS_BUILD)/clock_fast.rpt; \
	exit $$status

# -----------------------------------------------------------------------------
# TopMetal2 spacing
# -----------------------------------------------------------------------------

check-topmetal2:
	mkdir -p $(VIEWS_BUILD)
	$(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(VIEWS_GDS) toyon_pcr | tee $(VIEWS_BUILD)/topmetal2.rpt; \
	exit $${PIPESTATUS[0]}

# -----------------------------------------------------------------------------
# Strict antenna reading
# -----------------------------------------------------------------------------

# The kit's antenna deck with no credit for a diffusion of 0.16 um2 or less
# and no diode flag, so that a driver that only a higher metal joins protects
# nothing. This is a stricter reading than the kit's rule and than sign-off's
# antenna check, run on the GDS as a probe (about 15 minutes on one thread).
# The edits are counted, so that a changed deck cannot pass as the strict one.
ANTENNA_BUILD ?= $(VIEWS_BUILD)/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict

antenna-strict:
	mkdir -p $(ANTENNA_BUILD)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" \
	    $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_BUILD)/antenna_strict.drc
	test $$(diff $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_BUILD)/antenna_strict.drc | grep -c '^>') -eq 4
	klayout -b -r $(ANTENNA_BUILD)/antenna_strict.drc -rd input=$(abspath $(VIEWS_GDS)) -rd topcell=toyon_pcr \
	    -rd report=$(abspath $(ANTENNA_BUILD))/antenna_strict.lyrdb -rd threads=1 > $(ANTENNA_BUILD)/antenna_strict.log 2>&1
	python3 scripts/antenna_report.py $(ANTENNA_BUILD)/antenna_strict.lyrdb | tee $(ANTENNA_BUILD)/antenna_strict.rpt; \
	exit $${PIPESTATUS[0]}

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

views:
	$(call VIEW_RUN,slow,views,views.rpt,flow/views.tcl)
	$(call VIEW_RUN,slow,views_liberty,liberty_slow.rpt,flow/views_liberty.tcl)
	$(call VIEW_RUN,typ,views_liberty,liberty_typ.rpt,flow/views_liberty.tcl)
	$(call VIEW_RUN,fast,views_liberty,liberty_fast.rpt,flow/views_liberty.tcl)
	$(VIEW_CHECK)

check-views:
	$(VIEW_CHECK)

# The committed hand-off views in views/ are copied from a build by this
# target; the sign-off run's 'rebuilt' check compares them with each new
# build.
COMMITTED_VIEWS := toyon_pcr.lef toyon_pcr_slow.lib toyon_pcr_typ.lib toyon_pcr_fast.lib

.PHONY: views-commit

views-commit:
	mkdir -p views
	for view in $(COMMITTED_VIEWS); do cp $(VIEWS_BUILD)/$$view views/$$view; done

# -----------------------------------------------------------------------------
# Bad inputs for the checks above
# -----------------------------------------------------------------------------

# Each check must reject its bad copies, and the TopMetal2 check must pass
# the cases that keep the rule.
check-topmetal2-cases:
	$(KLAYOUT_PYTHON) tests/cases/gen_topmetal2.py $(VIEWS_CASES)
	@status=0; \
	while read layout expected; do \
	  if $(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(VIEWS_CASES)/$$layout >$(VIEWS_CASES)/$$layout.rpt; \
	    then verdict=pass; else verdict=fail; fi; \
	  echo "$$layout: $$verdict, expected $$expected"; \
	  [ $$verdict = $$expected ] || status=1; \
	done < $(VIEWS_CASES)/topmetal2_expected.txt; \
	exit $$status

clock-report-cases:
	mkdir -p $(VIEWS_CASES)
	VIEW_ODB=$(VIEWS_ODB) VIEW_DIR=$(VIEWS_CASES) \
	  $(OPENROAD) -no_init -no_splash -exit -log $(VIEWS_CASES)/late_clock.log tests/cases/late_clock.tcl >/dev/null
	@result=0; \
	for copy in late_bus_clock late_sram_clock; do \
	  $(call CLOCK_REPORT,$(VIEWS_CASES)/$$copy.odb,$(VIEWS_CASES)/$$copy); \
	  if [ $$status = 0 ]; \
	    then echo "$$copy: passed, expected a failure"; result=1; \
	    else echo "$$copy: failed as expected"; \
	      grep -h "^Lead range\|^Worst crossing\|^CLOCK REPORT" $(VIEWS_CASES)/$$copy/clock_*.rpt; fi; \
	done; \
	exit $$result

views-cases:
	mkdir -p $(VIEWS_CASES)
	sed '/^  PIN irq$$/,/^  END irq$$/d' $(VIEWS_BUILD)/toyon_pcr.lef > $(VIEWS_CASES)/no_irq.lef
	cp $(VIEWS_BUILD)/toyon_pcr_slow.lib $(VIEWS_CASES)/slow_as_fast.lib
	@status=0; \
	if python3 scripts/check_views.py $(call VIEW_FILES,$(VIEWS_CASES)/no_irq.lef,$(VIEWS_BUILD)/toyon_pcr_fast.lib) \
	     > $(VIEWS_CASES)/no_irq.rpt; \
	  then echo "no_irq.lef: passed, expected a failure"; status=1; \
	  else echo "no_irq.lef: failed as expected"; grep "^FAIL" $(VIEWS_CASES)/no_irq.rpt; fi; \
	if python3 scripts/check_views.py $(call VIEW_FILES,$(VIEWS_BUILD)/toyon_pcr.lef,$(VIEWS_CASES)/slow_as_fast.lib) \
	     > $(VIEWS_CASES)/slow_as_fast.rpt; \
	  then echo "slow_as_fast.lib: passed, expected a failure"; status=1; \
	  else echo "slow_as_fast.lib: failed as expected"; grep "^FAIL" $(VIEWS_CASES)/slow_as_fast.rpt; fi; \
	exit $$status
