# SYNTHESIS
export SYNTH_BLACKBOXES ?=

# FLOORPLAN
export CORE_UTILIZATION ?= 46
export AREA_GROWTH ?= 1.08                  # placement's own cells over the floorplan's
export CORE_MARGIN ?= 10
# The chip's fixed core holds corr's height with 0.42 um to spare, so the
# partition keeps the outline of release 1.1 rather than grow a row with
# its cell area.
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
# Release 1.0's tree was the builder's default, 14 levels of buf_16 at
# fanout 1 or 2 and 118 dummy loads, 23.2 mW of corr's 87.7 mW. Each leaf
# now drives at most 8 clock pins (2.7 fF each) within 100 um, about 40 fF
# with its wire, which a buf_2 takes at a 0.1 ns edge; the trunk runs buf_4
# and buf_8 every 300 um from a buf_16 root, and no dummy load is added.
# Judged at the clock tree stage against release 1.0's settings: 6.5 mW of
# clock network power at the slow corner against 18.4 mW.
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
# The history banks' data inputs kept only 0.014 ns of hold at the fast
# corner in run r03, and 0.04 ns less in flat timing. The routed database is
# repaired once more on its extracted wires and sign-off's standard-cell
# Liberty, for slew and for hold. With 0.1 ns of margin the history bank's
# A_DIN still missed hold by 0.001 ns at sign-off, whose SRAM view differs
# from the kit's, so the margin is 0.2 ns. Those hold buffers took history
# bank 0's A_ADDR[6] from 1.2 ns of setup slack to 0.208 ns in run r10, under
# the 0.3 ns that SRAM paths need, so setup is repaired by sizing after hold.
# The SRAM slack check times with the kit's standard-cell Liberty, which is
# newer than sign-off's copy and gave that path 0.145 ns less in run r12
# (0.232 ns against 0.377 ns), and the chip's context takes 0.012 ns more. The
# setup margin was therefore 0.5 ns, which leaves 0.34 ns in the check.
# Release 1.1 sets a floor of +0.90 ns on the functional setup slack at
# sign-off, which a 0.5 ns margin does not aim at: run r19's build from an
# empty folder met it by -0.002 ns (+0.898 ns on bank 0's A_BM[48], behind
# buf_1 repair buffers that the repair never looked at). With 1.0 ns the
# repair sizes 2 cells on 8 bit-mask endpoints and sign-off reads +1.037 ns
# (run r19, margin build).
export ROUTED_ECO := 1
export ECO_HOLD_MARGIN := 0.2
export ECO_STEPS := upsize hold setup
export ECO_SETUP_SEQUENCE := sizeup,swap
export ECO_SETUP_MARGIN := 1.0
export ECO_ELECTRICAL_MARGIN := 0.05        # of a pin's slew or capacitance limit
# The rounds above hold to 0.2 ns on the flow's Liberty, where run r26 read
# bist_cmd_q[8]'s scan input at over 0.2 ns and sign-off, on the kit's, at
# +0.171 ns (floor +0.183). A last round repairs hold on the kit's Liberty
# with the slow corner loaded, and keeps 1.0 ns of setup, since with the
# fast corner alone it stacked five delay cells on a path to bank 0's
# address (-1.019 ns) and without the setup margin left +0.432 ns. On run
# r26's routed database the round to 0.2 ns added 74 hold buffers, routed
# clean, and sign-off read setup +0.929 ns and hold +0.188 ns; to 0.215 ns
# it added 47 (larger delay cells), routed clean after one antenna round,
# and sign-off's timing read setup +0.950 ns and hold +0.206 ns, over
# release 1.1's own +0.195 ns.
export ECO_KIT_HOLD_MARGIN := 0.215
export ECO_HOLD_SETUP_MARGIN_KIT := 1.0
define ECO_FINISH
cp $(BUILD_DIR)/drt.odb $(BUILD_DIR)/drt_routed.odb
	CORNERS="slow fast" ECO_STEPS=hold ECO_HOLD_MARGIN=$(ECO_KIT_HOLD_MARGIN) \
	  ECO_HOLD_SETUP_MARGIN=$(ECO_HOLD_SETUP_MARGIN_KIT) \
	  LIB_SLOW="$(KIT_LIBS_SLOW) $(LEVEL_LIBS_SLOW)" LIB_FAST="$(KIT_LIBS_FAST) $(LEVEL_LIBS_FAST)" \
	  $(OR_TCL) $(ECO_SCRIPT) 2>&1 | tee $(BUILD_DIR)/eco_kit_hold.log
endef
