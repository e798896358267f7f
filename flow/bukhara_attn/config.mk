export PLATFORM    = asap7
export DESIGN_NAME = bukhara_attn
export DESIGN_NICKNAME = bukhara_attn

# SOURCES
# The bank is a hardened block here. The reader still resolves every module name below it,
# so its files and macro views are read, and nothing of it is synthesized.
TOP_RTL ?= $(wildcard $(PROJECT_ROOT)/rtl/*.sv)
export VERILOG_FILES    = $(TOP_RTL)
export SDC_FILE         = $(PROJECT_ROOT)/constraints/bukhara_attn.sdc
export SYNTH_BLACKBOXES = attn_bank

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# BANK VIEWS
# BANK_VIEWS = place takes the abstract of the placed bank, grt the early views of the bank's
# global routes, and final the views of the routed bank. The abstracts are the same. Each
# gives one Liberty view per corner, and HARDENED_LIBS is the slow one.
BANK_VIEWS ?= place
BANK_DIR    = $(PROJECT_ROOT)/$(BUILD_ROOT)/attn_bank
ifeq ($(BANK_VIEWS),final)
export HARDENED_LEFS    = $(BANK_DIR)/attn_bank_final.lef
export HARDENED_LIBS_SS = $(BANK_DIR)/attn_bank_final_SS.lib
export HARDENED_LIBS_TT = $(BANK_DIR)/attn_bank_final_TT.lib
export HARDENED_LIBS_FF = $(BANK_DIR)/attn_bank_final_FF.lib
else ifeq ($(BANK_VIEWS),grt)
export HARDENED_LEFS    = $(BANK_DIR)/attn_bank_grt.lef
export HARDENED_LIBS_SS = $(BANK_DIR)/attn_bank_grt_SS.lib
export HARDENED_LIBS_TT = $(BANK_DIR)/attn_bank_grt_TT.lib
export HARDENED_LIBS_FF = $(BANK_DIR)/attn_bank_grt_FF.lib
else ifeq ($(BANK_VIEWS),place)
export HARDENED_LEFS    = $(BANK_DIR)/attn_bank.lef
export HARDENED_LIBS_SS = $(BANK_DIR)/attn_bank.lib
export HARDENED_LIBS_TT = $(BANK_DIR)/attn_bank_place_TT.lib
export HARDENED_LIBS_FF = $(BANK_DIR)/attn_bank_place_FF.lib
else
$(error BANK_VIEWS must be place, grt or final)
endif
export HARDENED_LIBS = $(HARDENED_LIBS_SS)
export HARDENED_GDS  = $(BANK_DIR)/6_final.gds

# SYNTHESIS
export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# FLOORPLAN
export CORE_MARGIN    = 2.16
# The staging macros' pins face a channel of MACRO_CHANNEL toward the east banks. Their 256
# read data pins stand on every M4 track over 12.3 um at one end of each macro, and at 14 um
# all 2,830 markers left by detailed routing lay in that channel beside them (run 18).
export SPINE_WIDTH    = 64.8
export BANK_CHANNEL   = 10.8
export MACRO_CHANNEL  = 20.52
export STAGE_OFFSET   = 1.08
# No cell is placed within this distance of a staging macro's read data pins (um). With the
# cut, run 22's preview route fell from 98 markers to 46 after twelve iterations, all of them
# at x 276-279, y 144-146 um, just below the end of u_stage0's cut. The cut reaches
# READ_PIN_MOUTH um past the macro's corner at the pins' end, over that spot.
export READ_PIN_KEEPOUT = 6
export READ_PIN_MOUTH   = 4.32
export PIN_PITCH      = 0.192
export MACRO_ROW_HALO = 2
export TAP_DISTANCE   = 25

# POWER
export M5_STRAP_PITCH   = 5.4
export MESH_PITCH       = 21.6
export UPPER_MESH_PITCH = 6.25
export BANK_MESH_PITCH  = 2.7

# SCAN
export SCAN_CHAINS    = 4
export SCAN_PORT_EDGE = north
# No chain ends on a synchronizer's first stage, nor in the APB block: func and mbist time
# scan_out against clk, and a chain that ended on u_apb/write_desc_error_bit (apb_clk) made
# an unlisted crossing (run 18).
export SCAN_NO_END    = *capture* u_apb/*

# PLACEMENT
export DONT_USE_CELLS    = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*
export PLACE_DENSITY     = 0.72
export CELL_PAD          = 1
export PORT_BUFFER       = BUFx4_ASAP7_75t_L
export MAX_WIRE_LENGTH   = 80
export SETUP_MARGIN      = 10
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export CLOCK_MIN_LAYER   = M4

# CLOCK TREE
export CTS_BUFFER          = BUFx12f_ASAP7_75t_L
export CLOCK_TRUNK_SPACING = 60
export HOLD_MARGIN         = 10
# The shift hold repair works on placement estimates at the clock tree. With 10 ps the chain
# link from u_desc/entry[4] to u_apb/fail_map[33] came out 0.7 ps short at SS after routing
# (run 21), but 25 ps took 4,665 hold buffers where 10 ps took 189 (run 22), so what routing
# leaves is repaired on the routed database instead.
export SHIFT_HOLD_MARGIN   = 10

# ROUTING
export ROUTING_ADJUSTMENT = 0.25
# Margins on the slew and capacitance limits at global route, in percent. With 25 and 15, routed
# nets that the repair had passed reached 367 ps here and 487 ps in the bank against 320 (run 21).
export SLEW_MARGIN        = 45
export CAP_MARGIN         = 25
# The merge's north-south wires pass the staging macros in the 14 um channel beside their pins
# and on M5 to M7 above them. With a quarter of every layer kept free, global routing did not
# converge there (about 1,000 edges of overflow after two extra iterations, none removed in 23
# more); with a tenth of M5 to M7 kept free it had 55 after two. The grid of run 15 puts M6 and
# M7 pairs over the banks, which leaves the staging channel's wires fewer detours over the east
# banks' edge: with a tenth kept free, 279 edges of overflow after five extra iterations, mostly
# M6 at x 260 to 300 um beside the staging macros, and no convergence in 36; with none kept free
# on M5 to M7, 13 after five and none after 13. M6 and M7 are 5 to 7% used over the die.
export UPPER_LAYER_ADJUSTMENT = M5-M7 0.0
# Hold repair at global route reads the global routes' parasitics.
export HOLD_PARASITICS    = global_routing
# Detailed routing starts only with setup and hold within this many ps of zero at global-route
# estimates, about 5% of the period; the ECO stage repairs the rest on extracted parasitics.
export ROUTE_SLACK_LIMIT  = 60
# Detailed routing ends with the iteration numbered 29, the thirtieth, and lists the router's
# remaining markers. Run 21 stopped at the twelfth with 98 markers beside u_stage0's read pins,
# and each late iteration took about two minutes and still removed some.
export DROUTE_END_ITERATION = 29
# The ECO stage as in the bank. On run 25's top, repair_timing -hold inserted nothing, and the
# stage's endpoint mending took res_ready to u_result/read_pointer[5] from -7.2 to +2.5 ps at FF
# with a delay cell, keeping 34.5 ps of setup at SS (run 27's trial).
export ECO_REPAIR ?= 1
export ECO_DROUTE_END_ITERATION = 15
# At the top the resizer's hold repair left 257 uncounted HB4xp67 cells, and a freed 48-pin net
# cost 26.5 ps of setup (run 27's trial), so hold is mended at the endpoint alone, and the nets of
# every path within 50 ps of a setup miss are freed only where a marker names them. The top's
# setup is left as routed: a repair on the flow's own extraction, about 9 ps more pessimistic
# than the sign-off's at the result port, rerouted u_result's nets and lost 14 to 19 ps in both
# of run 27's trials.
export ECO_SETUP_REPAIR = 0
export ECO_HOLD_REPAIR = endpoint
export ECO_KEEP_SLACK  = 50
# The filler placer keeps each threshold voltage's implant: every Vt needs its own fillers.
export FILL_CELLS         = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
                            FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
