export DESIGN_NAME = memc
export DESIGN_NICKNAME = memc
export PLATFORM = ihp-sg13g2

FLOW_LIB = $(PROJECT_ROOT)/flow/lib
SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

# synthesis
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/memc_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_HDL_FRONTEND = slang
# state machines keep the RTL's encoding, so that the final netlist compares with the RTL register by register
export SYNTH_ARGS = -nofsm
export SYNTH_CANONICALIZE_TCL = $(FLOW_LIB)/registers.tcl
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# libraries, slow corner for setup and fast for hold
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIB_FILES)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_typ_1p20V_25C.lib)

# floorplan
# outline fixed at RTL freeze: the scan-replaced cells and the macros fill 53.87% of a 1.4:1 core (doc/physical.rst)
export DIE_AREA = 0 0 2316.96 1666.98
export CORE_AREA = 10.08 11.34 2306.88 1655.64
export MAKE_TRACKS = $(FLOW_LIB)/setup.tcl
export FASTROUTE_TCL = $(FLOW_LIB)/setup.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_LIB)/floorplan.tcl
export MACRO_PLACE_HALO = 20 20
export PDN_TCL = $(FLOW_LIB)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/supply.tcl
export SKIP_REPORT_METRICS = 1

# clock tree
# the core clock's tree comes from the project's hook, so the tree builder is given only the register port
# CTS_ARGS replaces the flow's own arguments, so the library's fanout limit of 8 is repeated as the cluster size
export PRE_CTS_TCL = $(FLOW_LIB)/clock_tree.tcl
export CTS_ARGS = -clk_nets reg_clk -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 400
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_LIB)/clock.tcl
export MEMC_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 0.05
# sign-off extracts 1.12 times the nominal capacitance at the slow corner, and the routed wires run longer than estimated
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export HOLD_SLACK_MARGIN = 0.1

# routing
# repair at global route takes the worst 5% of failing endpoints, because a pass over all of them (2,070 after the tree) is too slow here
export TNS_END_PERCENT = 5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export PRE_DETAIL_ROUTE_TCL = $(FLOW_LIB)/fill.tcl
# the flow's own repair after routing cannot place a diode among the fill, so the project's hook does it
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(FLOW_LIB)/antennas.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
