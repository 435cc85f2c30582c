# Stage-two unit testbench (Verilator)
ROOT := $(abspath ../../..)
RTL_DIR ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/unit/efec2/sim
SEED ?= 1

RTL := \
	$(RTL_DIR)/fecrx_pkg.sv \
	$(RTL_DIR)/fecrx_gf1024_pkg.sv \
	$(RTL_DIR)/fecrx_bch_frame_syndrome.sv \
	$(RTL_DIR)/fecrx_bch_frame_update.sv \
	$(RTL_DIR)/fecrx_bch_frame_search.sv \
	$(RTL_DIR)/fecrx_bch_solver.sv \
	$(RTL_DIR)/fecrx_clock_gate.sv

BENCH := \
	sky130_fd_sc_hd__sdlclkp_1.sv \
	fecrx_efec2_list_model.sv \
	fecrx_efec2_tb.sv

.PHONY: run crosscheck lint synth clean

run: $(BUILD)/Vfecrx_efec2_tb
	$(BUILD)/Vfecrx_efec2_tb +seed=$(SEED)

$(BUILD)/Vfecrx_efec2_tb: $(RTL) $(BENCH)
	verilator --binary --timing -j 4 --top-module fecrx_efec2_tb \
		--Mdir $(BUILD) -o Vfecrx_efec2_tb $(RTL) $(BENCH) > $(BUILD).log 2>&1 || (tail -n 30 $(BUILD).log; false)

crosscheck: $(BUILD)/Vfecrx_efec2_tb
	$(BUILD)/Vfecrx_efec2_tb +seed=$(SEED) +dump=$(BUILD)/masks.txt
	python3 crosscheck.py $(BUILD)/masks.txt

LINT_COMMON := $(RTL_DIR)/fecrx_pkg.sv $(RTL_DIR)/fecrx_gf1024_pkg.sv $(RTL_DIR)/fecrx_clock_gate.sv sky130_fd_sc_hd__sdlclkp_1.sv

lint:
	for unit in syndrome update search; do \
		verilator --lint-only -Wall -Wno-UNUSEDPARAM $(LINT_COMMON) $(RTL_DIR)/fecrx_bch_frame_$$unit.sv --top-module fecrx_bch_frame_$$unit || exit 1; \
	done

synth:
	for unit in syndrome update search; do \
		./synth_check.sh $(RTL_DIR) $(BUILD)/../synth fecrx_bch_frame_$$unit || exit 1; \
	done

clean:
	rm -rf $(BUILD)
