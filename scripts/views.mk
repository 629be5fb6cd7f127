# =============================================================================
# views.mk    hand-off views, clock report, TopMetal2 check, pin table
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

VIEW_CORNERS := slow typ fast
VIEW_MODES   := func scan_shift scan_capture bist

# One OpenROAD session: log name, folder, settings, script
VIEW_SESSION = mkdir -p $(2)/logs && \
               $(3) VIEW_DIR=$(2) VIEW_THREADS=$(VIEWS_THREADS) \
               /usr/bin/time -f '$(1): %e s, %M kB' -o $(2)/logs/$(1).time \
               $(OPENROAD) -no_init -no_splash -exit -threads $(VIEWS_THREADS) \
               -log $(2)/logs/$(1).log $(4) >/dev/null || \
               { grep -h "^Error\|ERROR" $(2)/logs/$(1).log | tail -n 5; false; }

# Settings of a timed session: corner, database, parasitics, constraints, report
TIMED = VIEW_CORNER=$(1) VIEW_ODB=$(2) VIEW_SPEF=$(3) VIEW_SDC=$(4) VIEW_OUT=$(5)

CLOCK_REPORT = status=0; \
               $(call VIEW_SESSION,clock_report_slow,$(2),$(call TIMED,slow,$(1),$(VIEWS_SPEF_slow),$(VIEWS_SDC),$(2)/clock_slow.rpt),scripts/clock_report.tcl) || status=1; \
               $(call VIEW_SESSION,clock_report_fast,$(2),$(call TIMED,fast,$(1),$(VIEWS_SPEF_fast),$(VIEWS_SDC),$(2)/clock_fast.rpt),scripts/clock_report.tcl) || status=1

.PHONY: clock-report check-topmetal2 views check-views
.PHONY: clock-report-cases check-topmetal2-cases views-cases

# -----------------------------------------------------------------------------
# SRAM clock lead and clock balance
# -----------------------------------------------------------------------------

# Both corners run before the verdict, so that one report is never missing.
clock-report:
	@$(call CLOCK_REPORT,$(VIEWS_ODB),$(VIEWS_BUILD)); \
	grep -h '^FAIL' $(VIEWS_BUILD)/clock_slow.rpt $(VIEWS_BUILD)/clock_fast.rpt; \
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

# Everything that chip integration takes comes from the final database into
# this one folder. The SPEF is extracted again from the final database with
# the flow's rules and corner factors, and the timing models are written on
# it, so the two agree.
HANDOFF_VIEWS := toyon_pcr.gds toyon_pcr.lef toyon_pcr.v toyon_pcr_pg.v \
                 $(foreach corner,$(VIEW_CORNERS),toyon_pcr_$(corner).lib toyon_pcr_$(corner).spef) \
                 $(foreach mode,$(VIEW_MODES),toyon_pcr_$(mode).sdc)

LIBERTY_VIEW = $(call VIEW_SESSION,views_liberty_$(1),$(VIEWS_BUILD),$(call TIMED,$(1),$(VIEWS_ODB),$(VIEWS_BUILD)/toyon_pcr_$(1).spef,$(VIEWS_SDC)),flow/views_liberty.tcl)
SDC_VIEW     = $(call VIEW_SESSION,views_sdc_$(1),$(VIEWS_BUILD),$(call TIMED,slow,$(VIEWS_ODB),$(VIEWS_BUILD)/toyon_pcr_slow.spef,constraints/toyon_pcr_$(1).sdc) VIEW_MODE=$(1),flow/views_sdc.tcl)

comma := ,
empty :=
space := $(empty) $(empty)
view_list = $(subst $(space),$(comma),$(foreach name,$(1),$(name):$(VIEWS_BUILD)/toyon_pcr_$(name).$(2)))

# Arguments of the check, one for each kind of view. A bad case replaces
# whole arguments by key: $(call view_args,lef=OTHER.lef).
VIEW_ARGS = rtl=rtl/toyon_pcr.sv gds=$(VIEWS_BUILD)/toyon_pcr.gds lef=$(VIEWS_BUILD)/toyon_pcr.lef \
            netlist=$(VIEWS_BUILD)/toyon_pcr.v netlist_pg=$(VIEWS_BUILD)/toyon_pcr_pg.v \
            liberty=$(call view_list,$(VIEW_CORNERS),lib) spef=$(call view_list,$(VIEW_CORNERS),spef) \
            sdc=$(call view_list,$(VIEW_MODES),sdc)
view_args = $(foreach argument,$(VIEW_ARGS),$(or $(filter $(firstword $(subst =, ,$(argument)))=%,$(1)),$(argument)))

VIEW_CHECK = python3 scripts/check_views.py $(VIEW_ARGS) | tee $(VIEWS_BUILD)/views_check.rpt; \
             exit $${PIPESTATUS[0]}

views:
	mkdir -p $(VIEWS_BUILD)
	rm -f $(addprefix $(VIEWS_BUILD)/,$(HANDOFF_VIEWS) views_check.rpt)
	cp $(VIEWS_GDS) $(VIEWS_BUILD)/toyon_pcr.gds
	$(call VIEW_SESSION,views,$(VIEWS_BUILD),VIEW_ODB=$(VIEWS_ODB),flow/views.tcl)
	$(call VIEW_SESSION,views_spef,$(VIEWS_BUILD),VIEW_ODB=$(VIEWS_ODB),flow/views_spef.tcl)
	$(call LIBERTY_VIEW,slow)
	$(call LIBERTY_VIEW,typ)
	$(call LIBERTY_VIEW,fast)
	$(call SDC_VIEW,func)
	$(call SDC_VIEW,scan_shift)
	$(call SDC_VIEW,scan_capture)
	$(call SDC_VIEW,bist)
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
# Pin and tap tables of the integration notes
# -----------------------------------------------------------------------------

# The committed table comes from the committed LEF and the IR outputs of the
# whole sign-off run that it belongs to, whose number must be given, for
# example SIGNOFF_RUN=8.
PIN_TABLE_LEF ?= views/toyon_pcr.lef
PIN_TABLE_IR  ?= $(BUILD)/signoff/full/ir

.PHONY: pin-table

pin-table:
	@test -n "$(SIGNOFF_RUN)" || { echo "pin-table: name the sign-off run of the IR outputs, SIGNOFF_RUN=N"; false; }
	python3 scripts/pin_table.py --run $(SIGNOFF_RUN) $(PIN_TABLE_LEF) \
	  $(PIN_TABLE_IR)/VDD.current.csv $(PIN_TABLE_IR)/VSS.current.csv > doc/pin_table.rst.new || \
	  { rm -f doc/pin_table.rst.new; false; }
	mv doc/pin_table.rst.new doc/pin_table.rst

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

# Each damaged copy stands in for one view, and the check must reject it
# with its own verdict line, not by a crash.
VIEW_CASES := no_irq slow_as_fast empty_gds renamed_port typ_as_fast

VIEW_CASE_no_irq       = lef=$(VIEWS_CASES)/no_irq.lef
VIEW_CASE_slow_as_fast = liberty=$(subst :$(VIEWS_BUILD)/toyon_pcr_fast.lib,:$(VIEWS_CASES)/slow_as_fast.lib,$(call view_list,$(VIEW_CORNERS),lib))
VIEW_CASE_empty_gds    = gds=$(VIEWS_CASES)/empty.gds
VIEW_CASE_renamed_port = sdc=$(subst :$(VIEWS_BUILD)/toyon_pcr_func.sdc,:$(VIEWS_CASES)/renamed_port.sdc,$(call view_list,$(VIEW_MODES),sdc))
VIEW_CASE_typ_as_fast  = spef=$(subst :$(VIEWS_BUILD)/toyon_pcr_fast.spef,:$(VIEWS_CASES)/typ_as_fast.spef,$(call view_list,$(VIEW_CORNERS),spef))

VIEW_BAD_CASE = if python3 scripts/check_views.py $(call view_args,$(VIEW_CASE_$(1))) > $(VIEWS_CASES)/$(1).rpt; \
                  then echo "$(1): passed, expected a failure"; status=1; \
                elif grep -q "^VIEWS FAIL" $(VIEWS_CASES)/$(1).rpt; \
                  then echo "$(1): failed as expected"; grep "^FAIL" $(VIEWS_CASES)/$(1).rpt; \
                else echo "$(1): stopped without a verdict"; tail -n 3 $(VIEWS_CASES)/$(1).rpt; status=1; fi;

views-cases:
	mkdir -p $(VIEWS_CASES)
	sed '/^  PIN irq$$/,/^  END irq$$/d' $(VIEWS_BUILD)/toyon_pcr.lef > $(VIEWS_CASES)/no_irq.lef
	cp $(VIEWS_BUILD)/toyon_pcr_slow.lib $(VIEWS_CASES)/slow_as_fast.lib
	: > $(VIEWS_CASES)/empty.gds
	sed 's/{px_last}/{px_end}/' $(VIEWS_BUILD)/toyon_pcr_func.sdc > $(VIEWS_CASES)/renamed_port.sdc
	ln -sf $(abspath $(VIEWS_BUILD)/toyon_pcr_typ.spef) $(VIEWS_CASES)/typ_as_fast.spef
	@status=0; \
	$(foreach case,$(VIEW_CASES),$(call VIEW_BAD_CASE,$(case))) \
	exit $$status

# -----------------------------------------------------------------------------
# Pin positions
# -----------------------------------------------------------------------------

# The committed constraints/pin_positions.txt is made by this target from the
# LEF view of release 1.1, which the floorplan stage then keeps.
PIN_SOURCE_COMMIT ?= c8a8006

.PHONY: pin-positions

pin-positions:
	mkdir -p $(BUILD)
	git show $(PIN_SOURCE_COMMIT):views/toyon_pcr.lef > $(BUILD)/pin_source.lef
	python3 scripts/pin_positions.py $(BUILD)/pin_source.lef \
	  --source "views/toyon_pcr.lef of release 1.1 (commit $(PIN_SOURCE_COMMIT), run 16)" > constraints/pin_positions.txt.new
	mv constraints/pin_positions.txt.new constraints/pin_positions.txt

# Every signal pin of the built LEF view stands where the committed table
# puts it. The bad case moves one pin of a copy by one pin pitch, which must
# fail.
PIN_CHECK_LEF ?= $(VIEWS_BUILD)/toyon_pcr.lef

.PHONY: pin-check pin-check-bad

pin-check:
	@test -f $(PIN_CHECK_LEF) || { echo "PIN CHECK: no LEF view $(PIN_CHECK_LEF)"; exit 1; }
	python3 scripts/pin_positions.py $(PIN_CHECK_LEF) --check constraints/pin_positions.txt

pin-check-bad:
	mkdir -p $(VIEWS_BUILD)/pin_bad
	python3 scripts/pin_positions.py $(PIN_CHECK_LEF) --moved-copy px_valid 1.92 $(VIEWS_BUILD)/pin_bad/moved.lef
	@status=0; python3 scripts/pin_positions.py $(VIEWS_BUILD)/pin_bad/moved.lef --check constraints/pin_positions.txt \
	  > $(VIEWS_BUILD)/pin_bad/moved.log 2>&1 || status=$$?; cat $(VIEWS_BUILD)/pin_bad/moved.log; \
	if [ $$status -ne 1 ] || ! grep -q '^ERROR px_valid:' $(VIEWS_BUILD)/pin_bad/moved.log; then \
	  echo "pin-check-bad: the moved pin was not rejected"; exit 1; fi; \
	echo "pin-check-bad: the moved pin is rejected"
