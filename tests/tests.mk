.PHONY: merge-latency reset-x

TEST_BUILD  = $(BUILD_ROOT)/tests
TEST_CELLS  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TEST_MACROS = models/fakeram_256x64.sv models/fakeram_256x128.sv models/fakeram7_64x256.sv
TEST_RTL    = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TEST_BENCH  = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

# MERGE LATENCY
# The RTL instantiates only RVT kit cells, so three of the platform's model files cover it.
MERGE_CELLS = $(TEST_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(TEST_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(TEST_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v

merge-latency:
	mkdir -p $(TEST_BUILD)/merge_latency
	verilator --binary --timing -j $(NUM_CORES) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module bukhara_attn_tb --Mdir $(TEST_BUILD)/merge_latency/obj \
	  -o bench $(TEST_RTL) $(TEST_BENCH) $(TEST_MACROS) $(MERGE_CELLS) tests/merge_latency/merge_latency_monitor.sv \
	  > $(TEST_BUILD)/merge_latency/build.log 2>&1 || { grep -m 10 %Error $(TEST_BUILD)/merge_latency/build.log; false; }
	$(TEST_BUILD)/merge_latency/obj/bench +test=merge_latency +seed=10 +period_ns=1.111 \
	  > $(TEST_BUILD)/merge_latency/run.log 2>&1 || { grep -E '%(Fatal|Error)' $(TEST_BUILD)/merge_latency/run.log; false; }
	! grep -E '%(Fatal|Error)' $(TEST_BUILD)/merge_latency/run.log
	grep -q '^BENCH PASS' $(TEST_BUILD)/merge_latency/run.log
	grep '^FIGURE merge_latency_cycles [0-9][0-9]*$$' $(TEST_BUILD)/merge_latency/run.log

# FOUR-STATE RESET
# The netlists use LVT and SLVT cells as well, but the platform models only RVT. The models are
# renamed per threshold voltage into the build folder, since the function is the same.
RESET_NETLISTS = $(BUILD_ROOT)/bukhara_attn/1_2_yosys.v $(BUILD_ROOT)/attn_bank/1_2_yosys.v
RESET_BANK_RTL = $(filter-out rtl/bukhara_attn.sv rtl/spine_%.sv, $(TEST_RTL))
RESET_SOURCES  = tests/reset_x/reset_x_tb.sv tb/bench_fault_pkg.sv
RESET_LIBRARY  = $(TEST_MACROS) $(TEST_CELLS)/asap7sc7p5t_*.v $(TEST_BUILD)/reset_x/cells/*.v

# One simulation, passing only on its own PASS line
reset_log = $(TEST_BUILD)/reset_x/$(1)_$(2).log
reset_run = vvp -n $(TEST_BUILD)/reset_x/$(1).vvp +release=$(2) > $(reset_log) 2>&1 && grep -q '^RESET X PASS' $(reset_log) \
  && grep -H 'unknown values' $(reset_log) || { grep -m 8 -E 'UNKNOWN|FATAL' $(reset_log); false; }

# Icarus cannot elaborate the spine RTL (variable index into packed arrays), so the RTL run pairs
# the bank RTL with the top netlist. main_first releases rst_n before the APB reset has acted,
# which the interface allows.
reset-x:
	test -f $(BUILD_ROOT)/bukhara_attn/1_2_yosys.v || { echo "no top netlist, run make synth-bukhara_attn"; false; }
	test -f $(BUILD_ROOT)/attn_bank/1_2_yosys.v || { echo "no bank netlist, run make synth-attn_bank"; false; }
	mkdir -p $(TEST_BUILD)/reset_x/cells
	for file in $(TEST_CELLS)/asap7sc7p5t_*.v; do \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(TEST_BUILD)/reset_x/cells/$$(basename $$file .v)_$$vt.v; \
	  done; \
	done

	iverilog -g2012 -s reset_x_tb -o $(TEST_BUILD)/reset_x/netlist.vvp $(RESET_SOURCES) $(RESET_NETLISTS) \
	  $(RESET_LIBRARY) > $(TEST_BUILD)/reset_x/netlist_build.log 2>&1 || { grep -m 10 -i error $(TEST_BUILD)/reset_x/netlist_build.log; false; }
	iverilog -g2012 -s reset_x_tb -o $(TEST_BUILD)/reset_x/bank_rtl.vvp $(RESET_SOURCES) \
	  $(BUILD_ROOT)/bukhara_attn/1_2_yosys.v $(RESET_BANK_RTL) $(RESET_LIBRARY) > $(TEST_BUILD)/reset_x/bank_rtl_build.log 2>&1 \
	  || { grep -m 10 -i error $(TEST_BUILD)/reset_x/bank_rtl_build.log; false; }

	$(call reset_run,netlist,together)
	$(call reset_run,bank_rtl,together)
	$(call reset_run,netlist,main_first)
