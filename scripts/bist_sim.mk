# =============================================================================
# bist_sim.mk    memory BIST simulation of the final netlist
# =============================================================================

BIST_SIM_MK := $(lastword $(MAKEFILE_LIST))

BIST_BUILD   ?= build/bistsim
NETLIST      ?= build/flow/6_final.v
PDK_ROOT     ?= /opt/pdk
PYTHON       ?= python3
BIST_JOBS    ?= 4
BIST_TIMEOUT ?= 900

BIST_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BIST_CELLS   := $(BIST_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BIST_UDP     := $(BIST_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
BIST_CORE    := $(BIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BIST_MACRO   := $(BIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
BIST_FAULTS  := tb/models/sram_faults.sv
BIST_BENCH   := tb/models/sram_fault_reference.sv tb/bist/bist_tb.sv
BIST_DELAYED := $(BIST_BUILD)/kit/sg13g2_stdcell.v
BIST_RUNDIR  := $(BIST_BUILD)/runs

.PHONY: bist-sim bist-bad bist-compile

# =============================================================================
# Runs
# =============================================================================

# The good run uses the kit's macro model, the fault runs the fault model on
# one macro of each buffer. Each expected BIST_ADDR follows from March C- and
# the address order: the coupling victim and the stuck cell fail at their own
# word in every order, and the alias (word 2 reaches word 254) fails at
# whichever of the two words the order visits second.
BIST_RUNS := good buffer0 buffer1 buffer2

BIST_ARGS_good    := +orders=0123
BIST_CHECK_good   := --orders 0123

BIST_ARGS_buffer0  := +orders=012 +sram_fault=couple_rise1 '+sram_fault_macro=g_buf[0].g_bank[1]' \
                      +sram_fault_word=64 +sram_fault_bit=7 +sram_fault_other=10 +sram_fault_other_bit=20
BIST_CHECK_buffer0 := --orders 012 --map 002 --faults 1 --macro 'g_buf[0].g_bank[1]' \
                      --addresses 0x80000140,0x80000140,0x80000140

BIST_ARGS_buffer1  := +orders=012 +sram_fault=alias '+sram_fault_macro=g_buf[1].g_bank[2]' \
                      +sram_fault_word=2 +sram_fault_other=254
BIST_CHECK_buffer1 := --orders 012 --map 040 --faults 1 --macro 'g_buf[1].g_bank[2]' \
                      --addresses 0x800006fe,0x80000602,0x800006fe

BIST_ARGS_buffer2  := +orders=012 +sram_fault=stuck0 '+sram_fault_macro=g_buf[2].g_bank[3]' \
                      +sram_fault_word=200 +sram_fault_bit=31
BIST_CHECK_buffer2 := --orders 012 --map 800 --faults 1 --macro 'g_buf[2].g_bank[3]' \
                      --addresses 0x80000bc8,0x80000bc8,0x80000bc8

# =============================================================================
# Build
# =============================================================================

# Zero-delay flops would race their neighbours on deeper clock branches in
# Icarus, so this copy of the cell models delays each flop output by 10 ps.
$(BIST_DELAYED): $(BIST_CELLS)
	mkdir -p $(@D)
	sed -E 's/^([[:space:]]*)buf \((Q|Q_N), /\1buf #0.01 (\2, /' $< > $@.tmp
	test "$$(grep -c 'buf #0.01 (Q' $@.tmp)" -gt 0
	test "$$(grep -c 'buf #0.01 (Q' $@.tmp)" -eq "$$(grep -cE '^[[:space:]]*buf \(Q' $<)"
	mv $@.tmp $@

# Both builds are remade on every call, because NETLIST may name an older file.
bist-compile: $(BIST_DELAYED)
	test -f $(NETLIST)
	grep -q 'RM_IHPSG13_1P_256x32_c2_bm_bist' $(NETLIST)
	rm -f $(BIST_BUILD)/good.vvp $(BIST_BUILD)/fault.vvp
	iverilog -g2012 -DFUNCTIONAL -o $(BIST_BUILD)/good.vvp -s bist_tb \
	  $(BIST_BENCH) $(NETLIST) $(BIST_UDP) $(BIST_DELAYED) $(BIST_CORE) $(BIST_MACRO) \
	  > $(BIST_BUILD)/iverilog_good.log 2>&1 || (grep -v 'sorry:' $(BIST_BUILD)/iverilog_good.log | tail -20; exit 1)
	iverilog -g2012 -DFUNCTIONAL -o $(BIST_BUILD)/fault.vvp -s bist_tb \
	  $(BIST_BENCH) $(NETLIST) $(BIST_UDP) $(BIST_DELAYED) $(BIST_CORE) $(BIST_FAULTS) \
	  > $(BIST_BUILD)/iverilog_fault.log 2>&1 || (grep -v 'sorry:' $(BIST_BUILD)/iverilog_fault.log | tail -20; exit 1)

# =============================================================================
# Simulation and verdict
# =============================================================================

# A run leaves its log and the simulator's exit status, 124 after a time-out.
$(BIST_RUNDIR)/%.log:
	mkdir -p $(@D)
	timeout $(BIST_TIMEOUT) vvp -n $(BIST_BUILD)/$(if $(filter good,$*),good,fault).vvp $(BIST_ARGS_$*) \
	  > $@ 2>&1; echo $$? > $(@:.log=.status)

bist-sim: bist-compile
	rm -rf $(BIST_RUNDIR)
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(BIST_SIM_MK) -j $(BIST_JOBS) \
	  $(foreach run,$(BIST_RUNS),$(BIST_RUNDIR)/$(run).log) || exit 1; \
	echo "BIST simulation time $$(( $$(date +%s) - start )) s with $(BIST_JOBS) jobs"
	@failed=0; \
	$(foreach run,$(BIST_RUNS),$(PYTHON) scripts/bist_sim.py verdict $(run) $(BIST_RUNDIR)/$(run).log \
	  $(BIST_RUNDIR)/$(run).status $(BIST_CHECK_$(run)) || failed=1;) \
	if [ $$failed -eq 0 ]; then echo "BIST SIM PASS"; else echo "BIST SIM FAIL"; fi; \
	exit $$failed

# =============================================================================
# Faulty input
# =============================================================================

# The same check on a copy of the netlist whose wrappers never compare must
# fail in every fault run and pass the good one.
bist-bad:
	mkdir -p $(BIST_BUILD)/bad
	$(PYTHON) scripts/bist_sim.py disable-compare $(NETLIST) $(BIST_BUILD)/bad/compare_off.v
	@if $(MAKE) --no-print-directory -f $(BIST_SIM_MK) bist-sim NETLIST=$(BIST_BUILD)/bad/compare_off.v \
	     BIST_BUILD=$(BIST_BUILD)/bad > $(BIST_BUILD)/bad/bist_sim.log 2>&1; then \
	  echo "bist-sim passes a netlist with the BIST compare disabled"; exit 1; \
	fi; \
	if ! grep -qx 'BIST SIM FAIL' $(BIST_BUILD)/bad/bist_sim.log || \
	   ! grep -qx 'BIST RUN good PASS' $(BIST_BUILD)/bad/bist_sim.log; then \
	  echo "bist-sim did not reach its verdict on the damaged netlist, see $(BIST_BUILD)/bad/bist_sim.log"; exit 1; \
	fi; \
	for run in $(filter-out good,$(BIST_RUNS)); do \
	  if ! grep -qx "BIST RUN $$run FAIL" $(BIST_BUILD)/bad/bist_sim.log; then \
	    echo "bist-sim passes run $$run on the damaged netlist"; exit 1; \
	  fi; \
	done; \
	echo "bist-sim fails on the netlist with the BIST compare disabled:"; \
	grep '^ERROR [a-z0-9]*: order 0:\|^BIST RUN [a-z0-9]* \(PASS\|FAIL\)$$\|^BIST SIM' $(BIST_BUILD)/bad/bist_sim.log
