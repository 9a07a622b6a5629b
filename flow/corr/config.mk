# SYNTHESIS
export SYNTH_BLACKBOXES ?=

# FLOORPLAN
export CORE_UTILIZATION ?= 46
export AREA_GROWTH ?= 1.08                  # placement's own cells over the floorplan's
export CORE_MARGIN ?= 10
# The chip's fixed core holds corr's height with 0.42 um to spare, so the
# partition keeps a fixed height rather than grow a row with its cell area.
export CORE_HEIGHT ?= 1190.70
export BANK_PATTERN ?= g_bank\W*(\d+)
export BANK_GAP ?= 60                        # between the two banks of a row
export TOP_BANK_ORIENT ?= R0
export BOTTOM_BANK_ORIENT ?= MX
export MACRO_HALO ?= 10
export MACRO_PIN_HALO ?= 6
export PIN_LAYER ?= Metal3
FLOORPLAN_SCRIPTS := flow/corr/floorplan.py
FLOORPLAN_VARS := CORE_UTILIZATION AREA_GROWTH CORE_MARGIN CORE_HEIGHT BANK_PATTERN BANK_GAP TOP_BANK_ORIENT \
  BOTTOM_BANK_ORIENT MACRO_HALO MACRO_PIN_HALO PIN_LAYER

# POWER GRID
PDN_VARS :=

# PLACEMENT
export PLACE_DENSITY ?= 0.60
export SCAN_ENABLE ?= scan_en
export SCAN_HEADS ?= scan_in[{}]
export SCAN_TAILS ?= scan_out[{}]
export PAD_RING ?= 0
GPL_VARS := CHECK_SETUP_FLAGS FREE_CASE_PORTS SHIFT_CYCLES PLACE_DENSITY GRT_ADJUSTMENT GPL_ARGS \
  SCAN_ENABLE SCAN_HEADS SCAN_TAILS SCAN_CHAINS SCAN_NOT_LAST MIN_ROUTING_LAYER MAX_ROUTING_LAYER NUM_THREADS PAD_RING
PLACE_VARS := NUM_THREADS DPL_MAX_DISPLACEMENT

# RESET TREE
# rst_n reaches every register's RESET_B. Leaves drive 8 pins (4.8 fF each)
# within about 60 um, about 55 fF with their wire. Each buffer takes the
# smallest size whose load stays under a quarter of its slow-corner limit.
export RESET_TREE_PORTS := rst_n
export RESET_TREE_REMOVE := sg13g2_buf_*
export RESET_TREE_FANOUT := 8
export RESET_TREE_WIRE_CAP := 0.00017          # pF per um, the signal wire estimate
export RESET_TREE_BUFFERS := sg13g2_buf_2 0.03 sg13g2_buf_4 0.07 sg13g2_buf_8 0.15 sg13g2_buf_16 1.0
export RESET_TREE_PORT_BUFFER := sg13g2_buf_8

# CLOCK TREE
# Each leaf drives at most 8 clock pins (2.7 fF each) within 100 um, about
# 40 fF with its wire, which a buf_2 takes at a 0.1 ns edge. The trunk runs
# buf_4 and buf_8 every 300 um from a buf_16 root and no dummy load is added,
# since the builder's default tree of buf_16 at low fanout wastes clock power.
export CTS_CLUSTER_DIAMETER := 100
export CTS_BUF_DISTANCE := 300
export CTS_BUFFERS := {sg13g2_buf_4 sg13g2_buf_8} sg13g2_buf_16 sg13g2_buf_2
export CTS_DUMMY_LOADS := 0

# CLOCK TREE AND REPAIR
CTS_VARS := CTS_BUFFERS CTS_DUMMY_LOADS REPAIR_CORNERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE SETUP_MARGIN HOLD_MARGIN \
  SLEW_MARGIN CAP_MARGIN NUM_THREADS RESET_TREE_PORTS RESET_TREE_REMOVE RESET_TREE_FANOUT RESET_TREE_WIRE_CAP \
  RESET_TREE_BUFFERS RESET_TREE_PORT_BUFFER

# ROUTING
GRT_VARS := GRT_LAYER_ADJUSTMENTS ANTENNA_CELL ANTENNA_ITERATIONS SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN \
  CAP_MARGIN NUM_THREADS
DRT_VARS := DRT_END_ITERATION ANTENNA_CELL ANTENNA_ITERATIONS NUM_THREADS ECO_KIT_HOLD_MARGIN ECO_HOLD_SETUP_MARGIN_KIT

# LAYOUT
GDS_SCRIPTS :=
GDS_VARS :=
GDS_FINISH :=

# ROUTED REPAIR
# The routed database is repaired once more on its extracted wires and
# sign-off's standard-cell Liberty, for slew, hold and then setup. Hold is
# repaired to 0.2 ns because sign-off's SRAM view differs from the kit's and
# the history banks' data inputs have little hold slack at the fast corner.
# Hold buffers eat into the setup slack of the SRAM address paths, so setup
# is repaired by sizing afterwards. Its 1.0 ns margin covers the kit's newer
# Liberty used by the SRAM slack check and the +0.90 ns floor on functional
# setup slack at sign-off.
export ROUTED_ECO := 1
export ECO_HOLD_MARGIN := 0.2
export ECO_STEPS := upsize hold setup
export ECO_SETUP_SEQUENCE := sizeup,swap
export ECO_SETUP_MARGIN := 1.0
export ECO_ELECTRICAL_MARGIN := 0.05        # of a pin's slew or capacitance limit
# The last round repairs hold to 0.2 ns on the kit's Liberty with the slow
# corner loaded and 1.0 ns of setup kept, because sign-off reads some scan
# inputs below the flow's Liberty figure. Without the slow corner and the
# setup margin the round stacks delay cells on SRAM address paths, and a
# larger hold margin fills the core beyond its utilization band with delay
# cells.
export ECO_KIT_HOLD_MARGIN := 0.2
export ECO_HOLD_SETUP_MARGIN_KIT := 1.0
define ECO_FINISH
cp $(BUILD_DIR)/drt.odb $(BUILD_DIR)/drt_routed.odb
	CORNERS="slow fast" ECO_STEPS=hold ECO_HOLD_MARGIN=$(ECO_KIT_HOLD_MARGIN) \
	  ECO_HOLD_SETUP_MARGIN=$(ECO_HOLD_SETUP_MARGIN_KIT) \
	  LIB_SLOW="$(KIT_LIBS_SLOW) $(LEVEL_LIBS_SLOW)" LIB_FAST="$(KIT_LIBS_FAST) $(LEVEL_LIBS_FAST)" \
	  $(OR_TCL) $(ECO_SCRIPT) 2>&1 | tee $(BUILD_DIR)/eco_kit_hold.log
endef
