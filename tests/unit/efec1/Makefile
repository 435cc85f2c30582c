# EFEC stage-one unit benches (Verilator)
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/efec1
VERILATOR_FLAGS := --binary --timing -j 4 --assert -Wno-fatal

PACKAGES := $(ROOT)/rtl/fecrx_pkg.sv $(ROOT)/rtl/fecrx_gf1024_pkg.sv
UNITS := $(ROOT)/rtl/fecrx_bch_row_syndrome.sv $(ROOT)/rtl/fecrx_bch_solver.sv \
         $(ROOT)/rtl/fecrx_bch_row_search.sv $(ROOT)/rtl/fecrx_bch_row_corrector.sv
REFERENCE := efec1_reference_pkg.sv

SEEDS := 1 2 3
STALLS := 0 1 2 3 4

.PHONY: all solver collision stream lint clean

all: lint solver collision stream

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(PACKAGES) $(ROOT)/rtl/fecrx_bch_solver.sv
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(PACKAGES) $(ROOT)/rtl/fecrx_bch_row_syndrome.sv
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(PACKAGES) $(ROOT)/rtl/fecrx_bch_row_search.sv
	verilator --lint-only -Wall -Wno-UNUSEDPARAM lint.vlt $(PACKAGES) $(ROOT)/rtl/fecrx_bch_row_corrector.sv

$(BUILD)/solver/Vtb_efec1_solver: $(PACKAGES) $(ROOT)/rtl/fecrx_bch_solver.sv $(REFERENCE) tb_efec1_solver.sv
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_efec1_solver -Mdir $(BUILD)/solver $^ > $(BUILD)/solver.build.log 2>&1

$(BUILD)/stream/Vtb_efec1: $(PACKAGES) $(UNITS) $(REFERENCE) tb_efec1.sv
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_efec1 -Mdir $(BUILD)/stream $^ > $(BUILD)/stream.build.log 2>&1

solver: $(BUILD)/solver/Vtb_efec1_solver
	for seed in $(SEEDS); do $< +seed=$$seed | grep -E "PASS|FAIL|solver:" || exit 1; done

stream: $(BUILD)/stream/Vtb_efec1
	for stall in $(STALLS); do for seed in $(SEEDS); do \
	  $< +seed=$$seed +stall=$$stall > $(BUILD)/stream.$$stall.$$seed.log 2>&1; \
	  grep -E "^stall|PASS|FAIL" $(BUILD)/stream.$$stall.$$seed.log | tail -3; \
	  grep -q "^PASS" $(BUILD)/stream.$$stall.$$seed.log || exit 1; \
	done; done

clean:
	rm -rf $(BUILD)/solver $(BUILD)/stream

# The solver's collision assertion must stop a run that drives both ports at once
collision: $(BUILD)/solver/Vtb_efec1_solver
	! $< +seed=1 +collide > $(BUILD)/collision.log 2>&1
	grep -q "stage one and stage two requests in the same cycle" $(BUILD)/collision.log
	@echo "PASS collision assertion fired"
