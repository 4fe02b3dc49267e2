# Chilcotin-XDN build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := xdn
THREADS := 4
BUILD ?= build
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
LIMITS := signoff/xdn.limits.toml

SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
REPORT_DIR := $(FLOW_DIR)/reports
PICTURE_DIR := $(BUILD)/pictures
STAMP_DIR := $(BUILD)/stamps
NETLIST := $(SYNTH_DIR)/$(TOP).v
EQUIVALENCE_BUDGET := 3600

include tools/tools.mk

.PHONY: all synth floorplan scan pdn place pictures check-floorplan check-floorplan-bad equivalence early clean FORCE
.PHONY: ci ci-flow ci-equivalence ci-early check-fanout model cases units bench four-state checks-bad test
all: place pictures check-floorplan

# Content stamps
# Each stage depends on a stamp that is rewritten only when the content of its inputs changes, so a
# touched file or a rebuilt but equal netlist does not rerun the stages after it.
define content_hash
	mkdir -p $(STAMP_DIR)
	{ sha256sum $(2); echo '$(3)'; } | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(1): inputs changed"; fi
endef

# Synthesis
synth: $(NETLIST)

$(STAMP_DIR)/synth.hash: FORCE
	@$(call content_hash,synthesis,$(RTL_FILES) tools/synth.tcl flow/settings.tcl flow/views.tcl $(FUNC_SDC),$(SYNTH_VERSION) $(PDK_ROOT))

$(NETLIST): $(STAMP_DIR)/synth.hash
	$(synthesize)
	python3 scripts/unit_cells.py $(NETLIST) --lef $(LAYOUT_LEFS) --split u_dwt_fwd u_dwt_inv > $(SYNTH_DIR)/units.rpt

# Floorplan
floorplan: $(FLOW_DIR)/1_floorplan.odb

$(STAMP_DIR)/floorplan.hash: FORCE | $(NETLIST)
	@$(call content_hash,floorplan,flow/floorplan.tcl flow/settings.tcl flow/views.tcl $(NETLIST),$(LAYOUT_VERSION) $(PDK_ROOT))

$(FLOW_DIR)/1_floorplan.odb: $(STAMP_DIR)/floorplan.hash
	$(call layout_step,flow/floorplan.tcl,$(FLOW_DIR)/1_floorplan.log)

# Scan swap
scan: $(FLOW_DIR)/2_scan.odb

$(STAMP_DIR)/scan.hash: FORCE | $(FLOW_DIR)/1_floorplan.odb
	@$(call content_hash,scan,flow/scan.tcl flow/settings.tcl $(FLOW_DIR)/1_floorplan.odb,$(LAYOUT_VERSION))

$(FLOW_DIR)/2_scan.odb: $(STAMP_DIR)/scan.hash
	$(call layout_step,flow/scan.tcl,$(FLOW_DIR)/2_scan.log)

# Power grid
pdn: $(FLOW_DIR)/3_pdn.odb

$(STAMP_DIR)/pdn.hash: FORCE | $(FLOW_DIR)/2_scan.odb
	@$(call content_hash,power grid,flow/pdn.tcl flow/settings.tcl $(FLOW_DIR)/2_scan.odb,$(LAYOUT_VERSION))

$(FLOW_DIR)/3_pdn.odb: $(STAMP_DIR)/pdn.hash
	$(call layout_step,flow/pdn.tcl,$(FLOW_DIR)/3_pdn.log)

# Placement with scan stitching
place: $(FLOW_DIR)/4_place.odb

$(STAMP_DIR)/place.hash: FORCE | $(FLOW_DIR)/3_pdn.odb
	@$(call content_hash,placement,flow/place.tcl flow/scan_stitch.tcl flow/libraries.tcl flow/modes.tcl \
	    flow/settings.tcl flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_DIR)/3_pdn.odb,$(LAYOUT_VERSION) $(PDK_ROOT))

$(FLOW_DIR)/4_place.odb: $(STAMP_DIR)/place.hash
	$(call layout_step,flow/place.tcl,$(FLOW_DIR)/4_place.log)

# Pictures
PICTURES := $(addprefix $(PICTURE_DIR)/,floorplan.png placement.png density.png congestion.png)
pictures: $(PICTURES)

$(STAMP_DIR)/pictures.hash: FORCE | $(FLOW_DIR)/3_pdn.odb $(FLOW_DIR)/4_place.odb
	@$(call content_hash,pictures,flow/pictures.tcl flow/settings.tcl flow/views.tcl $(FLOW_DIR)/3_pdn.def $(FLOW_DIR)/4_place.def,$(PICTURE_VERSION))

$(PICTURE_DIR)/floorplan.png: $(STAMP_DIR)/pictures.hash
	$(call picture,$(FLOW_DIR)/3_pdn.def,$@,supply)

$(PICTURE_DIR)/placement.png: $(STAMP_DIR)/pictures.hash
	$(call picture,$(FLOW_DIR)/4_place.def,$@,cells)

$(PICTURE_DIR)/density.png: $(STAMP_DIR)/pictures.hash
	$(call picture,$(FLOW_DIR)/4_place.def,$@,density)

$(PICTURE_DIR)/congestion.png: $(STAMP_DIR)/pictures.hash
	$(call picture,$(FLOW_DIR)/4_place.def,$@,congestion)

# Floorplan and scan check
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --settings flow/settings.tcl --limits $(LIMITS) --lef $(LAYOUT_LEFS)

check-floorplan: $(FLOW_DIR)/4_place.odb
	$(FLOORPLAN_CHECK) --floorplan $(FLOW_DIR)/2_scan.def --placed $(FLOW_DIR)/4_place.def

# Pipeline register fanout of the placed netlist
check-fanout: $(FLOW_DIR)/4_place.odb
	python3 scripts/pipeline_fanout.py $(FLOW_DIR)/4_place.v

# Show that the check catches a bank turned away from the channel and a pin on the wrong side
check-floorplan-bad:
	mkdir -p $(BUILD)/checks
	if $(FLOORPLAN_CHECK) --floorplan tests/cases/floorplan_bad/placed.def \
	    --placed tests/cases/floorplan_bad/placed.def > $(BUILD)/checks/floorplan_bad.log; then \
	    echo "check-floorplan-bad: the bad floorplan passed"; exit 1; fi
	grep -E 'FAIL (bank u_coef_mem/u_bank0/u_macro faces the channel|pin sides)' $(BUILD)/checks/floorplan_bad.log
	echo "check-floorplan-bad: the check failed as it should"

# Equivalence of the placed netlist with the RTL
equivalence: $(FLOW_DIR)/4_place.odb
	$(call equivalence,$(FLOW_DIR)/4_place.v,$(BUILD)/equivalence)

# Early sign-off of the placed layout
EARLY_DIR := $(BUILD)/so_early

early: $(FLOW_DIR)/4_place.odb
	signoff run signoff/xdn.toml --early $(FLOW_DIR)/4_place.def --out $(EARLY_DIR) -j $(THREADS)

# Continuous integration
# The flow runs through detailed placement and its trial global route. The placement stage stops on an
# untimed endpoint and on a supply pin off the grid, the stage rule on a constraint that names
# nothing, the floorplan check on a misplaced macro, and the fanout check on a pipeline register
# with more than 24 loads.
ci-flow: place check-floorplan check-fanout

ci-equivalence: equivalence

ci-early: early

ci: ci-flow ci-equivalence ci-early

# Reference model and its cases
# The cases are committed; regenerating them must change nothing.
model:
	python3 model/test_model.py
	python3 model/schedule.py

cases:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# Unit benches and the two pipeline latencies
units:
	python3 tests/unit/run_unit.py --build-dir $(BUILD)/units
	python3 tests/unit/run_control.py --seeds 1 2
	sh tests/unit/run_dwt_fwd.sh
	python3 tests/unit/run_dwt_inv.py
	python3 scripts/measure_latency.py --build-dir $(BUILD)/units

# Top-level bench, mutants and the four-state reset check
FUNCTION_DIR := $(BUILD)/so_function

bench:
	signoff run signoff/xdn.toml --only lock,design,bench,mutants --out $(FUNCTION_DIR) -j $(THREADS)

four-state:
	python3 tools/four_state.py --all --build $(BUILD)/four_state

# Own checks against their deliberately bad inputs
checks-bad: check-floorplan-bad
	mkdir -p $(BUILD)/checks
	! python3 scripts/stage_slack.py tests/cases/stage_slack_bad/stages.tsv > $(BUILD)/checks/stage_slack_bad.log
	! python3 scripts/pipeline_fanout.py tests/cases/fanout_bad/netlist.v > $(BUILD)/checks/fanout_bad.log
	! python3 scripts/measure_latency.py --logs tests/cases/latency_bad > $(BUILD)/checks/latency_bad.log
	! python3 tools/four_state.py --design tests/cases/four_state_bad/xdn.sv --build $(BUILD)/checks/four_state_bad \
	    > $(BUILD)/checks/four_state_bad.log
	echo "checks-bad: every own check rejected its bad input"

# Everything that CI runs
test: model cases units four-state checks-bad bench ci

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(PICTURE_DIR) $(STAMP_DIR) $(BUILD)/checks $(BUILD)/equivalence $(EARLY_DIR)
