NUM_CORES ?= 4
SIGNOFF_CORES ?= 8

include flow/flow.mk
-include tests/tests.mk


.PHONY: all lint model-check function early-attn_bank early-bukhara_attn ci ci-bank ci-top clean

all: place check-floorplan-attn_bank

# RTL AND MODEL
TOP_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module bukhara_attn $(TOP_FILES) \
	  models/fakeram_256x64.sv models/fakeram_256x128.sv models/fakeram7_64x256.sv tb/bench_fault_pkg.sv

model-check:
	mkdir -p $(BUILD_ROOT)/model
	verilator --binary --timing -j $(NUM_CORES) --Mdir $(BUILD_ROOT)/model/obj \
	  model/attn_model_pkg.sv model/model_check.sv -o model_check
	$(BUILD_ROOT)/model/obj/model_check

# SIGN-OFF
# Testbench, coverage and mutants of the RTL, which serve both levels.
function:
	signoff run signoff/bukhara_attn.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD_ROOT)/signoff/function

early-attn_bank:
	signoff run signoff/attn_bank.toml --early $(BUILD_ROOT)/attn_bank/3_place.odb -j $(SIGNOFF_CORES) --out $(BUILD_ROOT)/signoff/attn_bank.early

early-bukhara_attn:
	signoff run signoff/bukhara_attn.toml --early $(BUILD_ROOT)/bukhara_attn/1_2_yosys.v -j $(SIGNOFF_CORES) --out $(BUILD_ROOT)/signoff/bukhara_attn.early

# OWN CHECKS
check-slvt-%:
	DATABASE=$(BUILD_ROOT)/$*/$(or $(STAGE_DB),3_place.odb) openroad -no_splash -threads 1 -exit scripts/check_slvt.tcl

# PICTURES
picture-%:
	DATABASE=$(BUILD_ROOT)/$*/3_place.odb BOXES=$(BUILD_ROOT)/$*/place_boxes.txt \
	  openroad -no_splash -threads 1 -exit flow/scripts/dump_boxes.tcl
	klayout -zz -rd boxes=$(BUILD_ROOT)/$*/place_boxes.txt -rd png=$(BUILD_ROOT)/$*/$*_place.png -r flow/scripts/draw_boxes.py

# CONTINUOUS INTEGRATION
# The bank goes through placement, the top through synthesis; both get the early constraint checks.
ci: function ci-bank ci-top

ci-bank: place-attn_bank
	$(MAKE) check-floorplan-attn_bank
	$(MAKE) check-slvt-attn_bank
	$(MAKE) early-attn_bank

ci-top: synth-bukhara_attn
	$(MAKE) early-bukhara_attn

clean:
	rm -rf $(BUILD_ROOT)/attn_bank $(BUILD_ROOT)/bukhara_attn $(BUILD_ROOT)/signoff $(BUILD_ROOT)/model
