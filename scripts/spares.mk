# =============================================================================
# spares.mk    spare cell table and checks
# =============================================================================

SHELL           := /bin/bash
BUILD           ?= build
OPENROAD        ?= openroad
SPARE_ODB       ?= $(BUILD)/flow/6_final.odb
SPARE_REFERENCE ?= $(dir $(SPARE_ODB))2_4_spares.odb
SPARE_BUILD     ?= $(BUILD)/sparecheck
SPARE_BAD       := $(SPARE_BUILD)/bad
SPARE_PYTHON     = $(OPENROAD) -no_init -no_splash -exit -python
PYTHON          ?= python3
PDK_ROOT        ?= /opt/pdk
SPARE_MODELS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

.PHONY: spare-table spare-check spare-check-bad

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

# The committed doc/spare_table.rst is made by this target from the final
# database, whose run must be given, for example SPARE_RUN=25.
spare-table:
	@test -n "$(SPARE_RUN)" || { echo "spare-table: name the run of the database, SPARE_RUN=N"; false; }
	$(SPARE_PYTHON) scripts/spare_table.py $(SPARE_ODB) --run $(SPARE_RUN) --output doc/spare_table.rst

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

spare-check:
	mkdir -p $(SPARE_BUILD)
	$(SPARE_PYTHON) scripts/spare_check.py $(SPARE_ODB) --reference $(SPARE_REFERENCE) \
	  | tee $(SPARE_BUILD)/spare_check.log; exit $${PIPESTATUS[0]}

# -----------------------------------------------------------------------------
# Damaged copy
# -----------------------------------------------------------------------------

# One lattice inverter moves 10 um east, one lattice NAND loses its A input,
# one lattice spare flop is clocked from the clk port, and the spare partner
# of metal revision bit 1 joins the net of that bit's tie, so that both ties
# drive it. The spare check must name all four, and the scan trace of the
# copy's netlist the flop. dont_touch
# is lifted around each edit, because odb refuses to change a protected
# instance or net.
define SPARE_DAMAGE
read_db $(SPARE_ODB)
set block [ord::get_db_block]
set names [lsort [lmap inst [$$block getInsts] {$$inst getName}]]

set moved [$$block findInst [lindex [lsearch -all -inline -glob $$names spare_l*_inv_1_*] 0]]
lassign [$$moved getLocation] x y
$$moved setPlacementStatus PLACED
$$moved setLocation [expr {$$x + 10 * [$$block getDbUnitsPerMicron]}] $$y
$$moved setPlacementStatus FIRM
puts "MOVED [$$moved getName]"

set opened [$$block findInst [lindex [lsearch -all -inline -glob $$names spare_l*_nand2_1_*] 0]]
set opened_pin [$$opened findITerm A]
set tie_net [$$opened_pin getNet]
$$opened setDoNotTouch 0
$$tie_net setDoNotTouch 0
$$opened_pin disconnect
$$opened setDoNotTouch 1
$$tie_net setDoNotTouch 1
puts "OPENED [$$opened getName]/A"

set clocked [$$block findInst [lindex [lsearch -all -inline -glob $$names spare_l*_sdfrbpq_1_*] 0]]
set clock_pin [$$clocked findITerm CLK]
set clock_net [$$clock_pin getNet]
if {$$clock_net ne "NULL"} {
  $$clock_net setDoNotTouch 0
  $$clock_pin disconnect
  $$clock_net setDoNotTouch 1
}
$$clock_pin connect [[$$block findBTerm clk] getNet]
puts "CLOCKED [$$clocked getName]"

set revision_tie [$$block findInst [lindex [lsearch -all -inline -glob $$names {*g_metal_revision?\[1?\].u_tie.*}] 0]]
set partner [$$block findInst [lindex [lsearch -all -inline -glob $$names spare_metal_revision_1_*] 0]]
set output_pin {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
set revision_net [[$$revision_tie findITerm [dict get $$output_pin [[$$revision_tie getMaster] getName]]] getNet]
$$partner setDoNotTouch 0
$$revision_net setDoNotTouch 0
[$$partner findITerm [dict get $$output_pin [[$$partner getMaster] getName]]] connect $$revision_net
$$revision_net setDoNotTouch 1
$$partner setDoNotTouch 1
puts "SHORTED 1"

write_db $(SPARE_BAD)/damaged.odb
write_verilog $(SPARE_BAD)/damaged.v
endef
export SPARE_DAMAGE

spare-check-bad:
	test -f $(SPARE_ODB)
	mkdir -p $(SPARE_BAD)
	printf '%s\n' "$$SPARE_DAMAGE" > $(SPARE_BAD)/damage.tcl
	$(OPENROAD) -no_init -no_splash -exit $(SPARE_BAD)/damage.tcl > $(SPARE_BAD)/damage.log 2>&1 \
	  || { tail -n 5 $(SPARE_BAD)/damage.log; exit 1; }
	@moved=$$(sed -n 's/^MOVED //p' $(SPARE_BAD)/damage.log); \
	opened=$$(sed -n 's/^OPENED //p' $(SPARE_BAD)/damage.log); \
	clocked=$$(sed -n 's/^CLOCKED //p' $(SPARE_BAD)/damage.log); \
	test -n "$$moved" && test -n "$$opened" && test -n "$$clocked" && grep -qx 'SHORTED 1' $(SPARE_BAD)/damage.log \
	  || { echo "spare-check-bad: no damage made"; exit 1; }; \
	status=0; $(SPARE_PYTHON) scripts/spare_check.py $(SPARE_BAD)/damaged.odb --reference $(SPARE_REFERENCE) \
	  > $(SPARE_BAD)/spare_check.log 2>&1 || status=$$?; \
	grep -e "$$moved moved" -e "$$opened is open" -e "$$clocked/CLK is on" -e "revision bit 1 is driven" \
	  -e '^SPARE CHECK' $(SPARE_BAD)/spare_check.log; \
	if [ $$status -ne 1 ] || ! grep -qx 'SPARE CHECK FAIL' $(SPARE_BAD)/spare_check.log \
	   || ! grep -q "revision bit 1 is driven by 2 ties" $(SPARE_BAD)/spare_check.log \
	   || ! grep -q "$$moved moved from" $(SPARE_BAD)/spare_check.log \
	   || ! grep -q "$$opened is open" $(SPARE_BAD)/spare_check.log \
	   || ! grep -q "$$clocked/CLK is on clk" $(SPARE_BAD)/spare_check.log; then \
	  echo "spare-check-bad: the damaged database was not rejected for every fault"; exit 1; fi; \
	status=0; $(PYTHON) scripts/scan_chains.py $(SPARE_BAD)/damaged.v --models $(SPARE_MODELS) \
	  > $(SPARE_BAD)/scan_chains.log 2>&1 || status=$$?; \
	grep -e "spare flop $$clocked" -e '^SCAN TRACE' $(SPARE_BAD)/scan_chains.log; \
	if [ $$status -ne 1 ] || ! grep -qx 'SCAN TRACE FAIL' $(SPARE_BAD)/scan_chains.log \
	   || ! grep -q "CLK of spare flop $$clocked is on port clk" $(SPARE_BAD)/scan_chains.log; then \
	  echo "spare-check-bad: the scan trace passed the clocked spare flop"; exit 1; fi; \
	echo "spare-check-bad: the moved spare, the open input, the clocked spare flop and the doubly driven revision bit are rejected"
