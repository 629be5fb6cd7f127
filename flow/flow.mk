# =============================================================================
# flow.mk    synthesis to GDS for toyon_pcr
# =============================================================================

FLOW_HOME    ?= /opt/orfs/flow
FLOW_CONFIG  := flow/config.mk
FLOW_BUILD   := build/flow
FLOW_THREADS ?= 4

OPENROAD ?= openroad
YOSYS    ?= yosys

ORFS_WORK    := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/toyon_pcr/base

ORFS_ARGS = DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
            WORK_HOME=$(abspath $(ORFS_WORK)) \
            NUM_CORES=$(FLOW_THREADS) \
            OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
            YOSYS_EXE=$(shell command -v $(YOSYS)) \
            OPENSTA_EXE=$(shell command -v sta)

STAGE_INPUTS := flow/load.tcl constraints/toyon_pcr_flow.sdc

# A stage follows the content of its inputs, not their dates. Each keeps a
# digest of its scripts and sources, rewritten only when the digest changes,
# so a fresh checkout or an edit that is undone rebuilds nothing.
DIGEST := $(FLOW_BUILD)/digest

define stage_digest
$(DIGEST)/$(1).sha: FORCE
	@mkdir -p $(DIGEST)
	@sha1sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

$(eval $(call stage_digest,synth,$(wildcard rtl/*.sv) $(FLOW_CONFIG) constraints/toyon_pcr_flow.sdc))
$(eval $(call stage_digest,floorplan,flow/floorplan.tcl flow/pins.tcl constraints/pin_positions.txt $(STAGE_INPUTS)))
$(eval $(call stage_digest,scan_replace,flow/scan_replace.tcl $(STAGE_INPUTS)))
$(eval $(call stage_digest,pdn,flow/pdn.tcl $(STAGE_INPUTS)))
$(eval $(call stage_digest,spares,flow/spares.tcl $(STAGE_INPUTS)))
$(eval $(call stage_digest,global_place,flow/global_place.tcl flow/scan_stitch.tcl flow/pins.tcl constraints/pin_positions.txt $(STAGE_INPUTS)))
$(eval $(call stage_digest,place,flow/place.tcl $(STAGE_INPUTS)))
$(eval $(call stage_digest,cts,flow/cts.tcl flow/clock_tune.tcl $(STAGE_INPUTS)))
$(eval $(call stage_digest,global_route,flow/global_route.tcl flow/clock_tune.tcl $(STAGE_INPUTS)))
$(eval $(call stage_digest,detail_route,flow/detail_route.tcl $(STAGE_INPUTS)))
$(eval $(call stage_digest,extract,flow/extract.tcl $(STAGE_INPUTS)))
$(eval $(call stage_digest,eco,flow/eco.tcl flow/clock_tune.tcl flow/reroute.tcl $(STAGE_INPUTS)))
$(eval $(call stage_digest,trim,flow/trim.tcl flow/clock_tune.tcl flow/reroute.tcl flow/sram_pins.tcl $(STAGE_INPUTS)))
$(eval $(call stage_digest,tune,flow/tune.tcl flow/clock_tune.tcl flow/reroute.tcl flow/sram_pins.tcl $(STAGE_INPUTS)))
$(eval $(call stage_digest,lead,flow/lead.tcl flow/clock_tune.tcl flow/reroute.tcl $(STAGE_INPUTS)))
$(eval $(call stage_digest,wire_order,flow/wire_order.py scripts/rc_trees.py $(STAGE_INPUTS)))
$(eval $(call stage_digest,final,flow/final.tcl flow/clock_tune.tcl scripts/rc_trees.py $(STAGE_INPUTS)))

# Each stage runs in a fresh openroad session, from the project's root.
FLOW_RUN = mkdir -p $(FLOW_BUILD)/logs && \
           FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) \
           /usr/bin/time -f "$(or $(2),$(1)): %e s, %M kB" -o $(FLOW_BUILD)/logs/$(or $(2),$(1)).time \
           $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) \
           -log $(FLOW_BUILD)/logs/$(or $(2),$(1)).log flow/$(1).tcl

.PHONY: synth floorplan place early place-report check-floorplan flow-picture

# -----------------------------------------------------------------------------
# Synthesis (ORFS)
# -----------------------------------------------------------------------------

synth: $(FLOW_BUILD)/1_synth.odb

$(FLOW_BUILD)/1_synth.odb: $(DIGEST)/synth.sha
	rm -rf $(ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) $(ORFS_ARGS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	cp $(ORFS_WORK)/reports/ihp-sg13g2/toyon_pcr/base/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt

# -----------------------------------------------------------------------------
# Own OpenROAD stages
# -----------------------------------------------------------------------------

floorplan: $(FLOW_BUILD)/2_3_pdn.odb

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.odb $(DIGEST)/floorplan.sha
	$(call FLOW_RUN,floorplan)

$(FLOW_BUILD)/2_2_scan.odb: $(FLOW_BUILD)/2_1_floorplan.odb $(DIGEST)/scan_replace.sha
	$(call FLOW_RUN,scan_replace)

$(FLOW_BUILD)/2_3_pdn.odb: $(FLOW_BUILD)/2_2_scan.odb $(DIGEST)/pdn.sha
	$(call FLOW_RUN,pdn)

place: $(FLOW_BUILD)/3_4_place.odb

$(FLOW_BUILD)/2_4_spares.odb: $(FLOW_BUILD)/2_3_pdn.odb $(DIGEST)/spares.sha
	$(call FLOW_RUN,spares)

$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/2_4_spares.odb $(DIGEST)/global_place.sha
	$(call FLOW_RUN,global_place)

$(FLOW_BUILD)/3_4_place.odb: $(FLOW_BUILD)/3_1_global_place.odb $(DIGEST)/place.sha
	$(call FLOW_RUN,place)

# -----------------------------------------------------------------------------
# Reports, checks and picture
# -----------------------------------------------------------------------------

place-report: $(FLOW_BUILD)/3_4_place.odb
	$(call FLOW_RUN,report)

check-floorplan: $(FLOW_BUILD)/3_4_place.odb
	$(OPENROAD) -no_init -exit -python scripts/check_floorplan.py $<

early: $(FLOW_BUILD)/3_4_place.odb
	signoff run signoff/toyon_pcr.toml --early $< --out $(FLOW_BUILD)/early

flow-picture: $(FLOW_BUILD)/3_4_place.odb
	$(call FLOW_RUN,picture)

# -----------------------------------------------------------------------------
# Clock tree and global route
# -----------------------------------------------------------------------------

.PHONY: cts groute

cts: $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_4_place.odb $(DIGEST)/cts.sha
	$(call FLOW_RUN,cts)

groute: $(FLOW_BUILD)/5_1_grt.odb

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/4_cts.odb $(DIGEST)/global_route.sha
	$(call FLOW_RUN,global_route)

# -----------------------------------------------------------------------------
# Detailed route, final views and GDS
# -----------------------------------------------------------------------------

.PHONY: route eco final gds

route: $(FLOW_BUILD)/5_2_route.odb

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_1_grt.odb $(DIGEST)/detail_route.sha
	$(call FLOW_RUN,detail_route)

eco: $(FLOW_BUILD)/5_3_eco.odb

# Extraction runs in a session of its own for each routed stage, because it
# rewrites the router's patches in the database.
$(FLOW_BUILD)/5_2_route.slow.spef: $(FLOW_BUILD)/5_2_route.odb $(DIGEST)/extract.sha
	export EXTRACT_STAGE=5_2_route && $(call FLOW_RUN,extract,extract_route)

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_2_route.odb $(FLOW_BUILD)/5_2_route.slow.spef $(DIGEST)/eco.sha
	$(call FLOW_RUN,eco)

$(FLOW_BUILD)/5_3_eco.slow.spef: $(FLOW_BUILD)/5_3_eco.odb $(DIGEST)/extract.sha
	export EXTRACT_STAGE=5_3_eco && $(call FLOW_RUN,extract,extract_eco)

$(FLOW_BUILD)/5_4_trim.odb: $(FLOW_BUILD)/5_3_eco.odb $(FLOW_BUILD)/5_3_eco.slow.spef $(DIGEST)/trim.sha
	$(call FLOW_RUN,trim)

$(FLOW_BUILD)/5_4_trim.slow.spef: $(FLOW_BUILD)/5_4_trim.odb $(DIGEST)/extract.sha
	export EXTRACT_STAGE=5_4_trim && $(call FLOW_RUN,extract,extract_trim)

$(FLOW_BUILD)/5_5_tune.odb: $(FLOW_BUILD)/5_4_trim.odb $(FLOW_BUILD)/5_4_trim.slow.spef $(DIGEST)/tune.sha
	$(call FLOW_RUN,tune)

$(FLOW_BUILD)/5_5_tune.slow.spef: $(FLOW_BUILD)/5_5_tune.odb $(DIGEST)/extract.sha
	export EXTRACT_STAGE=5_5_tune && $(call FLOW_RUN,extract,extract_tune)

# The lead stage runs in rounds (flow/lead.tcl), each on the extraction of the
# one before, until a round finds every SRAM clock lead in its window and the
# timing met and writes nothing, or three rounds have changed cells. Its
# database is the last one written.
LEAD_ROUNDS := 1 2 3

$(FLOW_BUILD)/5_6_lead.odb: $(FLOW_BUILD)/5_5_tune.odb $(FLOW_BUILD)/5_5_tune.slow.spef $(DIGEST)/lead.sha
	rm -f $(FLOW_BUILD)/5_6_lead_*
	input=5_5_tune; \
	for round in $(LEAD_ROUNDS); do \
	  export LEAD_INPUT=$$input LEAD_ROUND=$$round && $(call FLOW_RUN,lead,lead_$$round) || exit 1; \
	  test -f $(FLOW_BUILD)/5_6_lead_$$round.odb || break; \
	  input=5_6_lead_$$round; \
	  export EXTRACT_STAGE=$$input && $(call FLOW_RUN,extract,extract_lead_$$round) || exit 1; \
	done; \
	cp $(FLOW_BUILD)/$$input.odb $@

# The wire order stage (flow/wire_order.py) stores again, in an order that
# the extraction joins into one tree, the paths of each net whose extracted
# RC network scripts/rc_trees.py finds split. Its result is extracted and
# checked again, and the stage fails if a net is still split.
PYTHON3 ?= python3

$(FLOW_BUILD)/5_6_lead.slow.spef: $(FLOW_BUILD)/5_6_lead.odb $(DIGEST)/extract.sha
	export EXTRACT_STAGE=5_6_lead && $(call FLOW_RUN,extract,extract_lead)

$(FLOW_BUILD)/5_7_order.odb: $(FLOW_BUILD)/5_6_lead.odb $(FLOW_BUILD)/5_6_lead.slow.spef $(DIGEST)/wire_order.sha
	rm -f $(FLOW_BUILD)/5_7_order*
	mkdir -p $(FLOW_BUILD)/logs
	$(PYTHON3) scripts/rc_trees.py $(FLOW_BUILD)/5_6_lead.typ.spef $(FLOW_BUILD)/5_7_order.nets
	if [ -s $(FLOW_BUILD)/5_7_order.nets ]; then \
	  FLOW_BUILD=$(FLOW_BUILD) ORDER_INPUT=5_6_lead ORDER_NETS=$(FLOW_BUILD)/5_7_order.nets ORDER_OUTPUT=5_7_order_1 \
	    /usr/bin/time -f "wire_order: %e s, %M kB" -o $(FLOW_BUILD)/logs/wire_order.time \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) -python flow/wire_order.py \
	    > $(FLOW_BUILD)/logs/wire_order.log 2>&1 || { grep "WIRE ORDER" $(FLOW_BUILD)/logs/wire_order.log; exit 1; }; \
	  grep "WIRE ORDER" $(FLOW_BUILD)/logs/wire_order.log; \
	  export EXTRACT_STAGE=5_7_order_1 && $(call FLOW_RUN,extract,extract_order) || exit 1; \
	  $(PYTHON3) scripts/rc_trees.py $(FLOW_BUILD)/5_7_order_1.typ.spef $(FLOW_BUILD)/5_7_order.left || exit 1; \
	  if [ -s $(FLOW_BUILD)/5_7_order.left ]; then echo "wire order: nets still split"; exit 1; fi; \
	  cp $(FLOW_BUILD)/5_7_order_1.odb $@; \
	else \
	  cp $(FLOW_BUILD)/5_6_lead.odb $@; \
	fi

final: $(FLOW_BUILD)/6_final.odb

# The final extraction is checked for split RC networks as well.
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_7_order.odb $(DIGEST)/final.sha
	$(call FLOW_RUN,final)
	$(PYTHON3) scripts/rc_trees.py $(FLOW_BUILD)/6_final_typ.spef $(FLOW_BUILD)/6_final.split
	if [ -s $(FLOW_BUILD)/6_final.split ]; then rm -f $@; echo "final: split RC networks"; exit 1; fi

PYTHON_EXE   ?= /opt/eda/bin/python
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_BUILD    := $(FLOW_BUILD)/gds
SRAM_VIEWS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

gds: $(FLOW_BUILD)/final.gds

# The layer file names its LEFs relative to the DEF's folder, or the streamed
# GDS loses its vias with only a warning. The SRAM's bit-cell edge and tap
# cells have a LEF view but no layout of their own, as the platform allows.
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/6_final.odb
	mkdir -p $(GDS_BUILD)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/sg13g2.lyt --output $(GDS_BUILD)/klayout.lyt \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	              $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	  --reference-dir $(FLOW_BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=toyon_pcr -rd in_def=$(FLOW_BUILD)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(GDS_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/gds.log 2>&1

# The committed doc/layout.png is made by this target.
.PHONY: layout-picture

layout-picture: $(FLOW_BUILD)/final.gds
	$(PYTHON_EXE) scripts/layout_picture.py $< $(PLATFORM_DIR)/sg13g2.lyp doc/layout.png
