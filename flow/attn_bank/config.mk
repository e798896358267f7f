export PLATFORM    = asap7
export DESIGN_NAME = attn_bank
export DESIGN_NICKNAME = attn_bank

# SOURCES
# The spine's own files stay out, so that the bank builds while they change.
BANK_RTL ?= $(filter-out $(PROJECT_ROOT)/rtl/bukhara_attn.sv $(PROJECT_ROOT)/rtl/spine_%.sv, \
              $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(BANK_RTL)
export SDC_FILE      = $(PROJECT_ROOT)/constraints/attn_bank.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# SYNTHESIS
export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# FLOORPLAN
export TARGET_UTILIZATION = 54
# Outline height, fixed at the height that the top's floorplan was built on (runs 16 and 17).
# From the area alone, the lane select copies gave 137.97 um, which moved every pin of the
# mirrored south banks by 0.81 um at the top.
export BANK_HEIGHT        = 138.78
export CELL_GROWTH        = 1.35
export TREE_RESERVE       = 5
export CORE_MARGIN        = 1.08
export MACRO_CHANNEL      = 14.04
export ACC_GAP            = 30
export PIN_BAND           = 20
export PIN_START          = 43.5
export PIN_PITCH          = 0.096
export PART_PIN_PITCH     = 0.192
export FILL_PIN_PITCH     = 0.144
export MACRO_ROW_HALO     = 2
export TAP_DISTANCE       = 25
export M5_STRAP_PITCH     = 2.7
# Global placement keeps out of the channels between macros narrower than this (um).
export MACRO_CHANNEL_BLOCK = 20
# No cell is placed within this distance of a 64x256 macro's read data pins (um); 0 cuts no rows.
# With 6 um the bank's detailed route converged far more slowly (329 markers after fifteen
# iterations against 58 after twelve without it), with the hot spot moved to the gap's mouth
# below u_acc0, where u_acc0's longer read wires cross the query macro's write wires (run 22).
# Without the cut, global routing of the split lane stage kept 68 edges of overflow at those
# same corners (run 23). The cut therefore stays, and reaches READ_PIN_MOUTH um past the
# macro's corner at the pins' end, so that the mouth holds no cell pins: global routing then
# converged without overflow (run 24's preview).
export READ_PIN_KEEPOUT    = 6
export READ_PIN_MOUTH      = 8

# SCAN
export SCAN_CHAINS    = 8
export SCAN_PORT_EDGE = east
export SCAN_NO_END    =

# PLACEMENT
# The registers behind these output pins are moved beside them after global placement.
export PORT_PINS          = part_data*
export DONT_USE_CELLS     = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*
export PLACE_DENSITY      = 0.60
# Global placement by wire length. With timing-driven placement, global routing did not converge
# in any variant tried; the part_ registers are moved to their pins after it (PORT_PINS).
export PLACE_TIMING_DRIVEN = 0
export PLACE_ROUTABILITY  = 1
export CELL_PAD           = 1
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M5
export CLOCK_MIN_LAYER    = M4

# CLOCK TREE
export CTS_BUFFER    = BUFx12f_ASAP7_75t_L
export SETUP_MARGIN  = 10
export HOLD_MARGIN   = 12

# ROUTING
# With a quarter of each layer kept free, global routing kept 49 edges of overflow (M4) after
# 50 extra iterations, and with a fifth it converged after 21. Once the repair round had added
# its buffers, a fifth kept 65 edges (M4 40) in the fill pin band at the east edge after 50,
# and 0.15 converged in 9 minutes on the same round with 390 more delay cells.
export ROUTING_ADJUSTMENT = 0.15
# Hold repair at global route reads the global routes' parasitics. On placement estimates it
# put 390 delay cells on the macros' inputs and on fill_data, and after routing setup fell to
# -157.7 ps through two of them on fill_data[83].
export HOLD_PARASITICS    = global_routing
# A repair round takes about an hour here (setup 20 minutes, hold 30, a new global route 10).
export GRT_REPAIR_ROUNDS  = 1
# Margins on the slew and capacitance limits at global route, in percent. With 25 and 15, routed
# nets that the repair had passed reached 487 ps against 320 (latent_wdata[233], run 21).
export SLEW_MARGIN        = 45
export CAP_MARGIN         = 25
# Detailed routing starts only with setup and hold within this many ps of zero at global-route
# estimates. With the lane select copies the stage ended at -159.4 ps behind the fill's column
# select (run 17), and with the registered column selects at -71.3 ps, lane_score to product5
# (run 19). Both were routed with the miss listed, so the limit here is 170 ps where the top
# keeps 60.
export ROUTE_SLACK_LIMIT  = 170
# Detailed routing ends with the iteration numbered 29, the thirtieth, and lists the router's
# remaining markers. Run 21 stopped at the twelfth with 58 markers beside u_acc0's read pins,
# after an iteration of 73 seconds that had removed 68.
export DROUTE_END_ITERATION = 29
# The ECO stage mends slew and capacitance on the extracted routes, repairs on estimates, mends
# what hold the repair leaves at the endpoint, and reroutes only the changed nets around the held
# ones. On run 25's routed bank it changed 107 nets and left no slew violator at SS, TT or FF
# (12, 2 and 1 before), setup +8.1 ps at SS and hold +10.1 ps at FF (run 27's trial).
# Run 26's 8 spacing violations came from nets that a route session had routed and the next one
# held as fixed shapes, whose markers against a supply via stack or a macro the router neither
# reports nor repairs; those nets now stay free.
export ECO_REPAIR ?= 1
# Each ECO route session ends with the iteration numbered 15. Ended at the fifth, run 27's trial
# kept 11 markers through four sessions; the stubborn-tile iterations from the sixth on took a
# session from 10 to 1, and the next session, with the held nets around the marker free, to 0.
# A session took 7.3 to 9.2 GB at six threads.
export ECO_DROUTE_END_ITERATION = 15
# The bank's hold is repaired by the resizer (35 HB4xp67 cells on run 25's bank, each counted),
# and the route sessions may free every held net beside a marker: on run 25's bank that freed 587
# and setup stayed at +9.1 ps at SS (run 27).
export ECO_SETUP_REPAIR = 1
export ECO_HOLD_REPAIR = resizer
export ECO_KEEP_SLACK  = 0
# The filler placer keeps each threshold voltage's implant: every Vt needs its own fillers.
export FILL_CELLS         = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
                            FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
