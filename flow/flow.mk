FLOW_HOME    ?= /opt/orfs/flow
PROJECT_ROOT := $(CURDIR)
NUM_CORES    ?= 4
BUILD_ROOT   ?= build

# The platform bars ICG*, which the RTL's clock gates need, and DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk PROJECT_ROOT=$(PROJECT_ROOT) \
  RESULTS_DIR=$(PROJECT_ROOT)/$(BUILD_ROOT)/$(1) LOG_DIR=$(PROJECT_ROOT)/$(BUILD_ROOT)/$(1)/logs \
  REPORTS_DIR=$(PROJECT_ROOT)/$(BUILD_ROOT)/$(1)/reports OBJECTS_DIR=$(PROJECT_ROOT)/$(BUILD_ROOT)/$(1)/objects \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" SKIP_REPORT_METRICS=1

stage = $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/stage.mk \
  LEVEL=$(1) STAGE=$(2) PROJECT_ROOT=$(PROJECT_ROOT) BUILD_ROOT=$(BUILD_ROOT) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place
synth: synth-attn_bank synth-bukhara_attn
floorplan: floorplan-attn_bank floorplan-bukhara_attn
place: place-attn_bank place-bukhara_attn

# Every stage ends in a database or view file, and a file is built again only when the file
# before it is newer or its own sources have changed, so that `make` on a top target never
# repeats a bank stage that it has already built.
BANK  = $(BUILD_ROOT)/attn_bank
TOP   = $(BUILD_ROOT)/bukhara_attn

# A level's settings and constraints are sources of its floorplan, and every later stage
# follows from it: the synthesis step of the flow scripts keeps its netlist when only a setting
# changes, so a new hold margin would otherwise never reach the clock tree (run 22).
# Sources are compared by content, not by date. A fresh checkout beside a kept build folder
# then repeats only the stages whose sources differ. $(call inputs,NAME,FILES) rewrites the
# stamp NAME.sha only when the checksums of FILES change, and names a stamp that can't be made
# when one of them is missing.
STAMPS = $(BUILD_ROOT)/stamps
inputs = $(shell mkdir -p $(STAMPS) && new=$(STAMPS)/$(1).$$$$ \
  && if sha256sum $(sort $(patsubst $(PROJECT_ROOT)/%,%,$(2))) > $$new; then \
       cmp -s $$new $(STAMPS)/$(1).sha && rm $$new || mv $$new $(STAMPS)/$(1).sha; echo $(STAMPS)/$(1).sha; \
     else rm -f $$new; echo $(STAMPS)/$(1).missing; fi)

bank_stage = $(PROJECT_ROOT)/flow/attn_bank/$(1).tcl
top_stage  = $(PROJECT_ROOT)/flow/bukhara_attn/$(1).tcl
common     = $(PROJECT_ROOT)/flow/scripts/$(1).tcl

# BANK
.PHONY: synth-attn_bank floorplan-attn_bank place-attn_bank abstract-attn_bank
synth-attn_bank: $(BANK)/1_2_yosys.v
floorplan-attn_bank: $(BANK)/2_floorplan.odb
place-attn_bank: $(BANK)/3_place.odb
abstract-attn_bank: $(BANK)/attn_bank.lib

$(BANK)/1_2_yosys.v: $(call inputs,attn_bank-synth,$(filter-out rtl/bukhara_attn.sv rtl/spine_%.sv, $(wildcard rtl/*.sv)) \
    constraints/attn_bank.sdc flow/attn_bank/config.mk)
	$(call orfs,attn_bank) $(PROJECT_ROOT)/$(BANK)/1_2_yosys.v

$(BANK)/2_floorplan.odb: $(BANK)/1_2_yosys.v $(call inputs,attn_bank-floorplan,$(call bank_stage,floorplan) \
    $(call bank_stage,pins) $(call bank_stage,pdn) $(call common,taps) $(call common,scan_swap) $(call common,load) \
    $(call common,read_pin_keepout) \
    flow/stage.mk flow/attn_bank/config.mk constraints/attn_bank.sdc)
	$(call stage,attn_bank,floorplan)
	$(call stage,attn_bank,pins)
	$(call stage,attn_bank,taps)
	$(call stage,attn_bank,pdn)
	$(call stage,attn_bank,scan_swap)

$(BANK)/3_place.odb: $(BANK)/2_floorplan.odb $(call inputs,attn_bank-place,$(call common,place) $(call common,scan_stitch))
	$(call stage,attn_bank,place)

# The top's floorplan reads the abstract of the placed bank.
$(BANK)/attn_bank.lib: $(BANK)/3_place.odb $(call inputs,attn_bank-abstract,$(call bank_stage,abstract))
	$(call stage,attn_bank,abstract) VIEW_CORNER=TT
	$(call stage,attn_bank,abstract) VIEW_CORNER=FF
	$(call stage,attn_bank,abstract)

.PHONY: cts-attn_bank grt-attn_bank route-attn_bank gds-attn_bank views-attn_bank
cts-attn_bank: $(BANK)/4_cts.odb
grt-attn_bank: $(BANK)/5_1_grt.odb
route-attn_bank: $(BANK)/6_final.odb
gds-attn_bank: $(BANK)/6_final.gds
views-attn_bank: $(BANK)/attn_bank_final.lef

$(BANK)/4_cts.odb: $(BANK)/3_place.odb $(call inputs,attn_bank-cts,$(call bank_stage,cts) $(call common,clock_report))
	$(call stage,attn_bank,cts)

$(BANK)/5_1_grt.odb: $(BANK)/4_cts.odb $(call inputs,attn_bank-grt,$(call common,grt))
	$(call stage,attn_bank,grt)

$(BANK)/5_2_route.odb: $(BANK)/5_1_grt.odb $(call inputs,attn_bank-droute,$(call common,droute))
	$(call stage,attn_bank,droute)

# The ECO stage repairs what the extracted routing still misses, rerouting only changed nets.
$(BANK)/6_final.odb: $(BANK)/5_2_route.odb $(call inputs,attn_bank-final,$(call common,eco) $(call common,cell_shapes) $(call common,eco_route) \
    $(call common,final) $(call common,extract))
	$(call stage,attn_bank,eco)
	$(call stage,attn_bank,eco_route)
	$(call stage,attn_bank,final)

$(BANK)/6_final.gds: $(BANK)/6_final.odb $(call inputs,attn_bank-gds,$(call common,gds) $(call common,picture) \
    flow/scripts/picture.py)
	$(call stage,attn_bank,gds)

# Each corner's view is written in a session of its own, since a session with several
# corners gives every view the slow corner's clock to output. The abstract comes last, so
# that its date stands for all four files.
$(BANK)/attn_bank_final.lef: $(BANK)/6_final.odb $(call inputs,attn_bank-views,$(call bank_stage,views) \
    $(call bank_stage,view_session))
	$(call stage,attn_bank,views) VIEW_CORNER=TT
	$(call stage,attn_bank,views) VIEW_CORNER=FF
	$(call stage,attn_bank,views) VIEW_CORNER=SS

# The views time hold from each output by the maximum analysis. The hold offsets give, for each
# output at SS and FF, how much later that is than the bank's minimum analysis, from the same
# session as the view; the top's hold ECO reads them. The SS file is written last and stands
# for both.
BANK_HOLD_OFFSETS = HARDENED_HOLD_OFFSETS_SS=$(PROJECT_ROOT)/$(BANK)/attn_bank_final_hold_offsets_SS.txt \
  HARDENED_HOLD_OFFSETS_FF=$(PROJECT_ROOT)/$(BANK)/attn_bank_final_hold_offsets_FF.txt
.PHONY: hold-offsets-attn_bank
hold-offsets-attn_bank: $(BANK)/attn_bank_final_hold_offsets_SS.txt

$(BANK)/attn_bank_final_hold_offsets_SS.txt: $(BANK)/attn_bank_final.lef $(call inputs,attn_bank-hold-offsets, \
    $(call bank_stage,hold_offsets) $(call bank_stage,view_session))
	$(call stage,attn_bank,hold_offsets) VIEW_CORNER=FF
	$(call stage,attn_bank,hold_offsets) VIEW_CORNER=SS

.PHONY: views-grt-attn_bank views-final-attn_bank
views-grt-attn_bank: $(BANK)/attn_bank_grt.lef
views-final-attn_bank: views-attn_bank

$(BANK)/attn_bank_grt.lef: $(BANK)/5_1_grt.odb $(call inputs,attn_bank-views,$(call bank_stage,views) \
    $(call bank_stage,view_session))
	$(call stage,attn_bank,views) VIEW_STAGE=grt VIEW_CORNER=TT
	$(call stage,attn_bank,views) VIEW_STAGE=grt VIEW_CORNER=FF
	$(call stage,attn_bank,views) VIEW_STAGE=grt VIEW_CORNER=SS

# TOP
.PHONY: synth-bukhara_attn floorplan-bukhara_attn place-bukhara_attn
synth-bukhara_attn: $(TOP)/1_2_yosys.v
floorplan-bukhara_attn: $(TOP)/2_floorplan.odb
place-bukhara_attn: $(TOP)/3_place.odb

$(TOP)/1_2_yosys.v: $(call inputs,bukhara_attn-synth,$(wildcard rtl/*.sv) constraints/bukhara_attn.sdc flow/bukhara_attn/config.mk)
	$(call orfs,bukhara_attn) $(PROJECT_ROOT)/$(TOP)/1_2_yosys.v

$(TOP)/2_floorplan.odb: $(TOP)/1_2_yosys.v $(BANK)/attn_bank.lib $(call inputs,bukhara_attn-floorplan, \
    $(call top_stage,floorplan) $(call top_stage,pins) $(call top_stage,pdn) $(call common,taps) $(call common,scan_swap) \
    $(call common,load) $(call common,read_pin_keepout) flow/stage.mk flow/bukhara_attn/config.mk \
    constraints/bukhara_attn.sdc)
	$(call stage,bukhara_attn,floorplan)
	$(call stage,bukhara_attn,pins)
	$(call stage,bukhara_attn,taps)
	$(call stage,bukhara_attn,pdn)
	$(call stage,bukhara_attn,scan_swap)

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb $(call inputs,bukhara_attn-place,$(call top_stage,place) $(call top_stage,modes) \
    $(call common,scan_stitch))
	$(call stage,bukhara_attn,place)
	for mode in func shift mbist; do SIGNOFF_MODE=$$mode $(call stage,bukhara_attn,modes) || exit 1; done

.PHONY: cts-bukhara_attn grt-bukhara_attn route-bukhara_attn gds-bukhara_attn
# From the clock tree on, the top reads the routed bank's views. A tree balanced on the views
# of the bank's own tree stage put the banks' registers 11 to 33 ps after the spine's once the
# bank was routed, since its routed clock is slower than the estimate, and one balanced on the
# views of its global route put them 47 to 51 ps before (run 18).
# TOP_TREE_VIEWS = grt builds the top's tree and routes on the views of the bank's global routes
# instead, so that the top can start while the bank is in detailed routing. The ECO, final and
# GDS stages read the routed bank's views either way.
TOP_TREE_VIEWS ?= final
cts-bukhara_attn: $(TOP)/4_cts.odb
grt-bukhara_attn: $(TOP)/5_1_grt.odb
route-bukhara_attn: $(TOP)/6_final.odb
gds-bukhara_attn: $(TOP)/6_final.gds

$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(BANK)/attn_bank_$(TOP_TREE_VIEWS).lef $(call inputs,bukhara_attn-cts, \
    $(call top_stage,cts) $(call top_stage,shift_hold) $(call common,clock_report))
	$(call stage,bukhara_attn,cts) BANK_VIEWS=$(TOP_TREE_VIEWS)
	SIGNOFF_MODE=shift $(call stage,bukhara_attn,shift_hold) BANK_VIEWS=$(TOP_TREE_VIEWS)

$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb $(call inputs,bukhara_attn-grt,$(call common,grt))
	$(call stage,bukhara_attn,grt) BANK_VIEWS=$(TOP_TREE_VIEWS)

$(TOP)/5_2_route.odb: $(TOP)/5_1_grt.odb $(call inputs,bukhara_attn-droute,$(call common,droute))
	$(call stage,bukhara_attn,droute) BANK_VIEWS=$(TOP_TREE_VIEWS)

$(TOP)/6_final.odb: $(TOP)/5_2_route.odb $(BANK)/attn_bank_final.lef $(BANK)/attn_bank_final_hold_offsets_SS.txt \
    $(call inputs,bukhara_attn-final,$(call common,eco) $(call common,cell_shapes) $(call top_stage,eco_hold) \
    $(call top_stage,eco_bank_hold) $(call top_stage,eco_shift) $(call common,eco_route) $(call top_stage,final) \
    $(call common,extract))
	$(call stage,bukhara_attn,eco) BANK_VIEWS=final
	SIGNOFF_MODE=func $(call stage,bukhara_attn,eco_bank_hold) BANK_VIEWS=final $(BANK_HOLD_OFFSETS)
	SIGNOFF_MODE=shift $(call stage,bukhara_attn,eco_shift) BANK_VIEWS=final
	$(call stage,bukhara_attn,eco_route) BANK_VIEWS=final
	$(call stage,bukhara_attn,final) BANK_VIEWS=final

# The top's GDS takes in the routed bank's.
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(BANK)/6_final.gds $(call inputs,bukhara_attn-gds,$(call top_stage,gds) \
    $(call common,picture) flow/scripts/picture.py)
	$(call stage,bukhara_attn,gds) BANK_VIEWS=final

# CHECKS
.PHONY: check-floorplan-attn_bank check-floorplan-bukhara_attn
check-floorplan-attn_bank:
	LEVEL=attn_bank BUILD_ROOT=$(BUILD_ROOT) openroad -no_splash -threads 1 -exit scripts/check_floorplan.tcl

check-floorplan-bukhara_attn:
	LEVEL=bukhara_attn BUILD_ROOT=$(BUILD_ROOT) openroad -no_splash -threads 1 -exit scripts/check_floorplan.tcl
