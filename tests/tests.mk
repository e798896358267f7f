.PHONY: merge-latency reset-x bist-select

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

# BIST SELECT
# The bench runs that start BIST, as test:seed. Each must pass and print the monitor's summary line.
BIST_SELECT_BUILD = $(TEST_BUILD)/bist_select
BIST_SELECT_RUNS  = mbist:2 bist_traffic:9 reset_handshake:12

bist-select:
	mkdir -p $(BIST_SELECT_BUILD)
	verilator --binary --timing -j $(NUM_CORES) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module bukhara_attn_tb --Mdir $(BIST_SELECT_BUILD)/obj \
	  -o bench $(TEST_RTL) $(TEST_BENCH) $(TEST_MACROS) $(MERGE_CELLS) tests/bist_select/bist_select_monitor.sv \
	  > $(BIST_SELECT_BUILD)/build.log 2>&1 || { grep -m 10 %Error $(BIST_SELECT_BUILD)/build.log; false; }
	for run in $(BIST_SELECT_RUNS); do \
	  test=$${run%:*}; seed=$${run#*:}; log=$(BIST_SELECT_BUILD)/$$test.log; \
	  echo "+test=$$test +seed=$$seed"; \
	  $(BIST_SELECT_BUILD)/obj/bench +test=$$test +seed=$$seed +period_ns=1.111 > $$log 2>&1; \
	  grep -E '^bist select|%(Fatal|Error)|^ERROR' $$log; \
	  grep -q '^bist select: changes checked' $$log || { echo "$$log: no summary line"; exit 1; }; \
	  grep -q '^BENCH PASS' $$log && ! grep -qE '%(Fatal|Error)' $$log || exit 1; \
	done

# FOUR-STATE RESET
# The netlists use LVT and SLVT cells as well, but the platform models only RVT. The models are
# renamed per threshold voltage into the build folder, since the function is the same. Flop
# outputs get 20 ps, as for the scan shift. With zero-delay outputs the routed levels gave 127
# of the 130 result beats, as from a race between the clock trees' buffers and the data, and
# with the delay all 130 (run 18).
RESET_NETLISTS = $(BUILD_ROOT)/bukhara_attn/1_2_yosys.v $(BUILD_ROOT)/attn_bank/1_2_yosys.v
RESET_BANK_RTL = $(filter-out rtl/bukhara_attn.sv rtl/spine_%.sv, $(TEST_RTL))
RESET_SOURCES  = tests/reset_x/reset_x_tb.sv tb/bench_fault_pkg.sv
RESET_LIBRARY  = $(TEST_MACROS) $(TEST_BUILD)/reset_x/cells/*.v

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
	  for vt in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/buf (QN, int_fwire_IQN);/buf #0.02 (QN, int_fwire_IQN);/' \
	      -e 's/buf (Q, int_fwire_IQ);/buf #0.02 (Q, int_fwire_IQ);/' $$file > $(TEST_BUILD)/reset_x/cells/$$(basename $$file .v)_$$vt.v; \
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

# SCAN SHIFT
# Both placed databases are copied first, since the flow may rebuild them during the run.
SHIFT_BUILD       = $(TEST_BUILD)/scan_shift
SHIFT_BANK_DB     = $(BUILD_ROOT)/attn_bank/3_place.odb
SHIFT_BANK_REPORT = $(BUILD_ROOT)/attn_bank/reports/scan_chains.txt
SHIFT_TOP_DB      = $(BUILD_ROOT)/bukhara_attn/3_place.odb
SHIFT_TOP_REPORT  = $(BUILD_ROOT)/bukhara_attn/reports/scan_chains.txt
SHIFT_BANKS       = u_bank_nw u_bank_ne u_bank_sw u_bank_se
SHIFT_LIBRARY     = tb/bench_fault_pkg.sv $(TEST_MACROS) $(SHIFT_BUILD)/cells/*.v

# Netlist of one placed database, with its stitching report beside it
shift_netlist = test -f $(2) || { echo "no database $(2)"; false; }; \
  test -f $(3) || { echo "no stitching report $(3)"; false; }; \
  cp $(2) $(SHIFT_BUILD)/$(1).odb && cp $(3) $(SHIFT_BUILD)/$(1)_scan_chains.txt && \
  DATABASE=$(SHIFT_BUILD)/$(1).odb NETLIST=$(SHIFT_BUILD)/$(1).v openroad -no_splash -threads 1 -exit \
  tests/scan_shift/write_netlist.tcl > $(SHIFT_BUILD)/$(1)_netlist.log 2>&1 \
  || { tail -5 $(SHIFT_BUILD)/$(1)_netlist.log; false; }

# Optimization is off because the C++ of a flat netlist takes minutes to compile at -Os and
# runs only a few thousand cycles.
shift_verilate = verilator --binary --timing -j $(NUM_CORES) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module scan_shift_tb --Mdir $(SHIFT_BUILD)/$(1)/obj -o bench tests/scan_shift/scan_shift_tb.sv $(2) $(SHIFT_LIBRARY) \
  > $(SHIFT_BUILD)/$(1)/build.log 2>&1 || { grep -m 10 %Error $(SHIFT_BUILD)/$(1)/build.log; false; }

shift_run = $(SHIFT_BUILD)/$(1)/obj/bench +table=$(SHIFT_BUILD)/$(1)/chains.txt > $(SHIFT_BUILD)/$(1)/run.log 2>&1 \
  || { grep -E '%(Fatal|Error)' $(SHIFT_BUILD)/$(1)/run.log; false; }; \
  grep -E '^(CHAIN|shifted|SCAN SHIFT)' $(SHIFT_BUILD)/$(1)/run.log; \
  ! grep -qE '%(Fatal|Error)' $(SHIFT_BUILD)/$(1)/run.log && grep -q '^SCAN SHIFT PASS' $(SHIFT_BUILD)/$(1)/run.log

.PHONY: scan-shift scan-shift-cells scan-shift-attn_bank scan-shift-bukhara_attn scan-shift-tables test-tables

scan-shift: scan-shift-attn_bank scan-shift-bukhara_attn scan-shift-tables

# The platform models only RVT, so renamed copies serve LVT and SLVT. Flop and latch outputs
# get 20 ps in the copies, because the clock gates and the APB clock mux reach their flops a
# few delta cycles after clk, and with zero-delay outputs those flops capture the new data.
scan-shift-cells:
	mkdir -p $(SHIFT_BUILD)/cells
	for file in $(TEST_CELLS)/asap7sc7p5t_*.v $(TEST_CELLS)/empty.v; do \
	  for vt in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/buf (QN, int_fwire_IQN);/buf #0.02 (QN, int_fwire_IQN);/' \
	      -e 's/buf (Q, int_fwire_IQ);/buf #0.02 (Q, int_fwire_IQ);/' $$file > $(SHIFT_BUILD)/cells/$$(basename $$file .v)_$$vt.v; \
	  done; \
	done

scan-shift-attn_bank: scan-shift-cells
	mkdir -p $(SHIFT_BUILD)/attn_bank
	$(call shift_netlist,attn_bank,$(SHIFT_BANK_DB),$(SHIFT_BANK_REPORT))
	python3 tests/scan_shift/trace_chains.py --top attn_bank --netlist $(SHIFT_BUILD)/attn_bank.v \
	  --report attn_bank=$(SHIFT_BUILD)/attn_bank_scan_chains.txt --models $(TEST_CELLS)/asap7sc7p5t_*.v $(TEST_MACROS) \
	  --table $(SHIFT_BUILD)/attn_bank/chains.txt > $(SHIFT_BUILD)/attn_bank/trace.log
	tail -1 $(SHIFT_BUILD)/attn_bank/trace.log
	$(call shift_verilate,attn_bank,$(SHIFT_BUILD)/attn_bank.v)
	$(call shift_run,attn_bank)

# Verilator copies the delayed flop outputs of each bank instance into the top's scheduler, and
# the four linked banks gave about 250 MB of C++. The top therefore shifts only the spine chains
# with empty banks, and the tracer, which reads the bank netlist, must find all 36 chains complete.
scan-shift-bukhara_attn: scan-shift-cells
	mkdir -p $(SHIFT_BUILD)/bukhara_attn
	$(call shift_netlist,bukhara_attn/attn_bank,$(SHIFT_BANK_DB),$(SHIFT_BANK_REPORT))
	$(call shift_netlist,bukhara_attn,$(SHIFT_TOP_DB),$(SHIFT_TOP_REPORT))
	python3 tests/scan_shift/trace_chains.py --top bukhara_attn \
	  --netlist $(SHIFT_BUILD)/bukhara_attn.v --netlist $(SHIFT_BUILD)/bukhara_attn/attn_bank.v \
	  --report attn_bank=$(SHIFT_BUILD)/bukhara_attn/attn_bank_scan_chains.txt --report bukhara_attn=$(SHIFT_BUILD)/bukhara_attn_scan_chains.txt \
	  --banks "$(SHIFT_BANKS)" --models $(TEST_CELLS)/asap7sc7p5t_*.v $(TEST_MACROS) --strict \
	  --table $(SHIFT_BUILD)/bukhara_attn/chains.txt > $(SHIFT_BUILD)/bukhara_attn/trace.log \
	  || { grep -v '^scan_out.*, ok$$' $(SHIFT_BUILD)/bukhara_attn/trace.log; false; }
	tail -1 $(SHIFT_BUILD)/bukhara_attn/trace.log
	$(call shift_verilate,bukhara_attn,-DTOP_LEVEL $(SHIFT_BUILD)/bukhara_attn.v tests/scan_shift/attn_bank_box.sv)
	$(call shift_run,bukhara_attn)

# TEST TABLES
# The chain and fail map tables of doc/tables are written from the routed netlists by
# `make test-tables`. scan-shift writes them again from the netlists that it shifts and fails on
# any difference, so a table that no longer matches the layout fails. The cell tables in the same
# folder come from make cell-tables and are left out of the comparison.
TABLE_BUILD = $(SHIFT_BUILD)/tables
test_tables = python3 scripts/test_tables.py --netlist $(SHIFT_BUILD)/bukhara_attn.v \
  --netlist $(SHIFT_BUILD)/bukhara_attn/attn_bank.v --models $(TEST_CELLS)/asap7sc7p5t_*.v $(TEST_MACROS) \
  --macros $(TEST_MACROS) --banks "$(SHIFT_BANKS)" --out $(1)

scan-shift-tables: scan-shift-bukhara_attn
	rm -rf $(TABLE_BUILD)
	$(call test_tables,$(TABLE_BUILD)) > $(SHIFT_BUILD)/tables.log 2>&1 || { tail -5 $(SHIFT_BUILD)/tables.log; false; }
	tail -2 $(SHIFT_BUILD)/tables.log
	diff -r -x 'cells_*.rst' doc/tables $(TABLE_BUILD) || { echo "doc/tables differs from the netlists, run make test-tables"; false; }

test-tables: SHIFT_BANK_DB = $(BUILD_ROOT)/attn_bank/6_final.odb
test-tables: SHIFT_TOP_DB = $(BUILD_ROOT)/bukhara_attn/6_final.odb
test-tables:
	mkdir -p $(SHIFT_BUILD)/bukhara_attn
	$(call shift_netlist,bukhara_attn/attn_bank,$(SHIFT_BANK_DB),$(SHIFT_BANK_REPORT))
	$(call shift_netlist,bukhara_attn,$(SHIFT_TOP_DB),$(SHIFT_TOP_REPORT))
	$(call test_tables,doc/tables)
