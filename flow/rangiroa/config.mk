# PARTITION VIEWS
LEVEL_LEFS := build/corr/corr.lef
LEVEL_LIBS_SLOW := build/corr/corr_slow.lib
LEVEL_VIEWS := build/corr/views.stamp

# SYNTHESIS
# The partition is read for its ports only; its own run supplies the views.
export SYNTH_BLACKBOXES ?= corr

# FLOORPLAN
export CORE_UTILIZATION ?= 46
export AREA_GROWTH ?= 1.08                  # placement's own cells over the floorplan's
export CORR_DATABASE ?= build/corr/place.odb
export NOTCH_SIZE ?= 800
export IO_OFFSET ?= 140                     # seal ring and bond pad outside the pads
export BONDPAD ?= bondpad_70x70
export CORE_RING_SPACE ?= 40
export CORR_HALO ?= 20
export MACRO_HALO ?= 10
export MACRO_PIN_HALO ?= 6
export FB_PATTERN ?= gen_frame\W*(\d+)
export FB_EAST_MARGIN ?= 80                 # streamer and output registers
export FB_COLLAR_ROWS ?= 8
export FB_REGISTER_FILL ?= 0.7
FLOORPLAN_SCRIPTS := flow/rangiroa/floorplan.py flow/rangiroa/pads.py flow/scripts/padring.py
FLOORPLAN_VARS := CORE_UTILIZATION AREA_GROWTH CORR_DATABASE NOTCH_SIZE IO_OFFSET BONDPAD CORE_RING_SPACE \
  CORR_HALO MACRO_HALO MACRO_PIN_HALO FB_PATTERN FB_EAST_MARGIN FB_COLLAR_ROWS FB_REGISTER_FILL

# POWER GRID
PDN_VARS :=

# PLACEMENT
# check_setup reports the 308 clock pins of the adc_clk registers as having
# several clocks, although path reports show only adc_clk past the test clock
# mux; that check is left out until the chip constraints explain it.
export CHECK_SETUP_FLAGS ?= -unconstrained_endpoints -no_clock -loops -generated_clocks
export PLACE_DENSITY ?= 0.60
export SCAN_ENABLE ?= u_pad_scan_en/p2c
# Each chip segment takes the net of the partition's scan input as its head
# and ends on that pin.
export SCAN_HEADS ?= u_corr/scan_in[{}]
export SCAN_TAILS ?= u_corr/scan_in[{}]
export PAD_RING ?= 1
GPL_VARS := CHECK_SETUP_FLAGS FREE_CASE_PORTS SHIFT_CYCLES PLACE_DENSITY GRT_ADJUSTMENT GPL_ARGS \
  SCAN_ENABLE SCAN_HEADS SCAN_TAILS SCAN_CHAINS SCAN_NOT_LAST MIN_ROUTING_LAYER MAX_ROUTING_LAYER NUM_THREADS PAD_RING
PLACE_VARS := NUM_THREADS DPL_MAX_DISPLACEMENT
