# =============================================================================
# flow.mk    synthesis through placement for toyon_pcr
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

# Each stage runs in a fresh openroad session, from the project's root.
FLOW_RUN = mkdir -p $(FLOW_BUILD)/logs && \
           FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) \
           /usr/bin/time -f '$(1): %e s, %M kB' -o $(FLOW_BUILD)/logs/$(1).time \
           $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) \
           -log $(FLOW_BUILD)/logs/$(1).log flow/$(1).tcl

.PHONY: synth floorplan place early place-report check-floorplan flow-picture

# -----------------------------------------------------------------------------
# Synthesis (ORFS)
# -----------------------------------------------------------------------------

synth: $(FLOW_BUILD)/1_synth.odb

$(FLOW_BUILD)/1_synth.odb: $(wildcard rtl/*.sv) $(FLOW_CONFIG) constraints/toyon_pcr_flow.sdc
	rm -rf $(ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) $(ORFS_ARGS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	cp $(ORFS_WORK)/reports/ihp-sg13g2/toyon_pcr/base/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt

# -----------------------------------------------------------------------------
# Own OpenROAD stages
# -----------------------------------------------------------------------------

floorplan: $(FLOW_BUILD)/2_3_pdn.odb

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.odb flow/floorplan.tcl flow/pins.tcl $(STAGE_INPUTS)
	$(call FLOW_RUN,floorplan)

$(FLOW_BUILD)/2_2_scan.odb: $(FLOW_BUILD)/2_1_floorplan.odb flow/scan_replace.tcl $(STAGE_INPUTS)
	$(call FLOW_RUN,scan_replace)

$(FLOW_BUILD)/2_3_pdn.odb: $(FLOW_BUILD)/2_2_scan.odb flow/pdn.tcl $(STAGE_INPUTS)
	$(call FLOW_RUN,pdn)

place: $(FLOW_BUILD)/3_4_place.odb

$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/2_3_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl \
                                     flow/pins.tcl $(STAGE_INPUTS)
	$(call FLOW_RUN,global_place)

$(FLOW_BUILD)/3_4_place.odb: $(FLOW_BUILD)/3_1_global_place.odb flow/place.tcl $(STAGE_INPUTS)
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
# Clock tree and global route (outside CI)
# -----------------------------------------------------------------------------

.PHONY: cts groute

cts: $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_4_place.odb flow/cts.tcl flow/clock_tune.tcl $(STAGE_INPUTS)
	$(call FLOW_RUN,cts)

groute: $(FLOW_BUILD)/5_1_grt.odb

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/4_cts.odb flow/global_route.tcl flow/clock_tune.tcl $(STAGE_INPUTS)
	$(call FLOW_RUN,global_route)
