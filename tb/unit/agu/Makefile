# =============================================================================
# Makefile    FFT address generator exhaustive check
# =============================================================================

ROOT    := $(abspath ../../..)
RTL     ?= $(ROOT)/rtl
BUILD   ?= $(ROOT)/build/fft/agu

RTL_SRC := $(RTL)/pcr_pkg.sv \
           $(RTL)/pcr_fft_agu.sv
TB_SRC  := tb_pcr_fft_agu.sv
TOP     := tb_pcr_fft_agu

VERILATOR_FLAGS := --binary --timing --assert -j 4 -Wno-fatal

.PHONY: all points2 points4 clean

all: points2 points4

# One build per engine width, each must print PASS.
points2 points4: points%: $(TB_SRC) $(RTL_SRC)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GFFT_POINTS=$* --Mdir $(BUILD)/p$* \
	  --top-module $(TOP) $(RTL_SRC) $(TB_SRC) > $(BUILD)/verilator_p$*.log 2>&1
	$(BUILD)/p$*/V$(TOP) | tee $(BUILD)/sim_p$*.log
	grep -q "^PASS" $(BUILD)/sim_p$*.log

clean:
	rm -rf $(BUILD)
