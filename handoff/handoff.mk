.PHONY: handoff handoff-views update-handoff-views

# Every input can be named on make's command line. The defaults are the files that make signoff
# leaves in $(BUILD_ROOT), and HANDOFF_FROM moves them all to another run's build folder.
# LEVEL, CORNER and MODE in a name stand for each level, extraction corner and mode.
HANDOFF_DIR      ?= $(BUILD_ROOT)/handoff
HANDOFF_FROM     ?= $(BUILD_ROOT)
HANDOFF_BANK_LEF ?= $(HANDOFF_FROM)/attn_bank/attn_bank_final.lef
HANDOFF_BANK_LIB ?= $(HANDOFF_FROM)/attn_bank/attn_bank_final_CORNER.lib
HANDOFF_BANK_HOLD_OFFSETS ?= $(HANDOFF_FROM)/attn_bank/attn_bank_final_hold_offsets_CORNER.txt
HANDOFF_TOP_GDS  ?= $(HANDOFF_FROM)/bukhara_attn/6_final.gds
HANDOFF_NETLIST  ?= $(HANDOFF_FROM)/signoff/LEVEL/layout/final.v
HANDOFF_SPEF     ?= $(HANDOFF_FROM)/signoff/LEVEL/parasitics/CORNER.spef
HANDOFF_SDC      ?= $(HANDOFF_FROM)/signoff/LEVEL/timing/MODE/SS/effective.sdc
HANDOFF_FLAT     ?= $(HANDOFF_FROM)/flat_timing

HANDOFF_LEVELS  = attn_bank bukhara_attn
HANDOFF_CORNERS = SS TT FF
HANDOFF_HOLD_CORNERS = SS FF
HANDOFF_MODES   = func shift mbist

handoff_each = $(foreach value,$(3),$(subst $(1),$(value),$(2)))
handoff_all  = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_each,CORNER,$(subst LEVEL,$(level),$(1)),$(HANDOFF_CORNERS)))
HANDOFF_INPUTS = $(HANDOFF_BANK_LEF) $(call handoff_each,CORNER,$(HANDOFF_BANK_LIB),$(HANDOFF_CORNERS)) \
  $(call handoff_each,CORNER,$(HANDOFF_BANK_HOLD_OFFSETS),$(HANDOFF_HOLD_CORNERS)) $(HANDOFF_TOP_GDS) \
  $(call handoff_each,LEVEL,$(HANDOFF_NETLIST),$(HANDOFF_LEVELS)) $(call handoff_all,$(HANDOFF_SPEF)) \
  $(foreach level,$(HANDOFF_LEVELS),$(call handoff_each,MODE,$(subst LEVEL,$(level),$(HANDOFF_SDC)),$(HANDOFF_MODES))) \
  $(FLAT_SESSIONS:%=$(HANDOFF_FLAT)/%.rpt) $(HANDOFF_FLAT)/summary.txt

# BANK VIEWS
# The committed views in handoff/ begin with a line that names their target, and the bank's
# sign-off compares them with these copies of the views just built, which begin with the same
# line. $(call handoff_bank_views,LEF,LIBERTY,HOLD_OFFSETS) writes the copies. The views time hold
# from each bank output by the maximum analysis, and the hold offsets at SS and FF say by how much
# too late; a top that reads the views adds them to its hold targets, so they go with the views.
handoff_bank_views = mkdir -p $(HANDOFF_DIR) \
  && { echo "\# Written by make update-handoff-views from the routed bank's abstract (make views-attn_bank)"; cat $(1); } \
    > $(HANDOFF_DIR)/attn_bank.lef \
  && for corner in $(HANDOFF_CORNERS); do \
       { echo "/* Written by make update-handoff-views from the routed bank's $$corner view (make views-attn_bank) */"; \
         cat $(subst CORNER,$$corner,$(2)); } > $(HANDOFF_DIR)/attn_bank_$$corner.lib || exit 1; \
     done \
  && for corner in $(HANDOFF_HOLD_CORNERS); do \
       { echo "\# Written by make update-handoff-views from the routed bank's $$corner hold offsets (make hold-offsets-attn_bank)"; \
         cat $(subst CORNER,$$corner,$(3)); } > $(HANDOFF_DIR)/attn_bank_hold_offsets_$$corner.txt || exit 1; \
     done

handoff-views: $(HANDOFF_DIR)/attn_bank.lef

$(HANDOFF_DIR)/attn_bank.lef: $(BANK)/attn_bank_final.lef $(BANK)/attn_bank_final_hold_offsets_SS.txt
	$(call handoff_bank_views,$(BANK)/attn_bank_final.lef,$(BANK)/attn_bank_final_CORNER.lib,$(BANK)/attn_bank_final_hold_offsets_CORNER.txt)

# The bank's sign-off in make signoff reads these copies.
signoff-bank-step: $(HANDOFF_DIR)/attn_bank.lef

# The committed views are written only on request, after a full run.
update-handoff-views:
	cp $(HANDOFF_DIR)/attn_bank.lef $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/attn_bank_%.lib) \
	  $(HANDOFF_HOLD_CORNERS:%=$(HANDOFF_DIR)/attn_bank_hold_offsets_%.txt) handoff/

# HAND-OFF
# Plain copies of the routed levels' files, the bank's port budgets at the top, and a check
# that the top's GDS holds the bank's layout.
handoff:
	missing=0; for file in $(HANDOFF_INPUTS); do test -r $$file || { echo "missing $$file"; missing=1; }; done; \
	  test $$missing = 0
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/budgets $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/netlist $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/sdc \
	  $(HANDOFF_DIR)/flat_timing

	$(call handoff_bank_views,$(HANDOFF_BANK_LEF),$(HANDOFF_BANK_LIB),$(HANDOFF_BANK_HOLD_OFFSETS))

	for level in $(HANDOFF_LEVELS); do \
	  cp $(subst LEVEL,$$level,$(HANDOFF_NETLIST)) $(HANDOFF_DIR)/netlist/$$level.v || exit 1; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(subst CORNER,$$corner,$(subst LEVEL,$$level,$(HANDOFF_SPEF))) $(HANDOFF_DIR)/spef/$${level}_$$corner.spef || exit 1; \
	  done; \
	done

# The sign-off writes its constraints in ns and fF, with the port delays counted from one register
# near the mean clock arrival at SS.
	for level in $(HANDOFF_LEVELS); do \
	  for mode in $(HANDOFF_MODES); do \
	    { echo "# Written by make handoff from the $$level $$mode constraints as signed off at SS (ns, fF)"; \
	      cat $(subst MODE,$$mode,$(subst LEVEL,$$level,$(HANDOFF_SDC))); } > $(HANDOFF_DIR)/sdc/$${level}_$$mode.sdc || exit 1; \
	  done; \
	done

	for mode in $(HANDOFF_MODES); do \
	  MODE=$$mode OUTPUT=$(HANDOFF_DIR)/budgets/attn_bank_$$mode.sdc FLOW_HOME=$(FLOW_HOME) MACRO_LIBS="$(MACRO_LIBS)" \
	    BANK_SDC=$(subst MODE,$$mode,$(subst LEVEL,attn_bank,$(HANDOFF_SDC))) \
	    TOP_SDC=$(subst MODE,$$mode,$(subst LEVEL,bukhara_attn,$(HANDOFF_SDC))) \
	    BANK_LEF=$(HANDOFF_BANK_LEF) BANK_LIB=$(subst CORNER,SS,$(HANDOFF_BANK_LIB)) \
	    TOP_NETLIST=$(subst LEVEL,bukhara_attn,$(HANDOFF_NETLIST)) \
	    sta -no_splash -exit handoff/bank_budgets.tcl > $(HANDOFF_DIR)/budgets/$$mode.log 2>&1 \
	    || { grep '^FAIL' $(HANDOFF_DIR)/budgets/$$mode.log || tail -5 $(HANDOFF_DIR)/budgets/$$mode.log; exit 1; }; \
	  grep '^PASS' $(HANDOFF_DIR)/budgets/$$mode.log; \
	done

	cp $(HANDOFF_TOP_GDS) $(HANDOFF_DIR)/gds/bukhara_attn.gds
	klayout -zz -rd gds=$(HANDOFF_DIR)/gds/bukhara_attn.gds -rd top=bukhara_attn -rd bank=attn_bank \
	  -r handoff/check_gds.py > $(HANDOFF_DIR)/gds/check.log 2>&1 || { cat $(HANDOFF_DIR)/gds/check.log; false; }
	cat $(HANDOFF_DIR)/gds/check.log

	cp $(FLAT_SESSIONS:%=$(HANDOFF_FLAT)/%.rpt) $(HANDOFF_FLAT)/summary.txt $(HANDOFF_DIR)/flat_timing/
	cat $(HANDOFF_DIR)/flat_timing/summary.txt
