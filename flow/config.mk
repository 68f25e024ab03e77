export ENIF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export ENIF_SCRIPTS = $(ENIF_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = enif_tc
export DESIGN_NICKNAME = enif_tc

# The stock metrics reports take about half a minute a stage, and report_place.tcl and the
# checks cover what is needed.
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
export VERILOG_FILES ?= $(sort $(wildcard $(ENIF_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ENIF_ROOT)/flow/enif_tc_flow.sdc
# ABC keeps the 1.176 ns delay target of the 850 MHz grade. Release 1.2's netlist timed at
# 1.052 ns on its own global route closed to +16.5 ps by threshold-voltage swaps alone
# (grade-950), while the fixed footprint leaves about 14 um2 for any growth in area.
export ABC_CLOCK_PERIOD_IN_PS = 1176
export CORNER = WC

# LVT comes first, so flops and ties are LVT. SLVT is left to ABC and
# repair, and its share is held under 35% of cells by scripts/check_floorplan.py.
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass give slow carry chains at this
# clock, so adders go to the ABC speed script with everything else.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Core 186.192 x 116.37 um (1.6:1, 3448 sites by 431 rows), with a 2.16 um margin for the pins.
export DIE_AREA = 0 0 190.512 120.69
export CORE_AREA = 2.16 2.16 188.352 118.53
export FOOTPRINT_TCL = $(ENIF_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(ENIF_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ENIF_SCRIPTS)/macro_place.tcl
export POST_TAPCELL_TCL = $(ENIF_SCRIPTS)/blockages.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(ENIF_SCRIPTS)/pdn.tcl

# Names of the flops that stay off the scan chains (synchronizer and reset synchronizer stages).
export SCAN_EXCLUDE = *sync*stage*

# WIRE ESTIMATES
# Layer values fitted to the sign-off extraction (run rc-01).
export LAYER_PARASITICS_FILE = $(ENIF_SCRIPTS)/set_rc.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
# repair_design met Liberty's 320 ps on estimated and global-route wires, and the extracted
# wires of flow-12 left 20 pins at up to 343 ps. Repair aims 20% below the limit.
export SLEW_MARGIN = 20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(ENIF_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(ENIF_SCRIPTS)/place_post.tcl
export TNS_END_PERCENT = 100

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FILLCELL_TCL = $(ENIF_SCRIPTS)/fill_pre.tcl

# CLOCK TREE
# The register tree is built with the bank clock pins off the net. Repair follows in
# POST_CTS_TCL, once the constraints are read again against the built tree.
export PRE_CTS_TCL = $(ENIF_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(ENIF_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT clock buffers take about 30 ps off the insertion delay (390 to 360 ps at the slow
# corner) for some 700 SLVT cells, well inside the 35% share.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
# rc-01 found the placement estimate of hold slack at FF within 7 ps of the extraction at 95%
# of the endpoints under 40 ps (median error 0), and the ECO stage repairs the rest on the
# extraction with its own 6 ps margin.
export HOLD_SLACK_MARGIN = 7
# flow-23 met setup by +4.2 ps on global-route wires and missed it by 12.0 ps on the extraction
# of the routed database, on the request paths into stage F. Repair after the tree and at
# global route therefore aims 15 ps above the clock, so the routed block starts with slack.
export SETUP_SLACK_MARGIN = 15
# The threshold-voltage stage (vt_swap.tcl) after placement and after the tree aims at the
# same margin. ORFS clears SETUP_SLACK_MARGIN in stages that do not repair, so it has its own.
export ENIF_VT_MARGIN = 15
# The neighbours clock their side of the request and texel ports at 350 ps at SS. The
# registers' mean arrival is brought to it after the tree (cts_post.tcl) and trimmed on the
# extraction (insertion_trim.tcl).
export ENIF_INSERTION_PS = 350
