SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

LEVELS := corr rangiroa
STAGES := synth netlist floorplan pdn gpl place cts grt drt fill final gds views run

# TOOLS AND KIT
export NUM_THREADS ?= 8
export QT_QPA_PLATFORM ?= offscreen
export FLOW_DIR := flow
PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist

export TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
# The kit ships no bond pad view; the flow platform's 70 um pad is used.
export BONDPAD_LEF := $(PLATFORM)/lef/bondpad_70x70.lef
KIT_LEFS := $(TECH_LEF) \
  $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_sram/lef/$(SRAM).lef \
  $(KIT)/sg13g2_io/lef/sg13g2_io.lef \
  $(BONDPAD_LEF)
KIT_LIBS_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
KIT_LIBS_TYP := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
KIT_LIBS_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
# Sign-off times the standard cells with the flow platform's copy of their
# Liberty, an earlier revision than the kit's (up to 29% apart in eleven
# cells). The routed-database repair uses it, so that its last word is
# sign-off's. The platform's SRAM view gives its outputs no capacitance
# limit, which stops repair (RSZ-0169), so the SRAMs keep the kit's.
PLATFORM_LIBS_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(wordlist 2,3,$(KIT_LIBS_SLOW))
PLATFORM_LIBS_TYP := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(wordlist 2,3,$(KIT_LIBS_TYP))
PLATFORM_LIBS_FAST := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(wordlist 2,3,$(KIT_LIBS_FAST))
export KIT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(KIT)/sg13g2_sram/gds/$(SRAM).gds \
  $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
  $(PLATFORM)/gds/bondpad_70x70.gds
export LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
export RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KLAYOUT ?= klayout

# SETTINGS OF BOTH LEVELS
export CLOCK_PERIOD ?= 7.5117
export DONT_USE_CELLS ?= sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export ABC_DRIVER_CELL ?= sg13g2_buf_4
export ABC_LOAD_FF ?= 6
export MIN_ROUTING_LAYER ?= Metal2
export MAX_ROUTING_LAYER ?= Metal5
export SCAN_CHAINS ?= 8
export SCAN_NOT_LAST ?= \.stage(\[[0-9]+\])?_reg$$
export GRT_ADJUSTMENT ?= 0.3
export FREE_CASE_PORTS ?= scan_en
export SHIFT_CYCLES ?= 6
export CHECK_SETUP_FLAGS ?= -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
export GPL_ARGS ?= -timing_driven
export DPL_MAX_DISPLACEMENT ?= 1000
# A second round sees the wires that the first round's rerouting drew, since
# SRAM pins behind upsized drivers can still miss their slew limit after one.
export ECO_ROUNDS ?= 2

# CLOCK TREE AND REPAIR
# A step loads the slow corner alone unless its recipe names more.
# The kit's Liberty limits every net to a fanout of 8, the tree's too.
export CORNERS := slow
export REPAIR_CORNERS ?= slow fast
export CTS_CLUSTER_SIZE ?= 8
export CTS_CLUSTER_DIAMETER ?= 60
export CTS_BUF_DISTANCE ?= 100
export SETUP_MARGIN ?= 0.05
export SLEW_MARGIN ?= 25
export CAP_MARGIN ?= 20
# Extracted wires take hold slack from the SRAM address paths that the
# global-route estimate misses.
export HOLD_MARGIN ?= 0.2

# ROUTING
# Metal2 carries most pin access, so global routing leaves it the most room.
export GRT_LAYER_ADJUSTMENTS ?= Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ANTENNA_CELL ?= sg13g2_antennanp
export ANTENNA_ITERATIONS ?= 5
# The SRAM's inputs carry part of the antenna ratio in their own metal (the
# macro's LEF): up to 70 on the address pins, 22 on the controls and 10 on
# data and mask. A diode goes beside an input whose net spans more than its
# distance here (flow/common/sram_diodes.tcl).
export SRAM_DIODE_DISTANCE ?= A_ADDR* 50 A_BIST_ADDR* 50 A_DIN* 110 A_BIST_DIN* 110 A_BM* 110 A_BIST_BM* 110 * 95
export SRAM_DIODE_MASTERS ?= $(SRAM)
# The router's antenna check leaves out an input's own Metal1, up to 3.9 of
# the ratio (2%) in the kit's cells, so its routing steps work to 196.
export ANTENNA_CUM_RATIO ?= 196
export DRT_END_ITERATION ?= 64
export LEVEL_HOOKS ?=
export ROUTED_ECO ?= 0
export ECO_HOLD_MARGIN ?= 0.08
export ECO_STEPS ?= upsize setup hold
export ECO_SETUP_SEQUENCE ?=

# DECOUPLING AND FILL
# Decaps take half of each run of free sites before detailed routing, with
# their capacitance in fF at the typical corner (tests/cases/decap); the
# rest stays free for the routed repair and then takes plain fill.
export DECAP_CELLS ?= sg13g2_decap_8 35.5 sg13g2_decap_4 17.9
export DECAP_SHARE ?= 0.5
export FILL_CELLS ?= sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export VIEW_CORNERS ?= slow typ fast

ifeq ($(LEVEL),)

# LEVEL TARGETS
.PHONY: ci ci-signoff-corr ci-signoff-rangiroa ci-early ci-flow check-floorplan clean-flow $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES)))

# The chip reads the partition's views, which its own settings build: that
# run starts from a clean environment, so no chip setting or command-line
# override reaches it.
PARTITION_MAKE := env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT="$(PDK_ROOT)" FLOW_HOME="$(FLOW_HOME)" \
  $(MAKE) --no-print-directory LEVEL=corr

$(addprefix corr-,$(STAGES)):
	@$(MAKE) --no-print-directory LEVEL=corr $(lastword $(subst -, ,$@))

$(addprefix rangiroa-,$(STAGES)):
	@$(if $(filter rangiroa-synth rangiroa-run,$@),,$(PARTITION_MAKE) views)
	@$(MAKE) --no-print-directory LEVEL=rangiroa $(lastword $(subst -, ,$@))

# CONTINUOUS INTEGRATION
# Benches, coverage and mutants of both levels run beside the partition's
# flow; the early constraint checks follow on what the flow placed.
ci:
	@mkdir -p build/ci
	$(PYTHON) scripts/gen_bonding.py | diff - doc/generated/bonding.rst
	@$(MAKE) --no-print-directory -j3 ci-signoff-corr ci-signoff-rangiroa ci-flow
	@$(MAKE) --no-print-directory ci-early

ci-signoff-corr:
	signoff run signoff/corr.toml --only lock,design,bench,coverage,mutants -j 2 --out build/ci/corr > build/ci/corr.log 2>&1 || { cat build/ci/corr.log; exit 1; }
	cat build/ci/corr.log

ci-signoff-rangiroa:
	signoff run signoff/rangiroa.toml --only lock,design,bench,coverage,mutants -j 5 --out build/ci/rangiroa > build/ci/rangiroa.log 2>&1 || { cat build/ci/rangiroa.log; exit 1; }
	cat build/ci/rangiroa.log

# The chip's early run reads its synthesized netlist. The partition has no
# Liberty view in CI, so paths into corr are judged only by the full run.
ci-early:
	@$(MAKE) --no-print-directory LEVEL=rangiroa synth
	signoff run signoff/corr.toml --early build/corr/gpl.odb --out build/ci/corr_early
	signoff run signoff/rangiroa.toml --early build/rangiroa/synth.v --out build/ci/rangiroa_early

# The partition through global placement with its scan chains, then the
# floorplan check on that database.
ci-flow:
	@$(MAKE) --no-print-directory LEVEL=corr gpl
	$(OPENROAD) -python -exit scripts/check_floorplan.py --level corr --stage gpl

FLOORPLAN_STAGE ?= final

check-floorplan:
	$(OPENROAD) -python -exit scripts/check_floorplan.py --level corr --stage $(FLOORPLAN_STAGE)
	$(OPENROAD) -python -exit scripts/check_floorplan.py --level rangiroa --stage $(FLOORPLAN_STAGE)

clean-flow:
	rm -rf $(addprefix build/,$(LEVELS))

# NETLIST SIMULATIONS
# A level's netlists are written from its databases at STAGE, or NETLIST names
# the files. The chip's chains run through the partition's netlist.
SIM_LEVEL ?= rangiroa
STAGE ?= place
NETLIST ?=
.PHONY: scan-sim reset-sim

scan-sim:
	$(PYTHON) scripts/scan_shift.py --level $(SIM_LEVEL) --stage $(STAGE) $(if $(NETLIST),--netlist $(NETLIST))

reset-sim:
	$(PYTHON) scripts/reset_x.py --source rtl
	$(PYTHON) scripts/reset_x.py $(if $(NETLIST),--netlist $(NETLIST),--source synth)

# OWN CHECKS ON THE FINAL LAYOUT
# The timing checks read each level's sign-off run: its netlist and the
# extraction of each corner. CHECK_OPTIONS reaches the scripts, for a planted
# fault among others.
FLAT_LIBERTY := --liberty slow $(KIT_LIBS_SLOW) --liberty typ $(KIT_LIBS_TYP) --liberty fast $(KIT_LIBS_FAST)
.PHONY: flat-timing sram-slack slack-floors clock-report clock-power tm2-spacing pad-current ir-split final-scan-sim final-reset-sim

CHECK_OPTIONS ?=

flat-timing:
	$(PYTHON) scripts/flat_timing.py $(FLAT_LIBERTY) $(CHECK_OPTIONS)

sram-slack:
	$(PYTHON) scripts/sram_slack.py $(FLAT_LIBERTY) $(CHECK_OPTIONS)

# Skew on each clock's worst paths, the clock trees, their slew at every pin
# in each mode and the skew across the partition boundary, at each corner
clock-report:
	$(PYTHON) scripts/clock_skew.py $(FLAT_LIBERTY) --corners slow typ fast $(CHECK_OPTIONS)

# Clock network power of both levels from the power runs in SIGNOFF_DIR, e.g.
# a kept release's sign-off folder
SIGNOFF_DIR ?= build/signoff
CLOCK_POWER_DIR ?= build/checks/clock_power

clock-power:
	$(PYTHON) scripts/clock_power.py --signoff $(SIGNOFF_DIR) --out $(CLOCK_POWER_DIR) --openroad $(OPENROAD) --threads 4

tm2-spacing:
	$(KLAYOUT) -b -r scripts/tm2_spacing.py -rd gds=build/rangiroa/final.gds -rd top=rangiroa

# The pad ring by the kit's main and maximal decks, which the sign-off
# command's DRC does not apply inside the kit's pad cells: the frame from the
# die edge to 20 um inside the pads' inner edge (IO_OFFSET 140 um and the
# 180 um pad), cut out of the chip's GDS. RING_GDS may name another layout.
RING_GDS ?= build/rangiroa/final.gds
RING_DEPTH ?= 340
.PHONY: ring-drc

ring-drc:
	$(PYTHON) scripts/ring_drc.py --gds $(RING_GDS) --top rangiroa --depth $(RING_DEPTH) --threads 4 --klayout $(KLAYOUT)

# Antenna ratios of the chip's GDS by the kit's deck (antenna-kit) and by a
# stricter reading of it (antenna-strict), in which a diffusion protects a
# gate only once the layers etched so far join them. Not steps of make
# signoff: the sign-off command judges antennas by its own check; these are
# probes whose findings the README lists.
ANTENNA_GDS ?= build/rangiroa/final.gds
ANTENNA_TOP ?= rangiroa
.PHONY: antenna-strict antenna-kit
antenna-strict antenna-kit: antenna-%:
	$(PYTHON) scripts/antenna_strict.py --reading $* --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) --threads 4 --klayout $(KLAYOUT)

# Release 1.1's floors on corr's recovery and the chip's output ports
slack-floors:
	$(PYTHON) scripts/slack_floors.py --level corr $(SIGNOFF_DIR)/corr
	$(PYTHON) scripts/slack_floors.py --level rangiroa $(SIGNOFF_DIR)/rangiroa

pad-current:
	$(PYTHON) scripts/pad_current.py --run build/signoff/rangiroa $(CHECK_OPTIONS)

ir-split:
	$(PYTHON) scripts/ir_split.py --chip build/signoff/rangiroa --corr build/signoff/corr

final-scan-sim:
	$(PYTHON) scripts/scan_shift.py --level rangiroa --stage final

final-reset-sim:
	$(PYTHON) scripts/reset_x.py --source final

# Memory BIST and scan capture on both final netlists. FINAL_CHIP and
# FINAL_CORR may name the folders of a kept run, e.g. build/rangiroa_pre.
FINAL_CHIP ?= build/rangiroa
FINAL_CORR ?= build/corr
.PHONY: final-bist-sim final-scan-capture

final-bist-sim:
	$(PYTHON) scripts/bist_gate.py --chip $(FINAL_CHIP) --corr $(FINAL_CORR)

final-scan-capture:
	$(PYTHON) scripts/scan_capture.py --chip $(FINAL_CHIP) --corr $(FINAL_CORR) --sdf slow fast

# SIGN-OFF
# corr's sign-off runs while the chip is built, since the chip's LVS reads its
# passing run. The chip's sign-off runs beside the own checks that read only
# the layouts; the checks that read the chip's sign-off run follow it.
# Every step runs, and the target fails at the end if any failed.
LAYOUT_CHECKS := check-floorplan final-scan-sim final-reset-sim final-bist-sim final-scan-capture tm2-spacing ring-drc
SIGNOFF_CHECKS := flat-timing sram-slack slack-floors clock-report clock-power pad-current ir-split
OWN_CHECKS := $(LAYOUT_CHECKS) $(SIGNOFF_CHECKS)
.PHONY: signoff

signoff:
	@mkdir -p build/checks
	@rm -f build/checks/*.failed
	@date +%s > build/checks/start
	$(PARTITION_MAKE) views
	@$(MAKE) --no-print-directory -j2 logged-signoff-corr rangiroa-gds
	@$(MAKE) --no-print-directory -j3 $(addprefix logged-,$(LAYOUT_CHECKS)) & \
	$(MAKE) --no-print-directory logged-signoff-rangiroa; \
	$(MAKE) --no-print-directory -j3 $(addprefix logged-,$(SIGNOFF_CHECKS)); \
	wait
	@echo "make signoff: $$(( $$(date +%s) - $$(cat build/checks/start) )) s"
	@$(MAKE) --no-print-directory signoff-verdict

# The verdict of the last make signoff, from the marks its steps left in
# build/checks. find, unlike a glob that matches nothing, succeeds when no
# step failed, which matters under pipefail.
.PHONY: signoff-verdict
signoff-verdict:
	@test -f build/checks/start || { echo "make signoff: no run in build/checks"; exit 1; }
	@failed="$$(find build/checks -maxdepth 1 -name '*.failed' -printf '%f\n' | sed 's/\.failed$$//' | sort | tr '\n' ' ')"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed: $$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# The logged-* targets are pattern rules, which make never applies to a
# .PHONY target, so they are left off that list.
SIGNOFF_ARGS ?=

logged-signoff-%:
	@signoff run signoff/$*.toml $(SIGNOFF_ARGS) > build/checks/signoff_$*.log 2>&1 || touch build/checks/signoff_$*.failed
	@tail -n 40 build/checks/signoff_$*.log

logged-%:
	@$(MAKE) --no-print-directory $* > build/checks/$*.log 2>&1 || touch build/checks/$*.failed
	@tail -n 5 build/checks/$*.log

# HAND-OFF VIEWS
# Collects both levels' views from their build folders and writes the chip's
# abstract and timing models. It builds no stage, so both levels must have
# run to GDS and views first. A copy of a run's results can stand in, e.g.
#   make views CHIP_BUILD=build/rangiroa_pre CHIP_RUN=pre CORR_BUILD=build/corr_pre CORR_RUN=pre
CHIP_BUILD ?= build/rangiroa
CORR_BUILD ?= build/corr
CHIP_RUN ?=
CORR_RUN ?=
HANDOFF_DIR ?= build/handoff
.PHONY: views

views:
	$(PYTHON) scripts/handoff_views.py --chip $(CHIP_BUILD) --corr $(CORR_BUILD) \
	  --chip-run "$(CHIP_RUN)" --corr-run "$(CORR_RUN)" --out $(HANDOFF_DIR) \
	  --openroad $(OPENROAD) --threads $(NUM_THREADS) $(FLAT_LIBERTY)

# SCAN CHAIN TABLES
# The chain lengths and segment ends of the test document and the full chain
# order, traced through both final netlists of CHIP_BUILD and CORR_BUILD.
# CHIP_RUN and CORR_RUN name the runs in the files' headers.
.PHONY: scan-chain-doc

scan-chain-doc:
	$(PYTHON) scripts/scan_chains.py --chip $(CHIP_BUILD) --corr $(CORR_BUILD) \
	  --chip-run "$(CHIP_RUN)" --corr-run "$(CORR_RUN)"

else

# LEVEL SETTINGS
include flow/$(LEVEL)/config.mk

export DESIGN := $(LEVEL)
export BUILD_DIR := build/$(LEVEL)
export SYNTH_LIBS := $(KIT_LIBS_SLOW)
export LIB_SLOW := $(KIT_LIBS_SLOW) $(LEVEL_LIBS_SLOW)
export LIB_TYP := $(KIT_LIBS_TYP) $(LEVEL_LIBS_TYP)
export LIB_FAST := $(KIT_LIBS_FAST) $(LEVEL_LIBS_FAST)
export LEF_FILES := $(KIT_LEFS) $(LEVEL_LEFS)
export LEVEL_GDS

# A level with ROUTED_ECO set repairs its routed database with its
# extracted wires and routes only the changes.
ECO_SCRIPT := $(if $(filter 1,$(ROUTED_ECO)),flow/common/eco.tcl)
ECO_EXTRACT := $(if $(ECO_SCRIPT),flow/common/eco_extract.tcl)
# A level may cap the routed repair rounds' detailed routes at
# ECO_DRT_END_ITERATION, and name in ECO_REROUTE a script that a round
# which ends with routing violations falls back on, in an OpenROAD process
# of its own (flow/common/eco_reroute.tcl). Each routed repair command of a level
# starts with ECO_ENV and ends with ECO_RETRY.
ECO_ENV = $(if $(ECO_DRT_END_ITERATION),DRT_END_ITERATION=$(ECO_DRT_END_ITERATION))
ECO_RETRY = $(if $(ECO_REROUTE),|| { $(ECO_ENV) $(OR_TCL) $(ECO_REROUTE) 2>&1 | tee -a $(BUILD_DIR)/eco_reroute.log; })
# A level may end its routed repair with a round of its own,
# flow/LEVEL/eco_last.tcl, which loads every corner on the kit's Liberty,
# as the flat check reads it, and names its own steps.
ECO_LAST := $(if $(ECO_SCRIPT),$(wildcard flow/$(LEVEL)/eco_last.tcl))

# A level's own scan script, where it has one, finishes its chains after
# stitching. The chip's gates the partition's scan inputs with test_mode.
SCAN_FINISH := $(wildcard flow/$(LEVEL)/scan_finish.py)
export SCAN_PARTITION ?= u_corr
export SCAN_TEST_PAD ?= u_pad_test_mode
export SDC_FILE ?= constraints/$(LEVEL)_func.sdc

# The RTL of a level is the file list of its design description.
DESIGN_JSON := designs/$(LEVEL).json
export RTL_FILES ?= $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

STAMP = $(PYTHON) flow/scripts/stamp.py
OR_TCL = $(OPENROAD) -no_init -exit -threads $(NUM_THREADS)
OR_PY = $(OPENROAD) -python -no_init -exit -threads $(NUM_THREADS)
LOG = 2>&1 | tee $(BUILD_DIR)/$(basename $(notdir $@)).log

.PHONY: FORCE $(STAGES)
FORCE:

synth: $(BUILD_DIR)/synth.v
netlist: $(BUILD_DIR)/netlist.odb
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
gpl: $(BUILD_DIR)/gpl.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb
grt: $(BUILD_DIR)/grt.odb
drt: $(BUILD_DIR)/drt.odb
fill: $(BUILD_DIR)/fill.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
views: $(BUILD_DIR)/views.stamp

# A Tcl or Python script of one's own in the level's settings
run:
	$(if $(filter %.py,$(SCRIPT)),$(OR_PY),$(OR_TCL)) $(SCRIPT)

# INPUT STAMPS
# A stage reruns when the content of its inputs changes, never on dates alone:
# the build folder outlives checkouts, which reset file times.
$(BUILD_DIR)/synth.inputs: FORCE
	@$(STAMP) $@ --files flow/common/synth.tcl flow/common/abc_delay.script \
	  flow/$(LEVEL)/config.mk $(RTL_FILES) $(SYNTH_LIBS) \
	  --vars RTL_FILES SYNTH_BLACKBOXES DONT_USE_CELLS CLOCK_PERIOD ABC_DRIVER_CELL ABC_LOAD_FF

$(BUILD_DIR)/netlist.inputs: $(BUILD_DIR)/synth.v $(LEVEL_VIEWS) FORCE
	@$(STAMP) $@ --files $< flow/common/netlist.tcl flow/common/load.tcl $(LEF_FILES) $(LIB_SLOW)

$(BUILD_DIR)/floorplan.inputs: $(BUILD_DIR)/netlist.inputs FORCE
	@$(STAMP) $@ --files $< flow/scripts/floorplan.py flow/scripts/layout.py flow/common/tracks.tcl \
	  $(FLOORPLAN_SCRIPTS) flow/$(LEVEL)/config.mk --vars $(FLOORPLAN_VARS)

$(BUILD_DIR)/pdn.inputs: $(BUILD_DIR)/floorplan.inputs FORCE
	@$(STAMP) $@ --files $< flow/$(LEVEL)/pdn.tcl flow/common/load.tcl --vars $(PDN_VARS)

$(BUILD_DIR)/gpl.inputs: $(BUILD_DIR)/pdn.inputs FORCE
	@$(STAMP) $@ --files $< $(SDC_FILE) $(SDC_SOURCES) $(LEVEL_HOOKS) flow/common/gpl.tcl flow/common/rc.tcl flow/common/load.tcl \
	  flow/scripts/scan_stitch.py $(SCAN_FINISH) flow/common/constraints.tcl flow/$(LEVEL)/config.mk \
	  --vars $(GPL_VARS)

$(BUILD_DIR)/place.inputs: $(BUILD_DIR)/gpl.inputs FORCE
	@$(STAMP) $@ --files $< flow/common/place.tcl --vars $(PLACE_VARS)

$(BUILD_DIR)/cts.inputs: $(BUILD_DIR)/place.inputs FORCE
	@$(STAMP) $@ --files $< flow/common/cts.tcl flow/common/reset_tree.tcl $(CTS_HOOK) $(CTS_SCRIPTS) $(LIB_TYP) $(LIB_FAST) --vars $(CTS_VARS)

$(BUILD_DIR)/grt.inputs: $(BUILD_DIR)/cts.inputs FORCE
	@$(STAMP) $@ --files $< flow/common/grt.tcl flow/common/sram_diodes.tcl $(GRT_HOOK) --vars $(GRT_VARS) SRAM_DIODE_DISTANCE SRAM_DIODE_MASTERS ANTENNA_CUM_RATIO

$(BUILD_DIR)/drt.inputs: $(BUILD_DIR)/grt.inputs FORCE
	@$(STAMP) $@ --files $< flow/common/drt.tcl flow/common/decap.tcl $(DRT_SCRIPTS) $(ECO_SCRIPT) $(ECO_EXTRACT) $(ECO_LAST) $(if $(ECO_SCRIPT),$(PLATFORM_LIBS_SLOW) $(PLATFORM_LIBS_TYP) $(PLATFORM_LIBS_FAST)) \
	  --vars $(DRT_VARS) ANTENNA_CUM_RATIO DECAP_CELLS DECAP_SHARE ECO_ROUNDS ROUTED_ECO ECO_HOLD_MARGIN ECO_STEPS ECO_SETUP_SEQUENCE ECO_SETUP_MARGIN ECO_ELECTRICAL_MARGIN

$(BUILD_DIR)/fill.inputs: $(BUILD_DIR)/drt.inputs FORCE
	@$(STAMP) $@ --files $< flow/common/fill.tcl --vars FILL_CELLS

$(BUILD_DIR)/final.inputs: $(BUILD_DIR)/fill.inputs FORCE
	@$(STAMP) $@ --files $< flow/common/final.tcl $(RCX_RULES)

$(BUILD_DIR)/gds.inputs: $(BUILD_DIR)/final.inputs FORCE
	@$(STAMP) $@ --files $< flow/scripts/stream.py $(GDS_SCRIPTS) $(KIT_GDS) $(LEVEL_GDS) $(LAYER_MAP) \
	  --vars $(GDS_VARS)

$(BUILD_DIR)/views.inputs: $(BUILD_DIR)/gds.inputs FORCE
	@$(STAMP) $@ --files $< flow/common/views.tcl --vars VIEW_CORNERS

# STAGES
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs
	@mkdir -p $(BUILD_DIR)
	$(YOSYS) -q -l $(BUILD_DIR)/synth.log -c flow/common/synth.tcl >/dev/null

# The netlist's stamp holds synth.v's digest, so a synthesis that writes the
# same netlist again reruns nothing after it.
$(BUILD_DIR)/netlist.odb: $(BUILD_DIR)/netlist.inputs
	$(OR_TCL) flow/common/netlist.tcl $(LOG)

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.inputs $(BUILD_DIR)/netlist.odb
	$(OR_PY) flow/scripts/floorplan.py $(LOG)

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.inputs $(BUILD_DIR)/floorplan.odb
	$(OR_TCL) flow/$(LEVEL)/pdn.tcl $(LOG)

$(BUILD_DIR)/gpl.odb: $(BUILD_DIR)/gpl.inputs $(BUILD_DIR)/pdn.odb
	$(OR_TCL) flow/common/gpl.tcl 2>&1 | tee $(BUILD_DIR)/gpl.log
	$(OR_PY) flow/scripts/scan_stitch.py 2>&1 | tee $(BUILD_DIR)/scan.log
	$(if $(SCAN_FINISH),$(OR_PY) $(SCAN_FINISH) 2>&1 | tee -a $(BUILD_DIR)/scan.log)
	$(OR_TCL) flow/common/constraints.tcl 2>&1 | tee $(BUILD_DIR)/constraints.log
	@! grep -E '^\[WARNING STA-[0-9]+\].*not found' $(BUILD_DIR)/constraints.log

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.inputs $(BUILD_DIR)/gpl.odb
	$(OR_TCL) flow/common/place.tcl $(LOG)

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.inputs $(BUILD_DIR)/place.odb
	CORNERS="$(REPAIR_CORNERS)" $(OR_TCL) $(or $(CTS_HOOK),flow/common/cts.tcl) $(LOG)
	$(CTS_FINISH)

$(BUILD_DIR)/grt.odb: $(BUILD_DIR)/grt.inputs $(BUILD_DIR)/cts.odb
	CORNERS="$(REPAIR_CORNERS)" $(OR_TCL) $(or $(GRT_HOOK),flow/common/grt.tcl) $(LOG)

$(BUILD_DIR)/drt.odb: $(BUILD_DIR)/drt.inputs $(BUILD_DIR)/grt.odb
	$(OR_TCL) flow/common/drt.tcl $(LOG)
	$(if $(ECO_SCRIPT),for round in $$(seq $(ECO_ROUNDS)); do \
	  cp $(BUILD_DIR)/drt.odb $(BUILD_DIR)/drt_routed.odb; \
	  $(ECO_ENV) CORNERS="$(REPAIR_CORNERS)" LIB_SLOW="$(PLATFORM_LIBS_SLOW) $(LEVEL_LIBS_SLOW)" \
	  LIB_TYP="$(PLATFORM_LIBS_TYP) $(LEVEL_LIBS_TYP)" LIB_FAST="$(PLATFORM_LIBS_FAST) $(LEVEL_LIBS_FAST)" \
	  $(OR_TCL) $(ECO_SCRIPT) 2>&1 | tee $(BUILD_DIR)/eco$$round.log $(ECO_RETRY); \
	done)
	$(ECO_FINISH)
	$(if $(ECO_LAST),cp $(BUILD_DIR)/drt.odb $(BUILD_DIR)/drt_routed.odb; \
	  $(ECO_ENV) CORNERS="slow typ fast" LIB_SLOW="$(KIT_LIBS_SLOW) $(LEVEL_LIBS_SLOW)" \
	  LIB_TYP="$(KIT_LIBS_TYP) $(LEVEL_LIBS_TYP)" LIB_FAST="$(KIT_LIBS_FAST) $(LEVEL_LIBS_FAST)" \
	  $(OR_TCL) $(ECO_LAST) 2>&1 | tee $(BUILD_DIR)/eco_last.log $(ECO_RETRY))

$(BUILD_DIR)/fill.odb: $(BUILD_DIR)/fill.inputs $(BUILD_DIR)/drt.odb
	$(OR_TCL) flow/common/fill.tcl $(LOG)

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.inputs $(BUILD_DIR)/fill.odb
	$(OR_TCL) flow/common/final.tcl $(LOG)

# KLayout streams the final DEF with the kit's cells and layer map.
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.inputs $(BUILD_DIR)/final.odb
	$(KLAYOUT) -b -zz -r flow/scripts/stream.py 2>&1 | tee $(BUILD_DIR)/gds.log
	$(GDS_FINISH)

# Each timing view is written by an OpenROAD process of its own with only its
# corner loaded, since with several every view would get the slow
# clock-to-output.
$(BUILD_DIR)/views.stamp: $(BUILD_DIR)/views.inputs $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds
	mkdir -p $(BUILD_DIR)/views
	for corner in $(VIEW_CORNERS); do \
	  CORNERS=$$corner $(OR_TCL) flow/common/views.tcl 2>&1 | tee $(BUILD_DIR)/views_$$corner.log; \
	done
	cp $(BUILD_DIR)/final.gds $(BUILD_DIR)/views/$(DESIGN).gds
	cp $(BUILD_DIR)/final.v $(BUILD_DIR)/views/$(DESIGN).v
	cp $(BUILD_DIR)/views.inputs $@

endif
