# synthesis
export SYNTH_THREADS := 8

# every layout stage
export FLOW_THREADS := 8

# floorplan
export FLOORPLAN_UTILIZATION := 0.53
export FLOORPLAN_ASPECT := 1.3
export FLOORPLAN_MARGIN := 2.16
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

# power grid
export PDN_M5_PITCH := 10.8
export PDN_M6_PITCH := 10.8
export PDN_MESH_PITCH := 21.6
export PDN_MACRO_PITCH := 4.32

# global placement
export PLACE_DENSITY := 0.62
export CELL_PAD := 0

# scan chains
export SCAN_CHAIN_LIMIT := 500
export SCAN_BAND_HEIGHT := 5.4

# detailed placement
export DETAIL_PAD := 0

# clock tree
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW := 40
export SETUP_MARGIN := 10
export HOLD_MARGIN := 10
export HOLD_BUFFER_PERCENT := 10
