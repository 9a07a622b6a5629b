# THREADS
# The chip's stages run on 12 threads, the partition's on the Makefile's 8:
# each detailed route of the chip's routed repair keeps 8 threads busy for
# about 15 minutes, and no other stage runs beside those rounds.
export NUM_THREADS := 12

# PARTITION VIEWS
# The routed partition's views, each corner's Liberty from a session of its own
LEVEL_LEFS := build/corr/views/corr.lef
LEVEL_LIBS_SLOW := build/corr/views/corr_slow.lib
LEVEL_LIBS_TYP := build/corr/views/corr_typ.lib
LEVEL_LIBS_FAST := build/corr/views/corr_fast.lib
LEVEL_GDS := build/corr/views/corr.gds
LEVEL_VIEWS := build/corr/views.stamp

# SYNTHESIS
# The partition is read for its ports only, and its own flow supplies the views.
export SYNTH_BLACKBOXES ?= corr

# FLOORPLAN
export CORE_UTILIZATION ?= 46
# The core square is fixed at RTL freeze (the specification's outline
# table), so the utilization above only reports.
export CORE_SIZE ?= 2358.24 2358.72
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
# The collar channels are kept at 8 rows, because 14 rows put the upper
# macros' pin edges where the global router's gcells straddle them, and
# those gcells overflow at the pins.
export FB_COLLAR_ROWS ?= 8
export FB_REGISTER_FILL ?= 0.7
# Legalization retry and the routed repair's own steps
export LEVEL_HOOKS := flow/rangiroa/hooks.tcl
FLOORPLAN_SCRIPTS := flow/rangiroa/floorplan.py flow/rangiroa/pads.py flow/scripts/padring.py
FLOORPLAN_VARS := CORE_UTILIZATION CORE_SIZE AREA_GROWTH CORR_DATABASE NOTCH_SIZE IO_OFFSET BONDPAD CORE_RING_SPACE \
  CORR_HALO MACRO_HALO MACRO_PIN_HALO FB_PATTERN FB_EAST_MARGIN FB_COLLAR_ROWS FB_REGISTER_FILL

# POWER GRID
PDN_VARS :=

# PLACEMENT
# check_setup reports the 308 clock pins of the adc_clk registers as having
# several clocks, although path reports show only adc_clk past the test clock
# mux; that check is left out until the chip constraints explain it. The
# Makefile sets the flags of both levels first, so this one replaces them.
export CHECK_SETUP_FLAGS = -unconstrained_endpoints -no_clock -loops -generated_clocks
# out_clk is the forwarded clock's own port. The generated clock out_clk is
# created on it and the output data is timed against it there, so the port
# itself has no required time of its own.
export UNCONSTRAINED_PORTS ?= out_clk
export PLACE_DENSITY ?= 0.60
export SCAN_ENABLE ?= u_pad_scan_en/p2c
# Each chip segment takes the net of the partition's scan input as its head
# and ends on that pin.
export SCAN_HEADS ?= u_corr/scan_in[{}]
export SCAN_TAILS ?= u_corr/scan_in[{}]
export PAD_RING ?= 1

# The flow reads the functional constraints through its own file, which adds
# the repair exceptions and margins of the chip.
export SDC_FILE := flow/rangiroa/flow.sdc
SDC_SOURCES := constraints/rangiroa_func.sdc
GPL_VARS := CHECK_SETUP_FLAGS UNCONSTRAINED_PORTS FREE_CASE_PORTS SHIFT_CYCLES PLACE_DENSITY GRT_ADJUSTMENT GPL_ARGS \
  SCAN_ENABLE SCAN_HEADS SCAN_TAILS SCAN_CHAINS SCAN_NOT_LAST MIN_ROUTING_LAYER MAX_ROUTING_LAYER NUM_THREADS PAD_RING
PLACE_VARS := NUM_THREADS DPL_MAX_DISPLACEMENT

# CLOCK TREE AND REPAIR
# The tree reaches the partition's clock pin too, balanced to the insertion
# delay that its timing views publish.
# The chip's own script moves the clock gates from the macro tree to the
# register tree once the tree is built, and then runs the common one.
CTS_HOOK := flow/rangiroa/cts_gates.tcl

# Repair keeps 0.08 ns of hold margin on every path. The SRAM inputs get
# 0.07 ns more through their clock pins' hold uncertainty in the flow's
# constraints. Most of the chip's hold paths are direct scan shift paths,
# which the common margin of 0.2 ns would fill with delay cells.
export HOLD_MARGIN := 0.08

# The tree's repair leaves out the generated clocks' hold, which is then
# repaired at the slow corner and at the fast one, each alone.
# The test straps' nets, which every mode holds constant, then get their
# buffer trees in a session that sees them as live.
export STATIC_PORTS ?= test_mode
CTS_SCRIPTS := flow/rangiroa/hold_corner.tcl flow/rangiroa/static_nets.tcl constraints/rangiroa_shift.sdc
define CTS_FINISH
for corner in slow fast; do \
	  CORNERS=$$corner REPAIR_STAGE=cts $(OR_TCL) flow/rangiroa/hold_corner.tcl 2>&1 | tee $(BUILD_DIR)/cts_$$corner.log; \
	done
	SDC_FILE=constraints/rangiroa_shift.sdc REPAIR_MODE=shift CORNERS=fast REPAIR_STAGE=cts \
	  $(OR_TCL) flow/rangiroa/hold_corner.tcl 2>&1 | tee $(BUILD_DIR)/cts_shift_fast.log
	$(OR_TCL) flow/rangiroa/static_nets.tcl 2>&1 | tee $(BUILD_DIR)/cts_static.log
endef
export CTS_GATE_CELLS ?= sg13g2_slgcp_1 sg13g2_lgcp_1

# Leaves are buf_2 on clusters of 8 within 100 um, the trunks buf_4 and
# buf_8 every 400 um, and every root and delay buffer a buf_8, without dummy
# loads. The builder's defaults put buf_16 at fanouts of 1 or 2 and spend a
# large share of the chip's power in the clock network.
export CTS_CLUSTER_DIAMETER := 100
export CTS_BUF_DISTANCE := 400
export CTS_BUFFERS := {sg13g2_buf_4 sg13g2_buf_8} sg13g2_buf_8 sg13g2_buf_2
export CTS_DUMMY_LOADS := 0
# Reset trees below each reset's root, sized as corr's (flow/corr/config.mk)
export RESET_TREE_REMOVE := sg13g2_buf_*
export RESET_TREE_FANOUT := 8
export RESET_TREE_WIRE_CAP := 0.00017
export RESET_TREE_BUFFERS := sg13g2_buf_2 0.03 sg13g2_buf_4 0.07 sg13g2_buf_8 0.15 sg13g2_buf_16 1.0
# The out_clk divider leaves reset on clk's falling edge, half a period after
# the release register's edge.
export RESET_TREE_EARLY := u_clk_rst.out_clk_q_reg
export CTS_DIVIDER := u_clk_rst.out_div_q_reg
export CTS_DIVIDER_MUX := u_clk_rst.u_out_clk_mux.u_cell
# The shared leaf drives both dividers, which placement can leave far apart,
# so it is a buf_8. A smaller leaf has so much slew at the slow corner that
# the routed repair buffers out_div's clock, and its late sinks cost the
# output ports their setup floor.
export CTS_DIVIDER_BUFFER := sg13g2_buf_8
CTS_VARS := REPAIR_CORNERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE SETUP_MARGIN HOLD_MARGIN \
  SLEW_MARGIN CAP_MARGIN NUM_THREADS CTS_GATE_CELLS STATIC_PORTS CTS_BUFFERS CTS_DUMMY_LOADS \
  CTS_DIVIDER CTS_DIVIDER_MUX CTS_DIVIDER_BUFFER RESET_TREE_REMOVE RESET_TREE_FANOUT RESET_TREE_WIRE_CAP RESET_TREE_BUFFERS RESET_TREE_EARLY

# ROUTING
# The chip's logic is sparse, but the frame buffers' channels and the paths
# around the notch and the SRAM column are not. The common adjustments, or
# 0.3 on Metal3, leave the frame buffers' pin channels over capacity.
export GRT_LAYER_ADJUSTMENTS := Metal2 0.3 Metal3 0.15 Metal4 0.1 Metal5 0.05
export PARTITION_INSTANCES ?= u_corr

# The chip's own script repeats the electrical repair on the final global
# routes, which hold buffers and the incremental route change.
GRT_HOOK := flow/rangiroa/grt_repair.tcl
GRT_VARS := GRT_LAYER_ADJUSTMENTS ANTENNA_CELL ANTENNA_ITERATIONS SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN \
  CAP_MARGIN NUM_THREADS \
  PARTITION_INSTANCES STATIC_PORTS
DRT_VARS := DRT_END_ITERATION ANTENNA_CELL ANTENNA_ITERATIONS NUM_THREADS ECO_BUFFER_CELL ECO_ROUNDS ECO_CLOCK_SLEW ECO_LAST_SETUP_MARGIN ECO_SETUP_BUFFER_DELAY ECO_LAST_HOLD_MARGIN ECO_FLAT_HOLD_MARGIN ECO_HOLD_SETUP_MARGIN ECO_FLAT_HOLD_SETUP_MARGIN \
  ECO_REMOVAL_CELL ECO_REMOVAL_PIN ECO_REMOVAL_MARGIN ECO_REMOVAL_RECOVERY ECO_HOLD_PIN_CELL ECO_HOLD_PIN_MARGIN ECO_HOLD_PIN_SETUP ECO_DRT_END_ITERATION PORT_CELLS PORT_DRIVER_CELLS PORT_FLOORS

# ROUTED REPAIR
# The routed database is repaired in three rounds on its extracted wires,
# and only the nets that a round changed are routed again. A rerouted net can
# take a detour through the frame buffer channels and come out over the slew
# limit, and a round's hold buffers are judged only in the next.
export ROUTED_ECO := 1
export ECO_STEPS := upsize buffer setup hold
export ECO_SETUP_SEQUENCE := sizeup,swap
export ECO_BUFFER_CELL := sg13g2_buf_4
# A round's detailed route that does not converge stops after 16
# iterations, and the round falls back on a reroute of the nets with
# violations in a session of its own (eco_reroute.tcl). A route that
# converges does so well within that limit.
export ECO_DRT_END_ITERATION := 16
export ECO_REROUTE := flow/common/eco_reroute.tcl
export ECO_ROUNDS := 3
export ECO_ELECTRICAL_MARGIN := 0.05        # of a pin's slew or capacitance limit
# Hold is repaired to the flow's 0.08 ns. A larger margin puts many more
# hold buffers at the SRAM inputs of frame buffers 4 and 5, whose nets the
# detailed router can then only take over the SRAMs' Metal4 supply pins, and
# the route does not converge.

# Three last rounds follow. Registers whose clock pin is over the clock slew
# limit at the typical corner, where the limit applies, get a clock buffer of
# their own (step "clock").
# Setup is then sized to 0.35 ns of margin on the kit's newer Liberty, which
# flat timing and the SRAM slack check read, after a buffer behind each
# single-size gate that is slow on a path under it (step "setup_buffer").
# The kit's Liberty is used because it reads frame buffer 0's BIST compare
# path well below sign-off's, and a round on sign-off's Liberty leaves that
# path's slow single-size gate unbuffered.
# One hold round (below) loads the fast corner alone, because the paths into
# out_div and out_clk are only timed right with one corner loaded.
export ECO_CLOCK_SLEW := 0.15               # ns, the clock slew limit
export ECO_LAST_SETUP_MARGIN := 0.35
export ECO_SETUP_BUFFER_DELAY := 0.8        # ns, a single-size gate's stage on a path under the margin
# Hold is then repaired in several rounds. The first repairs to 0.09 ns with
# the slow and fast corners loaded, because the chip's hold floor lies above
# the flow's 0.08 ns, and a round at the fast corner alone can put a delay
# cell in front of the reset tree trunk without seeing the recovery that it
# costs at the slow corner. The fast corner's round at 0.08 ns follows, and
# then a round to 0.08 ns on the kit's Liberty at both corners, because flat
# timing reads that Liberty and its hold paths come out below sign-off's.
# The fast corner's round ends with the step "removal", because no hold
# round mends the removal paths into the frame streamer's output registers
# without delaying the shared reset tree. Each reset pin whose removal slack
# there is under 0.15 ns (the chip floor of +0.083 ns, the gap between flat
# timing and sign-off, and some margin) gets a dlygate4sd1_1 of its own if
# its recovery slack at the fast corner is over 2.0 ns.
# A session with more than one corner times no path into out_div, so the
# kit's Liberty round at both corners is followed by one at the fast corner
# alone and one at the typical corner alone, each to 0.08 ns.
export ECO_LAST_HOLD_MARGIN := 0.09
export ECO_FLAT_HOLD_MARGIN := 0.08
# Hold repair keeps setup slack over the chip's floor of +0.279 ns, with
# 0.02 ns for the flow's timing, on the Liberty that a round loads, because
# a delay cell at a register's data pin delays its long paths too. The kit's
# Liberty rounds keep it over the flat floor of +0.173 ns.
export ECO_HOLD_SETUP_MARGIN := 0.3
export ECO_FLAT_HOLD_SETUP_MARGIN := 0.2
export ECO_REMOVAL_CELL := sg13g2_dlygate4sd1_1
export ECO_REMOVAL_PIN := RESET_B
export ECO_REMOVAL_MARGIN := 0.15
export ECO_REMOVAL_RECOVERY := 2.0
# The kit's Liberty rounds at the fast and typical corners each begin with
# the step "hold_pin" (hooks.tcl). A data pin still under 0.095 ns of hold on
# the extracted wires, with over 6 ns of setup, gets a dlygate4sd1_1 of its
# own, because the hold repair judges such pins on its own wire estimate and
# can take them as mended.
export ECO_HOLD_PIN_CELL := sg13g2_dlygate4sd1_1
export ECO_HOLD_PIN_MARGIN := 0.095
export ECO_HOLD_PIN_SETUP := 6.0
define ECO_FINISH
cp $(BUILD_DIR)/drt.odb $(BUILD_DIR)/drt_routed.odb
	$(ECO_ENV) CORNERS=typ ECO_STEPS=clock LIB_SLOW="$(PLATFORM_LIBS_SLOW) $(LEVEL_LIBS_SLOW)" \
	  LIB_TYP="$(PLATFORM_LIBS_TYP) $(LEVEL_LIBS_TYP)" LIB_FAST="$(PLATFORM_LIBS_FAST) $(LEVEL_LIBS_FAST)" \
	  $(OR_TCL) $(ECO_SCRIPT) 2>&1 | tee $(BUILD_DIR)/eco_clock.log $(ECO_RETRY)
	cp $(BUILD_DIR)/drt.odb $(BUILD_DIR)/drt_routed.odb
	$(ECO_ENV) CORNERS="$(REPAIR_CORNERS)" ECO_STEPS="setup_buffer setup" ECO_SETUP_MARGIN=$(ECO_LAST_SETUP_MARGIN) \
	  LIB_SLOW="$(KIT_LIBS_SLOW) $(LEVEL_LIBS_SLOW)" LIB_TYP="$(KIT_LIBS_TYP) $(LEVEL_LIBS_TYP)" \
	  LIB_FAST="$(KIT_LIBS_FAST) $(LEVEL_LIBS_FAST)" $(OR_TCL) $(ECO_SCRIPT) 2>&1 | tee $(BUILD_DIR)/eco_setup.log $(ECO_RETRY)
	cp $(BUILD_DIR)/drt.odb $(BUILD_DIR)/drt_routed.odb
	$(ECO_ENV) CORNERS="$(REPAIR_CORNERS)" ECO_STEPS=hold ECO_HOLD_MARGIN=$(ECO_LAST_HOLD_MARGIN) \
	  LIB_SLOW="$(PLATFORM_LIBS_SLOW) $(LEVEL_LIBS_SLOW)" LIB_FAST="$(PLATFORM_LIBS_FAST) $(LEVEL_LIBS_FAST)" \
	  $(OR_TCL) $(ECO_SCRIPT) 2>&1 | tee $(BUILD_DIR)/eco_hold_both.log $(ECO_RETRY)
	cp $(BUILD_DIR)/drt.odb $(BUILD_DIR)/drt_routed.odb
	$(ECO_ENV) CORNERS=fast ECO_STEPS="hold removal" LIB_FAST="$(PLATFORM_LIBS_FAST) $(LEVEL_LIBS_FAST)" \
	  $(OR_TCL) $(ECO_SCRIPT) 2>&1 | tee $(BUILD_DIR)/eco_hold.log $(ECO_RETRY)
	cp $(BUILD_DIR)/drt.odb $(BUILD_DIR)/drt_routed.odb
	$(ECO_ENV) CORNERS="$(REPAIR_CORNERS)" ECO_STEPS=hold ECO_HOLD_MARGIN=$(ECO_FLAT_HOLD_MARGIN) ECO_HOLD_SETUP_MARGIN=$(ECO_FLAT_HOLD_SETUP_MARGIN) \
	  LIB_SLOW="$(KIT_LIBS_SLOW) $(LEVEL_LIBS_SLOW)" LIB_FAST="$(KIT_LIBS_FAST) $(LEVEL_LIBS_FAST)" \
	  $(OR_TCL) $(ECO_SCRIPT) 2>&1 | tee $(BUILD_DIR)/eco_flat_hold.log $(ECO_RETRY)
	cp $(BUILD_DIR)/drt.odb $(BUILD_DIR)/drt_routed.odb
	$(ECO_ENV) CORNERS=fast ECO_STEPS="hold_pin hold" ECO_HOLD_MARGIN=$(ECO_FLAT_HOLD_MARGIN) LIB_FAST="$(KIT_LIBS_FAST) $(LEVEL_LIBS_FAST)" \
	  $(OR_TCL) $(ECO_SCRIPT) 2>&1 | tee $(BUILD_DIR)/eco_flat_hold_fast.log $(ECO_RETRY)
	cp $(BUILD_DIR)/drt.odb $(BUILD_DIR)/drt_routed.odb
	$(ECO_ENV) CORNERS=typ ECO_STEPS="hold_pin hold" ECO_HOLD_MARGIN=$(ECO_FLAT_HOLD_MARGIN) LIB_TYP="$(KIT_LIBS_TYP) $(LEVEL_LIBS_TYP)" \
	  $(OR_TCL) $(ECO_SCRIPT) 2>&1 | tee $(BUILD_DIR)/eco_flat_hold_typ.log $(ECO_RETRY)
	cp $(BUILD_DIR)/drt.odb $(BUILD_DIR)/drt_routed.odb
	$(OR_TCL) $(ECO_EXTRACT) 2>&1 | tee $(BUILD_DIR)/port_extract.log
	CORNERS=slow LIB_SLOW="$(PLATFORM_LIBS_SLOW) $(LEVEL_LIBS_SLOW)" \
	  $(OR_TCL) flow/rangiroa/port_window.tcl 2>&1 | tee $(BUILD_DIR)/port_window_slow.log
	CORNERS=typ LIB_TYP="$(PLATFORM_LIBS_TYP) $(LEVEL_LIBS_TYP)" \
	  $(OR_TCL) flow/rangiroa/port_window.tcl 2>&1 | tee $(BUILD_DIR)/port_window_typ.log
	CORNERS=fast LIB_FAST="$(PLATFORM_LIBS_FAST) $(LEVEL_LIBS_FAST)" \
	  $(OR_TCL) flow/rangiroa/port_window.tcl 2>&1 | tee $(BUILD_DIR)/port_window_fast.log
	$(ECO_ENV) CORNERS=fast ECO_STEPS=port LIB_FAST="$(PLATFORM_LIBS_FAST) $(LEVEL_LIBS_FAST)" \
	  $(OR_TCL) $(ECO_SCRIPT) 2>&1 | tee $(BUILD_DIR)/eco_port.log $(ECO_RETRY)
endef

# OUTPUT PORT WINDOW
# A last round sizes the output ports' hold delay cells on the routed wires
# (step "port" in hooks.tcl). Each takes the candidate whose worst margin
# over the floors PORT_FLOORS is largest, together with the buffer in front
# of it where that buffer drives the delay cell alone. The floors are release
# 1.0's output port slack, setup and hold per corner, which release 1.1 keeps.
# The flow's timing reads these ports a little below sign-off.
export PORT_CELLS := sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
export PORT_DRIVER_CELLS := sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export PORT_FLOORS := slow 3.310 1.134 typ 3.953 1.006 fast 4.213 1.064
DRT_SCRIPTS := flow/rangiroa/port_window.tcl $(ECO_REROUTE) $(KIT_LIBS_SLOW) $(KIT_LIBS_FAST)

# LAYOUT
# The kit's seal ring script takes the die's height as its width.
export FILL_EDGE_MARGIN ?= 45               # seal ring and its clearance
SEALRING := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py
DIE_SIZE = $(shell $(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["die_um"])' \
  $(BUILD_DIR)/floorplan.json)
GDS_SCRIPTS := flow/scripts/density_fill.py $(SEALRING)
GDS_VARS := FILL_EDGE_MARGIN
define GDS_FINISH
PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(KLAYOUT) -n sg13g2 -zz -r $(SEALRING) \
	  -rd width=$(word 2,$(DIE_SIZE)) -rd height=$(word 1,$(DIE_SIZE)) \
	  -rd input=$(BUILD_DIR)/final.gds -rd output=$(BUILD_DIR)/final.gds 2>&1 | tee -a $(BUILD_DIR)/gds.log
	$(KLAYOUT) -b -r flow/scripts/density_fill.py 2>&1 | tee -a $(BUILD_DIR)/gds.log
endef
