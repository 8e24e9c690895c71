# synthesis
export SYNTH_THREADS := 8

# every layout stage
export FLOW_THREADS := 8
export SIGNAL_LAYERS := M2-M7
export CLOCK_LAYERS := M4-M7

# floorplan
# fixed outline, 250.02 x 193.32 um: 53% starting utilization of the frozen netlist, 1.3 times as wide as tall
export CORE_SITES := 4550
export CORE_ROWS := 700
export FLOORPLAN_MARGIN := 2.16
export UTILIZATION_LIMIT := 0.56
export KEEPOUT_SIZE := 24
export KEEPOUT_X := 0.40
export KEEPOUT_Y := 0.55

# macro placement
export MACRO_CHANNEL := 12
export MACRO_ROW_HALO := 1.08
export NORTH_PORT_GAP := 20
export SOUTH_PORT_GAP := 8
export CLOCK_ENTRY_X := 0.50
export CLOCK_GAP := 12

# pins
export PIN_EDGE_MARGIN := 2
export EAST_PINS_FROM := 0.15
export EAST_PINS_TO := 0.75
export CLOCK_PIN_SPACING := 2

# taps
export TAP_CELL := TAPCELL_ASAP7_75t_L
export TAP_PITCH := 40
export ROW_MIN_SITES := 4

# power grid, from the drop split by level (doc/plan.rst, Power grid)
export PDN_M5_PITCH := 5.4
export PDN_M6_PITCH := 5.4
export PDN_M7_PITCH := 10.8
export PDN_MESH_PITCH := 10.8
export PDN_MACRO_WIDTH := 0.216
export PDN_MACRO_PITCH := 2.16
# offset of the first M7 and M9 strap pair from the core's west edge
export PDN_VERTICAL_OFFSET := 2.0

# global placement
export PLACE_DENSITY := 0.62
export CELL_PAD := 0

# scan chains
export SCAN_CHAIN_LIMIT := 500
export SCAN_BAND_HEIGHT := 5.4

# detailed placement
export DETAIL_PAD := 0
export PLACE_SETUP_REPAIR := 0

# clock tree
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW := 40
# The SRAM clocks aim 8 ps ahead of the register mean and stand within 22 ps on placement estimates, which put
# them 9 to 19 ps later, against the registers, than extraction of the routed tree does.
export SRAM_CLOCK_LEAD := 8
export SRAM_CLOCK_WINDOW := 22
export SRAM_CLOCK_REACH := 120
export SRAM_CLOCK_DRIVE := 40
export SRAM_CLOCK_BUFFER := BUFx16f_ASAP7_75t_L
export SRAM_CLOCK_STAGE := 50
export SETUP_SLACK_MARGIN := 10
export HOLD_SLACK_MARGIN := 10
export HOLD_BUFFER_PERCENT := 10

# global route, with repair on its wires; without a margin sign-off found slews 2% over the limit
export SLEW_MARGIN := 10
export CAP_MARGIN := 10
export ROUTE_ADJUSTMENT := 0.25
export ROUTE_LAYER_ADJUSTMENTS := M2 0.4 M3 0.3

# detailed route and fill
export ROUTE_END_ITERATIONS := 64
export FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# ECO round on the routed design
export ECO_HOLD_SLACK_MARGIN := 5
# sign-off's extraction read hold at the macro inputs up to 6.5 ps worse than the flow's (r05)
export ECO_MACRO_HOLD_MARGIN := 10
export ECO_SLEW_MARGIN := 5

# GDS and picture: macros without a layout stay black boxes
export GDS_ALLOW_EMPTY := fake.*
export PICTURE_SIZE := 900

# extraction for the ECO round, the routed reports and the views
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
