SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

LEVELS := corr rangiroa
STAGES := synth netlist floorplan pdn gpl place views run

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

check-floorplan:
	$(OPENROAD) -python -exit scripts/check_floorplan.py --level corr --stage place
	$(OPENROAD) -python -exit scripts/check_floorplan.py --level rangiroa --stage place

clean-flow:
	rm -rf $(addprefix build/,$(LEVELS))

else

# LEVEL SETTINGS
include flow/$(LEVEL)/config.mk

export DESIGN := $(LEVEL)
export BUILD_DIR := build/$(LEVEL)
export SYNTH_LIBS := $(KIT_LIBS_SLOW)
export LIB_SLOW := $(KIT_LIBS_SLOW) $(LEVEL_LIBS_SLOW)
export LEF_FILES := $(KIT_LEFS) $(LEVEL_LEFS)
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
	@$(STAMP) $@ --files $< $(SDC_FILE) flow/common/gpl.tcl flow/common/rc.tcl flow/common/load.tcl \
	  flow/scripts/scan_stitch.py flow/common/constraints.tcl flow/$(LEVEL)/config.mk \
	  --vars $(GPL_VARS)

$(BUILD_DIR)/place.inputs: $(BUILD_DIR)/gpl.inputs FORCE
	@$(STAMP) $@ --files $< flow/common/place.tcl --vars $(PLACE_VARS)

$(BUILD_DIR)/views.inputs: $(BUILD_DIR)/place.inputs FORCE
	@$(STAMP) $@ --files $< flow/common/views.tcl

# STAGES
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs
	@mkdir -p $(BUILD_DIR)
	$(YOSYS) -q -l $(BUILD_DIR)/synth.log -c flow/common/synth.tcl >/dev/null

$(BUILD_DIR)/netlist.odb: $(BUILD_DIR)/netlist.inputs $(BUILD_DIR)/synth.v
	$(OR_TCL) flow/common/netlist.tcl $(LOG)

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.inputs $(BUILD_DIR)/netlist.odb
	$(OR_PY) flow/scripts/floorplan.py $(LOG)

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.inputs $(BUILD_DIR)/floorplan.odb
	$(OR_TCL) flow/$(LEVEL)/pdn.tcl $(LOG)

$(BUILD_DIR)/gpl.odb: $(BUILD_DIR)/gpl.inputs $(BUILD_DIR)/pdn.odb
	$(OR_TCL) flow/common/gpl.tcl 2>&1 | tee $(BUILD_DIR)/gpl.log
	$(OR_PY) flow/scripts/scan_stitch.py 2>&1 | tee $(BUILD_DIR)/scan.log
	$(OR_TCL) flow/common/constraints.tcl 2>&1 | tee $(BUILD_DIR)/constraints.log
	@! grep -E '^\[WARNING STA-[0-9]+\].*not found' $(BUILD_DIR)/constraints.log

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.inputs $(BUILD_DIR)/gpl.odb
	$(OR_TCL) flow/common/place.tcl $(LOG)

$(BUILD_DIR)/views.stamp: $(BUILD_DIR)/views.inputs $(BUILD_DIR)/place.odb
	$(OR_TCL) flow/common/views.tcl $(LOG)
	cp $(BUILD_DIR)/views.inputs $@

endif
