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

# BANK
.PHONY: synth-attn_bank floorplan-attn_bank place-attn_bank abstract-attn_bank
synth-attn_bank:
	$(call orfs,attn_bank) $(PROJECT_ROOT)/$(BUILD_ROOT)/attn_bank/1_2_yosys.v

floorplan-attn_bank: synth-attn_bank
	$(call stage,attn_bank,floorplan)
	$(call stage,attn_bank,pins)
	$(call stage,attn_bank,taps)
	$(call stage,attn_bank,pdn)
	$(call stage,attn_bank,scan_swap)

place-attn_bank: floorplan-attn_bank
	$(call stage,attn_bank,place)

abstract-attn_bank: place-attn_bank
	$(call stage,attn_bank,abstract)

.PHONY: cts-attn_bank grt-attn_bank route-attn_bank gds-attn_bank views-attn_bank
cts-attn_bank: place-attn_bank
	$(call stage,attn_bank,cts)

grt-attn_bank: cts-attn_bank
	$(call stage,attn_bank,grt)

# The ECO stage repairs what the extracted routing still misses, rerouting only changed nets.
route-attn_bank: grt-attn_bank
	$(call stage,attn_bank,droute)
	$(call stage,attn_bank,eco)
	$(call stage,attn_bank,final)

gds-attn_bank: route-attn_bank
	$(call stage,attn_bank,gds)

# Each corner's view is written in a session of its own, since a session with several
# corners gives every view the slow corner's clock to output.
views-attn_bank: route-attn_bank
	$(call stage,attn_bank,views) VIEW_CORNER=SS
	$(call stage,attn_bank,views) VIEW_CORNER=TT
	$(call stage,attn_bank,views) VIEW_CORNER=FF

# TOP
# The top places the bank's abstract, written from its placed database. The abstract is a file
# target so that the top's stages rerun neither the bank's flow nor an abstract that is newer
# than the bank's placement.
BANK_ABSTRACT = $(BUILD_ROOT)/attn_bank/attn_bank.lib

$(BUILD_ROOT)/attn_bank/3_place.odb:
	$(MAKE) place-attn_bank

$(BANK_ABSTRACT): $(BUILD_ROOT)/attn_bank/3_place.odb $(PROJECT_ROOT)/flow/attn_bank/abstract.tcl
	$(call stage,attn_bank,abstract)
	$(call stage,attn_bank,abstract) VIEW_CORNER=TT
	$(call stage,attn_bank,abstract) VIEW_CORNER=FF

.PHONY: synth-bukhara_attn floorplan-bukhara_attn place-bukhara_attn
synth-bukhara_attn:
	$(call orfs,bukhara_attn) $(PROJECT_ROOT)/$(BUILD_ROOT)/bukhara_attn/1_2_yosys.v

floorplan-bukhara_attn: synth-bukhara_attn $(BANK_ABSTRACT)
	$(call stage,bukhara_attn,floorplan)
	$(call stage,bukhara_attn,pins)
	$(call stage,bukhara_attn,taps)
	$(call stage,bukhara_attn,pdn)
	$(call stage,bukhara_attn,scan_swap)

place-bukhara_attn: floorplan-bukhara_attn
	$(call stage,bukhara_attn,place)
	for mode in func shift mbist; do SIGNOFF_MODE=$$mode $(call stage,bukhara_attn,modes) || exit 1; done

# The top's GDS takes in the routed bank's, which is a file target for the same reason.
$(BUILD_ROOT)/attn_bank/6_final.gds:
	$(MAKE) gds-attn_bank

.PHONY: cts-bukhara_attn grt-bukhara_attn route-bukhara_attn gds-bukhara_attn
# From the clock tree on, the top reads the routed bank's views. A tree balanced on the views
# of the bank's own tree stage put the banks' registers 11 to 33 ps after the spine's once the
# bank was routed, since its routed clock is slower than the estimate.
# TOP_TREE_VIEWS = grt builds the top's tree and routes on the views of the bank's global routes
# instead, so that the top can start while the bank is in detailed routing. The ECO, final and
# GDS stages read the routed bank's views either way.
TOP_TREE_VIEWS ?= final

.PHONY: views-grt-attn_bank views-final-attn_bank
views-grt-attn_bank: grt-attn_bank
	$(call stage,attn_bank,views) VIEW_STAGE=grt VIEW_CORNER=SS
	$(call stage,attn_bank,views) VIEW_STAGE=grt VIEW_CORNER=TT
	$(call stage,attn_bank,views) VIEW_STAGE=grt VIEW_CORNER=FF

views-final-attn_bank: views-attn_bank

cts-bukhara_attn: place-bukhara_attn views-$(TOP_TREE_VIEWS)-attn_bank
	$(call stage,bukhara_attn,cts) BANK_VIEWS=$(TOP_TREE_VIEWS)
	SIGNOFF_MODE=shift $(call stage,bukhara_attn,shift_hold) BANK_VIEWS=$(TOP_TREE_VIEWS)

grt-bukhara_attn: cts-bukhara_attn
	$(call stage,bukhara_attn,grt) BANK_VIEWS=$(TOP_TREE_VIEWS)

route-bukhara_attn: grt-bukhara_attn views-attn_bank
	$(call stage,bukhara_attn,droute) BANK_VIEWS=$(TOP_TREE_VIEWS)
	$(call stage,bukhara_attn,eco) BANK_VIEWS=final
	$(call stage,bukhara_attn,final) BANK_VIEWS=final

gds-bukhara_attn: route-bukhara_attn $(BUILD_ROOT)/attn_bank/6_final.gds
	$(call stage,bukhara_attn,gds) BANK_VIEWS=final

# CHECKS
.PHONY: check-floorplan-attn_bank check-floorplan-bukhara_attn
check-floorplan-attn_bank:
	LEVEL=attn_bank BUILD_ROOT=$(BUILD_ROOT) openroad -no_splash -threads 1 -exit scripts/check_floorplan.tcl

check-floorplan-bukhara_attn:
	LEVEL=bukhara_attn BUILD_ROOT=$(BUILD_ROOT) openroad -no_splash -threads 1 -exit scripts/check_floorplan.tcl
