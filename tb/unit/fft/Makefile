# =============================================================================
# Makefile    FFT engine and bank interface unit test
# =============================================================================

ROOT     := $(abspath ../../..)
RTL      ?= $(ROOT)/rtl
BUILD    ?= $(ROOT)/build/fft/fft
PDK_ROOT ?= /opt/pdk
KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SEED     ?= 1

KIT_SRC := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
           $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
           $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
           $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

RTL_SRC := $(RTL)/pcr_pkg.sv \
           $(RTL)/pcr_clock_gate.sv \
           $(RTL)/pcr_sram_bank.sv \
           $(RTL)/pcr_twiddle.sv \
           $(RTL)/pcr_cmul.sv \
           $(RTL)/pcr_butterfly.sv \
           $(RTL)/pcr_fft_agu.sv \
           $(RTL)/pcr_fft.sv \
           $(RTL)/pcr_banks.sv

TB_SRC  := tb_pcr_fft.sv
TOP     := tb_pcr_fft

VERILATOR_FLAGS := --binary --timing --assert -j 4 --timescale 1ns/1ps \
                   +define+FUNCTIONAL -Wno-SPECIFYIGN -Wno-fatal

.PHONY: all vectors points2 points4 clean

all: points2 points4

vectors:
	python3 gen_vectors.py $(SEED) $(BUILD)/vectors

# One build per engine width, each must print PASS.
points2 points4: points%: vectors $(TB_SRC) $(RTL_SRC)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GFFT_POINTS=$* --Mdir $(BUILD)/p$* \
	  --top-module $(TOP) $(RTL_SRC) $(TB_SRC) $(KIT_SRC) > $(BUILD)/verilator_p$*.log 2>&1
	$(BUILD)/p$*/V$(TOP) +vectors=$(BUILD)/vectors | tee $(BUILD)/sim_p$*.log
	grep -q "^PASS" $(BUILD)/sim_p$*.log

clean:
	rm -rf $(BUILD)
