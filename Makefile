NUM_CORES ?= 4
SIGNOFF_CORES ?= 8

include flow/flow.mk
-include tests/tests.mk
include scripts/scripts.mk
include handoff/handoff.mk


.PHONY: all lint model-check function early-attn_bank early-bukhara_attn ci ci-bank ci-top clean

all: place check-floorplan-attn_bank

# RTL AND MODEL
TOP_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-SPECIFYIGN tests/lint_waivers.vlt --top-module bukhara_attn $(TOP_FILES) \
	  models/fakeram_256x64.sv models/fakeram_256x128.sv models/fakeram7_64x256.sv tb/bench_fault_pkg.sv \
	  $(MERGE_CELLS)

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

# The routed picture that the GDS stage draws, redrawn into runs/pictures from the routed
# databases under PICTURE_BUILD. The top's picture reads the bank's database for its macros.
PICTURE_BUILD ?= $(BUILD_ROOT)
picture-route-%:
	mkdir -p $(BUILD_ROOT)/pictures
	PROJECT_ROOT=$(CURDIR) PICTURE_DB=$(PICTURE_BUILD)/$*/6_final.odb PICTURE_BANK_DB=$(PICTURE_BUILD)/attn_bank/6_final.odb \
	  PICTURE_LAYERS="$(if $(filter bukhara_attn,$*),M6 M7)" PICTURE_BOXES=$(BUILD_ROOT)/pictures/$*_route_boxes.txt \
	  PICTURE_PNG=runs/pictures/$*_route.png openroad -no_splash -threads 1 -exit flow/scripts/picture.tcl

# CONTINUOUS INTEGRATION
# The bank goes through placement, the top through synthesis; both get the early constraint checks.
# bist-select holds the BIST select's multicycle paths to their cycle rule in simulation.
ci: function bist-select ci-bank ci-top

ci-bank: place-attn_bank
	$(MAKE) check-floorplan-attn_bank
	$(MAKE) check-slvt-attn_bank
	$(MAKE) scan-enable-attn_bank-func scan-enable-attn_bank-mbist
	$(MAKE) early-attn_bank

ci-top: synth-bukhara_attn
	$(MAKE) early-bukhara_attn

# FULL SIGN-OFF
# Both levels from synthesis to GDS, the bank's views, `signoff run` on each level in every mode
# and corner, and the project's own checks. Each step runs whatever the earlier ones gave, and
# the summary lists every verdict; the target fails unless all of them pass.
SIGNOFF_BANK_VIEWS = -D bank_slow=$(BUILD_ROOT)/attn_bank/attn_bank_final_SS.lib \
  -D bank_typical=$(BUILD_ROOT)/attn_bank/attn_bank_final_TT.lib -D bank_fast=$(BUILD_ROOT)/attn_bank/attn_bank_final_FF.lib \
  -D bank_lef=$(BUILD_ROOT)/attn_bank/attn_bank_final.lef -D bank_gds=$(BUILD_ROOT)/attn_bank/6_final.gds
SIGNOFF_LOG = $(BUILD_ROOT)/signoff/summary

.PHONY: signoff signoff-attn_bank signoff-bukhara_attn own-checks
# The testbench runs beside the bank's flow, and the bank's sign-off beside the top's flow.
signoff:
	rm -rf $(SIGNOFF_LOG)
	mkdir -p $(SIGNOFF_LOG)
	-$(MAKE) -k -j 3 signoff-function signoff-bank-step gds-bukhara_attn > $(SIGNOFF_LOG)/flow.log 2>&1; \
	  echo "flow $$?" >> $(SIGNOFF_LOG)/steps.txt
	-$(MAKE) signoff-bukhara_attn > $(SIGNOFF_LOG)/bukhara_attn.log 2>&1; echo "signoff-bukhara_attn $$?" >> $(SIGNOFF_LOG)/steps.txt
	-$(MAKE) -k own-checks > $(SIGNOFF_LOG)/own_checks.log 2>&1; echo "own-checks $$?" >> $(SIGNOFF_LOG)/steps.txt
	for level in function attn_bank bukhara_attn; do \
	  printf '%-14s %s\n' $$level "$$(grep -h '^SIGNOFF' $(SIGNOFF_LOG)/$$level.log | tail -1 | grep . || echo 'no verdict')"; \
	done | tee $(SIGNOFF_LOG)/verdicts.txt
	cat $(SIGNOFF_LOG)/steps.txt
	! grep -v ' 0$$' $(SIGNOFF_LOG)/steps.txt

# Each step writes its verdict to the summary and lets the others go on.
.PHONY: signoff-function signoff-bank-step
signoff-function:
	-$(MAKE) function > $(SIGNOFF_LOG)/function.log 2>&1; echo "function $$?" >> $(SIGNOFF_LOG)/steps.txt

signoff-bank-step: $(BANK)/attn_bank_final.lef $(BANK)/6_final.gds
	-$(MAKE) signoff-attn_bank > $(SIGNOFF_LOG)/attn_bank.log 2>&1; echo "signoff-attn_bank $$?" >> $(SIGNOFF_LOG)/steps.txt

# A full run records its figures in runs/signoff.csv, which is committed with the run's record.
signoff-attn_bank:
	signoff run signoff/attn_bank.toml --record -j $(SIGNOFF_CORES) --out $(BUILD_ROOT)/signoff/attn_bank

signoff-bukhara_attn:
	signoff run signoff/bukhara_attn.toml $(SIGNOFF_BANK_VIEWS) --record -j $(SIGNOFF_CORES) --out $(BUILD_ROOT)/signoff/bukhara_attn

# The project's own checks of the routed levels, on the files of the sign-off runs.
own-checks: STAGE_DB = 6_final.odb
own-checks: SHIFT_BANK_DB = $(BUILD_ROOT)/attn_bank/6_final.odb
own-checks: SHIFT_TOP_DB = $(BUILD_ROOT)/bukhara_attn/6_final.odb
own-checks: RESET_NETLISTS = $(BUILD_ROOT)/bukhara_attn/6_final.v $(BUILD_ROOT)/attn_bank/6_final.v
own-checks: check-floorplan-attn_bank check-floorplan-bukhara_attn check-slvt-attn_bank check-slvt-bukhara_attn \
  reset-x merge-latency bist-select scan-shift scan-enable flat-timing macro-paths ir-total

clean:
	rm -rf $(BUILD_ROOT)/attn_bank $(BUILD_ROOT)/bukhara_attn $(BUILD_ROOT)/signoff $(BUILD_ROOT)/model
