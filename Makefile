# Chilcotin-XDN build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := xdn
THREADS := 4

# Configuration
# xdn is the released block. CONFIG=xdn_compact builds the compact derivative from the same RTL in a
# folder of its own, with the layout settings of flow/xdn_compact.tcl read after flow/settings.tcl.
# A derivative's GDS is written without time stamps, so that a rebuild can be checked by its hash.
# The merge of xdn stays as released.
# CONFIG=xdn_eco1 is the saturation flag ECO: eco/saturated.patch applied to a copy of the sources in
# build/xdn_eco1, synthesized there, and laid out as an ECO on the routed database of xdn.
CONFIG ?= xdn
SOURCE_PREFIX :=
ifeq ($(CONFIG),xdn)
BUILD ?= build
FLOW_SETTINGS := flow/settings.tcl
GDS_MERGE_OPTIONS :=
else ifeq ($(CONFIG),xdn_eco1)
BUILD ?= build/$(CONFIG)
SOURCE_PREFIX := $(BUILD)/
FLOW_SETTINGS := flow/settings.tcl
GDS_MERGE_OPTIONS := --no-timestamps
else ifneq ($(filter xdn_fast_spares xdn_fast_eco1,$(CONFIG)),)
BUILD ?= build/$(CONFIG)
SOURCE_PREFIX := $(if $(filter xdn_fast_eco1,$(CONFIG)),$(BUILD)/)
FLOW_SETTINGS := flow/settings.tcl flow/xdn_fast.tcl flow/xdn_fast_spares.tcl
GDS_MERGE_OPTIONS := --no-timestamps
else
BUILD ?= build/$(CONFIG)
FLOW_SETTINGS := flow/settings.tcl flow/$(CONFIG).tcl
GDS_MERGE_OPTIONS := --no-timestamps
endif
# CONFIG=xdn_fast is the 130 MHz speed grade: the same RTL with the grade's define, timed at 7.692 ns and
# laid out in the outline of xdn with the settings of flow/xdn_fast.tcl. CONFIG=xdn_fast_spares lays the
# grade out again with spare cells (flow/xdn_fast_spares.tcl), and CONFIG=xdn_fast_eco1 is the saturation
# flag as a metal-only ECO on the spares of that layout. Its sources are eco/saturated_fast.patch applied
# to a copy of the grade's sources in build/xdn_fast_eco1.
FAST_CONFIGS := xdn_fast xdn_fast_spares xdn_fast_eco1
RTL_DEFINES :=
DESIGN_FILE := design.json
ifneq ($(filter $(FAST_CONFIGS),$(CONFIG)),)
RTL_DEFINES := XDN_GRADE_FAST
DESIGN_FILE := designs/xdn_fast.json
export XDN_PERIOD_NS := 7.692
else
# A make of another configuration from the grade's make must not take the grade's period
unexport XDN_PERIOD_NS
endif
# Grade of the own checks that name pipeline registers, which differ between the grades
GRADE_OPTION := $(if $(filter $(FAST_CONFIGS),$(CONFIG)),--grade fast,--grade released)

# Each ECO keeps the layout settings of the layout whose database it changes
export FLOW_CONFIG := $(or $(if $(filter xdn_eco1,$(CONFIG)),xdn),$(if $(filter xdn_fast_eco1,$(CONFIG)),xdn_fast_spares),$(CONFIG))
SIGNOFF_CONFIG := signoff/$(CONFIG).toml

# Released sources
# xdn and the compact derivative read rtl/ and constraints/ of release 1.1, which make extracts into
# their build folder, and the ECO's copy takes every file that it copies from release 1.3. Later changes
# to the shared sources then leave the released layouts as they were. Synthesis and the flow scripts are
# those of the working tree, and make release-compare shows that each released DEF still builds byte for
# byte with them. The grade's ECO copies the files of release 1.4.
FAST_SOURCE_COMMIT := 51e625b
ifeq ($(CONFIG),xdn_fast_eco1)
ECO_SOURCE_COMMIT := $(FAST_SOURCE_COMMIT)
else
ECO_SOURCE_COMMIT := 4eb80a6
endif
ifneq ($(filter xdn xdn_compact,$(CONFIG)),)
SOURCE_COMMIT := fb709fe
SOURCE_PREFIX := $(BUILD)/release_sources/
SYNTH_SOURCE := $(SOURCE_PREFIX)commit
endif
export FLOW_CONSTRAINTS := $(SOURCE_PREFIX)constraints

# The ECO's patched copy and plan
# The plan names the registers that the patch adds or changes, and the planner fails on any other. The
# grade's copy takes the grade's design description and the extra benches that its configuration names.
ifeq ($(CONFIG),xdn_fast_eco1)
ECO_DIR := build/xdn_fast_eco1
ECO_PATCH := eco/saturated_fast.patch
ECO_DESCRIPTION := designs/xdn_fast.json
ECO_COPY_OPTIONS := --description $(ECO_DESCRIPTION) --extra tests/unit/stuck_zero_fault.sv --extra tests/block/xdn_ready_tb.sv
DESIGN_FILE := $(ECO_DIR)/$(ECO_DESCRIPTION)
else
ECO_DIR := build/xdn_eco1
ECO_PATCH := eco/saturated.patch
ECO_DESCRIPTION := design.json
ECO_COPY_OPTIONS :=
endif
ECO_SIGNOFF := signoff/$(notdir $(ECO_DIR)).toml
ECO_PLAN := $(ECO_DIR)/eco_plan.json
ECO_PLAN_DIR := $(ECO_DIR)/eco_plan
ECO_REGISTERS := u_stabilizer/stab_s1_set u_stabilizer/stab_s2_set u_stabilizer/stab_s3_set \
    u_stabilizer/stab_s4_set u_stabilizer/stab_s5_set u_stabilizer/stab_s6_set u_stabilizer/stab_s6_saturated \
    u_tile_ctrl/tile_saturated[0] u_tile_ctrl/tile_saturated[1] u_axis_out/m_axis_tdata[8]
# The packages come first, since the simulator and the linters read the files in order. The released
# sources have no grade package.
RTL_FILES ?= $(wildcard $(SOURCE_PREFIX)rtl/xdn_grade_pkg.sv) $(SOURCE_PREFIX)rtl/mem_test_pkg.sv \
    $(filter-out %_pkg.sv,$(sort $(wildcard $(SOURCE_PREFIX)rtl/*.sv)))
FUNC_SDC := $(SOURCE_PREFIX)constraints/func.sdc
SHIFT_SDC := $(SOURCE_PREFIX)constraints/shift.sdc
LIMITS := signoff/$(if $(filter $(FAST_CONFIGS),$(CONFIG)),xdn_fast,$(FLOW_CONFIG)).limits.toml

SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
REPORT_DIR := $(FLOW_DIR)/reports
PICTURE_DIR := $(BUILD)/pictures
STAMP_DIR := $(BUILD)/stamps
SIGNOFF_DIR := $(BUILD)/so_full
NETLIST := $(SYNTH_DIR)/$(TOP).v
EQUIVALENCE_BUDGET := 3600

include tools/tools.mk

.PHONY: all synth floorplan scan pdn place cts route eco final gds pictures picture-routed picture-cells picture-eco check-floorplan check-floorplan-bad
.PHONY: equivalence early clean FORCE clock-report signoff views check-supply-feed supply-feed path-groups signoff-classes compare-point-cones equivalence-final
.PHONY: check-final check-final-floorplan check-topmetal2 check-final-fanout check-scan check-stage-slack check-final-clock
.PHONY: check-current-density memory-test-power workload-power memory-test-power-bad wire-fit vertical-tracks
.PHONY: ci ci-flow ci-equivalence ci-early check-fanout model cases units bench proofs four-state memory-faults checks-bad test
.PHONY: equivalence-frozen read-paths views-compact signoff-compact release-compare hold-cells eco-plan eco-plan-proof
all: place pictures check-floorplan

# Content stamps
# Each stage depends on a stamp that is rewritten only when the content of its inputs changes, so a
# touched file or a rebuilt but equal netlist does not rerun the stages after it.
define content_hash
	mkdir -p $(STAMP_DIR)
	{ sha256sum $(2); echo '$(3)'; } | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(1): inputs changed"; fi
endef

# Sources of a released configuration, extracted afresh on every run so that no edit of the copy survives
$(BUILD)/release_sources/commit: FORCE
	git cat-file -e $(SOURCE_COMMIT)^{commit} || { echo "released sources: $(SOURCE_COMMIT) is not in this checkout"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	git archive $(SOURCE_COMMIT) rtl constraints | tar -x -C $(@D)
	echo $(SOURCE_COMMIT) > $@
	echo "released sources: rtl/ and constraints/ of $(SOURCE_COMMIT) in $(@D)"

# Patched copy of the release 1.3 sources for the ECO, or of release 1.4's for the grade's ECO
.PHONY: eco-copy eco-plan eco-plan-proof
eco-copy: $(ECO_DIR)/$(ECO_DESCRIPTION)

$(ECO_DIR)/stamps/copy.hash: FORCE
	@mkdir -p $(ECO_DIR)/stamps
	@$(call content_hash,ECO copy,$(ECO_PATCH) scripts/eco_copy.py,$(strip $(ECO_SOURCE_COMMIT) $(ECO_COPY_OPTIONS)))

$(ECO_DIR)/$(ECO_DESCRIPTION): $(ECO_DIR)/stamps/copy.hash
	python3 scripts/eco_copy.py --commit $(ECO_SOURCE_COMMIT) --patch $(ECO_PATCH) --out $(ECO_DIR) $(ECO_COPY_OPTIONS)

ifneq ($(filter xdn_eco1 xdn_fast_eco1,$(CONFIG)),)
SYNTH_SOURCE := $(ECO_DIR)/$(ECO_DESCRIPTION)
endif

# Show the copy stopping on the release 1.3 patch at the grade's sources, on a description that names a
# file outside the copy, and on a further file that the source commit lacks
ECO_COPY_BAD := tests/cases/eco_copy_bad

.PHONY: eco-copy-bad
eco-copy-bad:
	mkdir -p $(BUILD)/checks
	! python3 scripts/eco_copy.py --commit $(FAST_SOURCE_COMMIT) --patch eco/saturated.patch --description designs/xdn_fast.json \
	    --out $(BUILD)/checks/eco_copy_bad/release_patch > $(BUILD)/checks/eco_copy_release_patch.log 2>&1
	grep -q 'eco copy: FAIL eco/saturated.patch does not apply' $(BUILD)/checks/eco_copy_release_patch.log
	! python3 scripts/eco_copy.py --commit $(FAST_SOURCE_COMMIT) --patch $(ECO_COPY_BAD)/outside_bench.patch \
	    --description designs/xdn_fast.json --out $(BUILD)/checks/eco_copy_bad/outside_bench \
	    > $(BUILD)/checks/eco_copy_outside_bench.log 2>&1
	grep -q "FAIL the copy's designs/xdn_fast.json still names tests/unit/unit_bench_pkg.sv" \
	    $(BUILD)/checks/eco_copy_outside_bench.log
	! python3 scripts/eco_copy.py --commit 4eb80a6 --patch eco/saturated.patch --extra tests/block/xdn_ready_tb.sv \
	    --out $(BUILD)/checks/eco_copy_bad/missing_extra > $(BUILD)/checks/eco_copy_missing_extra.log 2>&1
	grep -q 'FAIL cannot extract .*tests/block/xdn_ready_tb.sv of 4eb80a6' $(BUILD)/checks/eco_copy_missing_extra.log
	echo "eco-copy-bad: the copy stopped on every bad input"

# Synthesis
synth: $(NETLIST)

$(STAMP_DIR)/synth.hash: FORCE | $(SYNTH_SOURCE)
	@$(call content_hash,synthesis,$(RTL_FILES) tools/synth.tcl $(FLOW_SETTINGS) flow/views.tcl $(FUNC_SDC),$(SYNTH_VERSION) $(PDK_ROOT))

$(NETLIST): $(STAMP_DIR)/synth.hash
	$(synthesize)
	python3 scripts/unit_cells.py $(NETLIST) --lef $(LAYOUT_LEFS) --split u_dwt_fwd u_dwt_inv \
	    --gather 'mem_test*' --gather-name "memory test" > $(SYNTH_DIR)/units.rpt

# Floorplan
floorplan: $(FLOW_DIR)/1_floorplan.odb

$(STAMP_DIR)/floorplan.hash: FORCE | $(NETLIST)
	@$(call content_hash,floorplan,flow/floorplan.tcl flow/xdn_pins.tcl $(FLOW_SETTINGS) flow/views.tcl $(NETLIST),$(LAYOUT_VERSION) $(PDK_ROOT))

$(FLOW_DIR)/1_floorplan.odb: $(STAMP_DIR)/floorplan.hash
	$(call layout_step,flow/floorplan.tcl,$(FLOW_DIR)/1_floorplan.log)

# Scan swap
scan: $(FLOW_DIR)/2_scan.odb

$(STAMP_DIR)/scan.hash: FORCE | $(FLOW_DIR)/1_floorplan.odb
	@$(call content_hash,scan,flow/scan.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/1_floorplan.odb,$(LAYOUT_VERSION))

$(FLOW_DIR)/2_scan.odb: $(STAMP_DIR)/scan.hash
	$(call layout_step,flow/scan.tcl,$(FLOW_DIR)/2_scan.log)

# Power grid
pdn: $(FLOW_DIR)/3_pdn.odb

$(STAMP_DIR)/pdn.hash: FORCE | $(FLOW_DIR)/2_scan.odb
	@$(call content_hash,power grid,flow/pdn.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/2_scan.odb,$(LAYOUT_VERSION))

$(FLOW_DIR)/3_pdn.odb: $(STAMP_DIR)/pdn.hash
	$(call layout_step,flow/pdn.tcl,$(FLOW_DIR)/3_pdn.log)

# Placement with scan stitching
# The spare cell configurations add their islands in placement.
SPARE_SCRIPTS := $(if $(filter xdn_fast_spares xdn_fast_eco1,$(CONFIG)),flow/spares.tcl)

place: $(FLOW_DIR)/4_place.odb

$(STAMP_DIR)/place.hash: FORCE | $(FLOW_DIR)/3_pdn.odb
	@$(call content_hash,placement,flow/place.tcl flow/read_split.tcl flow/capture_rows.tcl flow/scan_stitch.tcl $(SPARE_SCRIPTS) flow/libraries.tcl flow/modes.tcl \
	    $(FLOW_SETTINGS) flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_DIR)/3_pdn.odb,$(LAYOUT_VERSION) $(PDK_ROOT))

$(FLOW_DIR)/4_place.odb: $(STAMP_DIR)/place.hash
	$(call layout_step,flow/place.tcl,$(FLOW_DIR)/4_place.log)

# Clock tree with timing repair
cts: $(FLOW_DIR)/5_cts.odb

$(STAMP_DIR)/cts.hash: FORCE | $(FLOW_DIR)/4_place.odb
	@$(call content_hash,clock tree,flow/cts.tcl flow/libraries.tcl flow/modes.tcl $(FLOW_SETTINGS) flow/views.tcl \
	    $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_DIR)/4_place.odb,$(LAYOUT_VERSION) $(PDK_ROOT))

$(FLOW_DIR)/5_cts.odb: $(STAMP_DIR)/cts.hash
	$(call layout_step,flow/cts.tcl,$(FLOW_DIR)/5_cts.log)

# Global and detailed routing
ROUTE_THREADS := 8

route: $(FLOW_DIR)/6_route.odb

$(STAMP_DIR)/route.hash: FORCE | $(FLOW_DIR)/5_cts.odb
	@$(call content_hash,routing,flow/route.tcl flow/libraries.tcl flow/modes.tcl $(FLOW_SETTINGS) flow/views.tcl \
	    $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_DIR)/5_cts.odb,$(LAYOUT_VERSION) $(PDK_ROOT))

$(FLOW_DIR)/6_route.odb: $(STAMP_DIR)/route.hash
	$(call layout_step,flow/route.tcl,$(FLOW_DIR)/6_route.log,$(ROUTE_THREADS))

# ECO on the routed layout
eco: $(FLOW_DIR)/7_eco.odb

ifeq ($(CONFIG),xdn_eco1)
# The saturation flag ECO starts from the routed database of xdn, which make brings up to date from the
# committed files first. The plan names the new cells and the nets of xdn that they reuse, the layout
# stage places, clocks, stitches and routes them with every start cell locked, and the repair rounds
# work on sign-off's own extraction until a fresh one finds the layout clean.
ECO_RELEASED := build/flow/final
ECO_LAYOUT_SCRIPTS := flow/eco_layout.tcl flow/eco_cells.tcl scripts/eco_plan_check.py flow/libraries.tcl flow/modes.tcl \
    $(FLOW_SETTINGS) flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC)

.PHONY: released
released:
	$(MAKE) CONFIG=xdn gds

$(STAMP_DIR)/eco_plan.hash: FORCE | released $(NETLIST)
	@$(call content_hash,ECO plan,scripts/eco_plan.py $(NETLIST) $(ECO_RELEASED).v $(ECO_RELEASED).def,$(SYNTH_VERSION))

$(ECO_PLAN): $(STAMP_DIR)/eco_plan.hash
	mkdir -p $(ECO_PLAN_DIR)
	python3 scripts/eco_plan.py --released $(ECO_RELEASED).v --released-def $(ECO_RELEASED).def \
	    --revised $(NETLIST) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	    $(foreach register,$(ECO_REGISTERS),--expect '$(register)') --work $(ECO_PLAN_DIR)/work \
	    --plan $@ --report $(ECO_PLAN_DIR)/report.txt --netlist $(ECO_PLAN_DIR)/eco.v \
	    | tee $(ECO_PLAN_DIR)/plan.log; exit $${PIPESTATUS[0]}

eco-plan: $(ECO_PLAN)

$(STAMP_DIR)/eco_layout.hash: FORCE | $(ECO_PLAN)
	@$(call content_hash,ECO layout,$(ECO_LAYOUT_SCRIPTS) $(ECO_PLAN) $(ECO_RELEASED).def,$(LAYOUT_VERSION) $(PDK_ROOT))

$(FLOW_DIR)/eco_route.odb: $(STAMP_DIR)/eco_layout.hash
	$(call eco_layout,$(ECO_RELEASED).odb,$(ECO_PLAN))

$(STAMP_DIR)/eco.hash: FORCE | $(FLOW_DIR)/eco_route.odb
	@$(call content_hash,ECO repair,flow/eco_repair.tcl flow/eco_cells.tcl scripts/spef_nets.py $(SIGNOFF_CONFIG) \
	    $(ECO_LAYOUT_SCRIPTS) $(FLOW_DIR)/eco_route.def,$(LAYOUT_VERSION) $(PDK_ROOT))

$(FLOW_DIR)/7_eco.odb: $(STAMP_DIR)/eco.hash
	$(call eco_repair_rounds,$(ECO_ROUNDS))
else ifeq ($(CONFIG),xdn_fast_eco1)
# The grade's saturation flag ECO is metal-only: it starts from the routed database of xdn_fast_spares,
# which make brings up to date first, and maps the plan onto that layout's spare cells. No cell is
# added, moved or resized. Only the changed nets are routed, on Metal2 and Metal3, with every other
# wire held, and sign-off's own extraction of the result must find it clean.
SPARES_LAYOUT := build/xdn_fast_spares/flow/final
SPARES_DIR := $(BUILD)/eco_spares
SPARE_MAP := $(FLOW_DIR)/spare_map.json
FAST_ECO_PLAN := $(BUILD)/eco_plan.json
FAST_ECO_PLAN_DIR := $(BUILD)/eco_plan
FAST_ECO_REGISTERS := $(foreach stage,1 2 3 4 5 6 7,u_stabilizer/stab_s$(stage)_set) u_stabilizer/stab_s7_saturated \
    u_tile_ctrl/tile_saturated[0] u_tile_ctrl/tile_saturated[1] u_axis_out/m_axis_tdata[8] u_axis_out/spare_data[8]
ECO_ROUTE_THREADS := 8
ECO_TOP_LAYER := Metal3

.PHONY: spares-base
spares-base:
	$(MAKE) CONFIG=xdn_fast_spares gds

$(STAMP_DIR)/eco_plan.hash: FORCE | spares-base $(NETLIST)
	@$(call content_hash,ECO plan,scripts/eco_plan.py $(NETLIST) $(SPARES_LAYOUT).v $(SPARES_LAYOUT).def,$(SYNTH_VERSION))

$(FAST_ECO_PLAN): $(STAMP_DIR)/eco_plan.hash
	mkdir -p $(FAST_ECO_PLAN_DIR)
	python3 scripts/eco_plan.py --released $(SPARES_LAYOUT).v --released-def $(SPARES_LAYOUT).def \
	    --revised $(NETLIST) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --ignore 'spare_*' --qualifier-pairs --width 24576 \
	    $(foreach register,$(FAST_ECO_REGISTERS),--expect '$(register)') --work $(FAST_ECO_PLAN_DIR)/work \
	    --plan $@ --report $(FAST_ECO_PLAN_DIR)/report.txt --netlist $(FAST_ECO_PLAN_DIR)/eco.v \
	    | tee $(FAST_ECO_PLAN_DIR)/plan.log; exit $${PIPESTATUS[0]}

eco-plan: $(FAST_ECO_PLAN)

# Map the plan onto free spares near its nets
$(STAMP_DIR)/eco_spares.hash: FORCE | $(FAST_ECO_PLAN)
	@$(call content_hash,ECO spares,scripts/eco_spares.py $(FAST_ECO_PLAN) $(SPARES_LAYOUT).def,)

$(SPARES_DIR)/edits.tcl: $(STAMP_DIR)/eco_spares.hash
	mkdir -p $(SPARES_DIR) $(FLOW_DIR)
	python3 scripts/eco_spares.py --plan $(FAST_ECO_PLAN) --layout $(SPARES_LAYOUT).def --edits $(SPARES_DIR)/edits.json \
	    --edits-tcl $@ --map $(SPARE_MAP) --report $(SPARES_DIR)/report.txt

# Connect the spares on the base database, route the changed nets with the rest held, and read it back
$(STAMP_DIR)/eco_layout.hash: FORCE | $(SPARES_DIR)/edits.tcl
	@$(call content_hash,ECO layout,flow/spare_eco.tcl flow/eco_metal_route.tcl flow/spare_eco_import.tcl scripts/held_routes.py \
	    flow/eco_route_check.tcl scripts/mask_diff.py \
	    $(FLOW_SETTINGS) flow/views.tcl $(SPARES_DIR)/edits.tcl $(SPARES_LAYOUT).def,$(LAYOUT_VERSION) $(PDK_ROOT))

$(FLOW_DIR)/eco_route.odb: $(STAMP_DIR)/eco_layout.hash
	mkdir -p $(FLOW_DIR) $(REPORT_DIR)
	$(call layout_script,flow/spare_eco.tcl,FLOW_DIR=$(FLOW_DIR) ECO_START=$(SPARES_LAYOUT).odb \
	    ECO_EDITS=$(SPARES_DIR)/edits.tcl,$(FLOW_DIR)/eco_patch.log)
	sed -nE '$(PROGRESS)' $(FLOW_DIR)/eco_patch.log
	python3 scripts/held_routes.py special --def $(FLOW_DIR)/eco_patched.def --nets $(FLOW_DIR)/eco_nets.txt \
	    --lef $(PLATFORM)/lef/sg13g2_tech.lef --base $(SPARES_LAYOUT).def --cell-lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	    --held $(HELD_MASKS) --top-layer $(ECO_TOP_LAYER) --route-nets $(SPARES_DIR)/route_nets.txt \
	    --summary $(SPARES_DIR)/held.tsv --out $(SPARES_DIR)/scratch.def | tee $(SPARES_DIR)/special.log
	$(call layout_script,flow/eco_metal_route.tcl,FLOW_DIR=$(FLOW_DIR) ECO_ROUTE_DEF=$(SPARES_DIR)/scratch.def \
	    ECO_ROUTE_NETS=$(SPARES_DIR)/route_nets.txt ECO_ROUTE_HELD=$(SPARES_DIR)/held.tsv ECO_ROUTE_OUT=$(SPARES_DIR)/routed.def \
	    ECO_ROUTE_REPORTS=$(SPARES_DIR),$(FLOW_DIR)/eco_route.log)
	grep -E '^ECO route: ' $(FLOW_DIR)/eco_route.log
	python3 scripts/held_routes.py splice --base $(FLOW_DIR)/eco_patched.def --routed $(SPARES_DIR)/routed.def \
	    --scratch $(SPARES_DIR)/scratch.def --lef $(PLATFORM)/lef/sg13g2_tech.lef --held $(HELD_MASKS) \
	    --top-layer $(ECO_TOP_LAYER) --nets $(FLOW_DIR)/eco_nets.txt --out $(FLOW_DIR)/eco_route.def \
	    | tee $(SPARES_DIR)/splice.log
	python3 scripts/mask_diff.py def --reference $(FLOW_DIR)/eco_patched.def --candidate $(FLOW_DIR)/eco_route.def \
	    --lef $(PLATFORM)/lef/sg13g2_tech.lef --nets $(FLOW_DIR)/eco_nets.txt --held $(HELD_MASKS) \
	    > $(SPARES_DIR)/mask_def.log || { tail -5 $(SPARES_DIR)/mask_def.log; exit 1; }
	tail -1 $(SPARES_DIR)/mask_def.log
	$(call layout_script,flow/eco_route_check.tcl,FLOW_DIR=$(FLOW_DIR) ECO_CHECK_DEF=$(FLOW_DIR)/eco_route.def \
	    ECO_CHECK_NETS=$(FLOW_DIR)/eco_nets.txt ECO_CHECK_REPORTS=$(SPARES_DIR)/check,$(FLOW_DIR)/eco_check.log)
	grep -E '^ECO check: no violation' $(FLOW_DIR)/eco_check.log
	$(call layout_script,flow/spare_eco_import.tcl,FLOW_DIR=$(FLOW_DIR) ECO_ROUTED=$(FLOW_DIR)/eco_route.def \
	    ECO_OUTPUT=$@,$(FLOW_DIR)/eco_import.log)

# Judge the routed ECO on sign-off's own extraction
$(STAMP_DIR)/eco.hash: FORCE | $(FLOW_DIR)/eco_route.odb
	@$(call content_hash,ECO check,flow/spare_eco_check.tcl $(SIGNOFF_CONFIG) $(FLOW_SETTINGS) flow/views.tcl \
	    $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_DIR)/eco_route.def,$(LAYOUT_VERSION) $(PDK_ROOT))

$(FLOW_DIR)/7_eco.odb: $(STAMP_DIR)/eco.hash
	rm -rf $(BUILD)/eco/round1 && mkdir -p $(BUILD)/eco/round1 $(REPORT_DIR)
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D layout_def=$(FLOW_DIR)/eco_route.def \
	    --out $(BUILD)/eco/round1/extraction -j $(THREADS) > $(BUILD)/eco/extraction1.log 2>&1 \
	    || { tail -5 $(BUILD)/eco/extraction1.log; exit 1; }
	$(call layout_script,flow/spare_eco_check.tcl,FLOW_DIR=$(FLOW_DIR) REPORT_DIR=$(REPORT_DIR) ECO_ROUND=1 \
	    ECO_INPUT=$(FLOW_DIR)/eco_route.odb ECO_WORK=$(BUILD)/eco/round1 ECO_NETS=$(FLOW_DIR)/eco_nets.txt \
	    ECO_SPEF_SLOW=$(BUILD)/eco/round1/extraction/parasitics/slow_1p08V_125C.spef \
	    ECO_SPEF_FAST=$(BUILD)/eco/round1/extraction/parasitics/fast_1p32V_m40C.spef,$(FLOW_DIR)/7_eco_round1.log)
	sed -nE '$(PROGRESS)' $(FLOW_DIR)/7_eco_round1.log
	if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(FLOW_DIR)/7_eco_round1.log; then \
	    echo "flow/spare_eco_check.tcl: a constraint names nothing"; exit 1; fi
	[ "$$(cat $(BUILD)/eco/round1/status)" = clean ] || { echo "ECO: the routed ECO is not clean on sign-off's extraction"; exit 1; }
	cp $(FLOW_DIR)/eco_route.odb $@
	cp $(FLOW_DIR)/eco_route.def $(FLOW_DIR)/7_eco.def
else
$(STAMP_DIR)/eco.hash: FORCE | $(FLOW_DIR)/6_route.odb
	@$(call content_hash,routed repair,flow/eco.tcl flow/eco_signoff.tcl scripts/spef_nets.py $(SIGNOFF_CONFIG) flow/libraries.tcl flow/modes.tcl $(FLOW_SETTINGS) flow/views.tcl \
	    $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_DIR)/6_route.odb,$(LAYOUT_VERSION) $(PDK_ROOT))

# xdn repairs on the router's extraction with margins. The derivative repairs in rounds on sign-off's
# own extraction until a fresh one finds nothing.
$(FLOW_DIR)/7_eco.odb: $(STAMP_DIR)/eco.hash
ifeq ($(CONFIG),xdn)
	$(call layout_step,flow/eco.tcl,$(FLOW_DIR)/7_eco.log,$(ROUTE_THREADS))
else
	$(call signoff_eco,$(ECO_ROUNDS))
endif
endif

ECO_ROUNDS := 4

# Final database, DEF, netlist, constraints and parasitics
final: $(FLOW_DIR)/final.odb

$(STAMP_DIR)/final.hash: FORCE | $(FLOW_DIR)/7_eco.odb
	@$(call content_hash,final views,flow/final.tcl flow/libraries.tcl flow/modes.tcl $(FLOW_SETTINGS) flow/views.tcl \
	    $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_DIR)/7_eco.odb,$(LAYOUT_VERSION) $(PDK_ROOT))

$(FLOW_DIR)/final.odb: $(STAMP_DIR)/final.hash
	$(call layout_step,flow/final.tcl,$(FLOW_DIR)/final.log)

# GDS merged from the final DEF and the kit's cell and memory layouts
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(MACROS:%=$(MEMORIES)/gds/%.gds)

gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(FLOW_DIR)/final.def --tech $(PLATFORM)/sg13g2.lyt \
	    --lef $(LAYOUT_LEFS) --gds $(CELL_GDS) $(GDS_MERGE_OPTIONS) --out $@ | tee $(FLOW_DIR)/final_gds.log

# Hand-off views
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_SDCS := $(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc
HANDOFF_MODELS := $(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP)_fast.lib
HANDOFF_SIGNOFF_SPEFS := $(HANDOFF_DIR)/$(TOP)_slow.spef $(HANDOFF_DIR)/$(TOP)_fast.spef
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_MODELS) $(HANDOFF_DIR)/$(TOP).v \
    $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_SIGNOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_DIR)/$(TOP)_scan.txt
MODEL_SDC := $(HANDOFF_WORK)/model_func.sdc
HARNESS_DIR := $(HANDOFF_WORK)/harness
LAYER_MAP := $(PLATFORM)/sg13g2.map

# The blocks that ship are the ECO layouts at 115 MHz and at 130 MHz, so make views writes their views
# and the derivative's. The views of one configuration alone are made by make CONFIG=NAME views-level.
.PHONY: views-level views-eco views-compact views-fast
views-level: $(HANDOFF_VIEWS) check-views

ifeq ($(CONFIG),xdn)
views: views-eco views-compact views-fast
else
views: views-level
endif

views-eco:
	$(MAKE) CONFIG=xdn_eco1 views-level

views-compact:
	$(MAKE) CONFIG=xdn_compact views-level

views-fast:
	$(MAKE) CONFIG=xdn_fast_eco1 views-level

# Name the generator in the library name of the GDS, which has no other place for it
$(HANDOFF_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds scripts/name_gds.py
	mkdir -p $(HANDOFF_DIR)
	python3 scripts/name_gds.py $< $@ --name "$(TOP) generated-by scripts/merge_gds.py"

# Add a generator line to the netlist, which the router writes without one
$(HANDOFF_DIR)/$(TOP).v: $(FLOW_DIR)/final.odb
	mkdir -p $(HANDOFF_DIR)
	{ echo "// generated-by: flow/final.tcl, $(LAYOUT_VERSION)"; cat $(FLOW_DIR)/final.v; } > $@

$(HANDOFF_DIR)/$(TOP).spef: $(FLOW_DIR)/final.odb
	mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_DIR)/final.spef $@

# Copy sign-off's own extraction of each corner, maximum RC at slow and minimum RC at fast
$(HANDOFF_DIR)/$(TOP)_slow.spef: SIGNOFF_CORNER := slow_1p08V_125C
$(HANDOFF_DIR)/$(TOP)_fast.spef: SIGNOFF_CORNER := fast_1p32V_m40C
$(HANDOFF_SIGNOFF_SPEFS): $(HANDOFF_DIR)/$(TOP)_%.spef: $(SIGNOFF_DIR)/report.json
	mkdir -p $(HANDOFF_DIR)
	sed '1a // generated-by: signoff parasitics check, corner $(SIGNOFF_CORNER)' \
	    $(SIGNOFF_DIR)/parasitics/$(SIGNOFF_CORNER).spef > $@

# Leave the driving cell's library unnamed, so that the constraints read at either corner
$(HANDOFF_SDCS): $(HANDOFF_DIR)/$(TOP)_%.sdc: $(FLOW_DIR)/final.odb
	mkdir -p $(HANDOFF_DIR)
	sed -E 's/ -library [^ ]+//' $(FLOW_DIR)/final_$*.sdc > $@

# Write the abstract with every used layer blocked, then open the obstructions at the pins
$(HANDOFF_DIR)/$(TOP).lef: export ABSTRACT_LEF := $(HANDOFF_WORK)/$(TOP)_blocked.lef
$(HANDOFF_DIR)/$(TOP).lef: $(FLOW_DIR)/final.odb flow/abstract.tcl scripts/cut_obstructions.py
	mkdir -p $(HANDOFF_WORK)
	$(call layout_step,flow/abstract.tcl,$(HANDOFF_WORK)/abstract.log)
	python3 scripts/cut_obstructions.py --lef $(HANDOFF_WORK)/$(TOP)_blocked.lef --tech-lef $(PLATFORM)/lef/sg13g2_tech.lef \
	    --out $@ | tee $(HANDOFF_WORK)/cut_obstructions.log

# Take the driving cells out of the models' constraints
# The model counts the clock port's driving cell into every arc, so the top would read the block's
# hold as better than it is.
$(MODEL_SDC): $(FLOW_DIR)/final.odb
	mkdir -p $(HANDOFF_WORK)
	grep -v '^set_driving_cell ' $(FLOW_DIR)/final_func.sdc > $@

# Write each corner's model from sign-off's extraction of that corner, then fit the early load of
# each input to the flat block's hold with the constraints' driving cell
$(HANDOFF_MODELS): export MODEL_SDC := $(MODEL_SDC)
$(HANDOFF_DIR)/$(TOP)_slow.lib: export HANDOFF_CORNER := slow
$(HANDOFF_DIR)/$(TOP)_fast.lib: export HANDOFF_CORNER := fast
$(HANDOFF_MODELS): export MODEL_SPEF = $(HANDOFF_DIR)/$(TOP)_$(HANDOFF_CORNER).spef
$(HANDOFF_MODELS): export MODEL_RAW = $(HANDOFF_WORK)/$(TOP)_$(HANDOFF_CORNER)_raw.lib
$(HANDOFF_MODELS): export MODEL_LOADS = $(HANDOFF_WORK)/loads_$(HANDOFF_CORNER).tsv
$(HANDOFF_MODELS): export MODEL_LUMPED = $(HANDOFF_WORK)/lumped_$(HANDOFF_CORNER)
$(HANDOFF_MODELS): $(HANDOFF_DIR)/$(TOP)_%.lib: $(MODEL_SDC) $(HANDOFF_DIR)/$(TOP)_%.spef $(FLOW_DIR)/final.odb \
    flow/timing_model.tcl flow/views.tcl $(FLOW_SETTINGS) scripts/model_loads.py scripts/model_harness.py
	rm -rf $(MODEL_LUMPED)
	python3 scripts/model_loads.py lumped --spef $(MODEL_SPEF) --sdc $(MODEL_SDC) --out $(MODEL_LUMPED)
	$(call layout_step,flow/timing_model.tcl,$(HANDOFF_WORK)/model_$*.log)
	python3 scripts/model_loads.py fit --spef $(MODEL_SPEF) --table $(MODEL_LOADS) --lib $(MODEL_RAW) --out $@ \
	    | tee $(HANDOFF_WORK)/loads_$*.rpt

# Scan chains and shift protocol
$(HANDOFF_DIR)/$(TOP)_scan.txt: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_shift.sdc scripts/scan_chains.py scripts/scan_bench.py
	python3 scripts/scan_chains.py --netlist $< --sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc --out $@

# Checks of the views
# The netlist check reads the sign-off run that SIGNOFF_DIR names.
.PHONY: check-views check-abstract check-handoff-netlist check-models check-model-slow check-model-fast check-headers views-bad
check-views: check-abstract check-handoff-netlist check-models check-headers

check-abstract: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).gds
	$(KLAYOUT_PYTHON) scripts/check_abstract.py --lef $(HANDOFF_DIR)/$(TOP).lef --def $(FLOW_DIR)/final.def \
	    --settings $(FLOW_SETTINGS) --gds $(HANDOFF_DIR)/$(TOP).gds --layer-map $(LAYER_MAP) | tee $(HANDOFF_WORK)/abstract.rpt

check-handoff-netlist: $(HANDOFF_DIR)/$(TOP).v
	python3 scripts/check_netlist.py --netlist $< --layout $(FLOW_DIR)/final.def --config $(SIGNOFF_CONFIG) \
	    --run $(SIGNOFF_DIR) | tee $(HANDOFF_WORK)/netlist.rpt

check-headers: $(HANDOFF_VIEWS)
	python3 scripts/check_headers.py $(HANDOFF_DIR) | tee $(HANDOFF_WORK)/headers.rpt

# Time a harness around the block's ports with the model and with the flat block, one corner per session
# The flat block reads the same sign-off extraction of the corner as its model was written from.
$(HARNESS_DIR)/harness.v: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_SIGNOFF_SPEFS) scripts/model_harness.py
	mkdir -p $(HARNESS_DIR)
	python3 scripts/model_harness.py write --netlist $(HANDOFF_DIR)/$(TOP).v --sdc $(HANDOFF_DIR)/$(TOP)_func.sdc \
	    --spef slow=$(HANDOFF_DIR)/$(TOP)_slow.spef --spef fast=$(HANDOFF_DIR)/$(TOP)_fast.spef --out $(HARNESS_DIR)

HARNESS_ENV = HARNESS_DIR=$(HARNESS_DIR) HARNESS_NETLIST=$(HANDOFF_DIR)/$(TOP).v

check-models: check-model-slow check-model-fast

check-model-slow check-model-fast: check-model-%: $(HARNESS_DIR)/harness.v $(HANDOFF_DIR)/$(TOP)_%.lib scripts/model_harness.tcl
	$(call layout_script,scripts/model_harness.tcl,$(HARNESS_ENV) HARNESS_SPEF=$(HANDOFF_DIR)/$(TOP)_$*.spef \
	    HARNESS_CORNER=$* HARNESS_VIEW=flat HARNESS_TSV=$(HARNESS_DIR)/flat_$*.tsv,$(HARNESS_DIR)/flat_$*.log)
	$(call layout_script,scripts/model_harness.tcl,$(HARNESS_ENV) HARNESS_SPEF=$(HANDOFF_DIR)/$(TOP)_$*.spef \
	    HARNESS_CORNER=$* HARNESS_VIEW=model HARNESS_MODEL=$(HANDOFF_DIR)/$(TOP)_$*.lib \
	    HARNESS_REFERENCE=$(HARNESS_DIR)/flat_$*.tsv HARNESS_TSV=$(HARNESS_DIR)/model_$*.tsv,$(HARNESS_DIR)/model_$*.log)
	python3 scripts/model_harness.py compare --flat $(HARNESS_DIR)/flat_$*.tsv --model $(HARNESS_DIR)/model_$*.tsv \
	    | tee $(HANDOFF_WORK)/model_$*.rpt

# Show that the model check catches the fast model handed over as the slow one, and stops on a block
# timed without its parasitics
views-bad: $(HARNESS_DIR)/harness.v $(HANDOFF_MODELS)
	mkdir -p $(BUILD)/checks
	! $(call layout_script,scripts/model_harness.tcl,HARNESS_DIR=$(HARNESS_DIR) HARNESS_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
	    HARNESS_SPEF=$(HARNESS_DIR)/ports_slow.spef HARNESS_CORNER=slow HARNESS_VIEW=flat \
	    HARNESS_TSV=$(BUILD)/checks/model_unannotated.tsv,$(BUILD)/checks/model_unannotated.log)
	grep 'loaded wires of the block have no parasitics' $(BUILD)/checks/model_unannotated.log
	$(call layout_script,scripts/model_harness.tcl,$(HARNESS_ENV) HARNESS_SPEF=$(HANDOFF_DIR)/$(TOP)_slow.spef \
	    HARNESS_CORNER=slow HARNESS_VIEW=flat HARNESS_TSV=$(BUILD)/checks/model_swap_flat.tsv,$(BUILD)/checks/model_swap_flat.log)
	$(call layout_script,scripts/model_harness.tcl,$(HARNESS_ENV) HARNESS_SPEF=$(HANDOFF_DIR)/$(TOP)_slow.spef \
	    HARNESS_CORNER=slow HARNESS_VIEW=model HARNESS_MODEL=$(HANDOFF_DIR)/$(TOP)_fast.lib \
	    HARNESS_REFERENCE=$(BUILD)/checks/model_swap_flat.tsv \
	    HARNESS_TSV=$(BUILD)/checks/model_swap_model.tsv,$(BUILD)/checks/model_swap_model.log)
	! python3 scripts/model_harness.py compare --flat $(BUILD)/checks/model_swap_flat.tsv \
	    --model $(BUILD)/checks/model_swap_model.tsv > $(BUILD)/checks/model_swap.log
	grep 'model harness: FAIL' $(BUILD)/checks/model_swap.log
	echo "views-bad: the model check rejected the swapped model and the block without parasitics"

# Pins of xdn that the 130 MHz grade keeps
# flow/xdn_pins.tcl is written from the final DEF of xdn, which equals release 1.1's. This writes it
# again from the current build of xdn and fails if it differs from the committed file.
.PHONY: pin-placement
pin-placement:
	$(MAKE) --no-print-directory CONFIG=xdn build/flow/final.odb
	mkdir -p $(BUILD)/checks
	python3 scripts/pin_placement.py --def build/flow/final.def --name "xdn as released in 1.1" \
	    --out $(BUILD)/checks/xdn_pins.tcl
	diff flow/xdn_pins.tcl $(BUILD)/checks/xdn_pins.tcl

# Drop-in check of a configuration's abstract against that of xdn
DROPIN_REFERENCE := build/handoff/$(TOP).lef
DROPIN_CASES := tests/cases/dropin_bad

.PHONY: check-dropin check-dropin-bad
ifeq ($(CONFIG),xdn)
check-dropin:
	echo "check-dropin: give the configuration to compare with xdn, for example CONFIG=xdn_fast"; exit 1
else
check-dropin: $(HANDOFF_DIR)/$(TOP).lef
	test -f $(DROPIN_REFERENCE) || $(MAKE) --no-print-directory CONFIG=xdn $(DROPIN_REFERENCE)
	python3 scripts/check_dropin.py --candidate $< --reference $(DROPIN_REFERENCE) | tee $(HANDOFF_WORK)/dropin.rpt
endif

# Show the drop-in check failing on each fault and on inputs that it cannot read, and passing on wider straps
checks-bad: check-dropin-bad eco-copy-bad

check-dropin-bad:
	mkdir -p $(BUILD)/checks
	python3 scripts/check_dropin.py --candidate $(DROPIN_CASES)/wide_straps.lef --reference $(DROPIN_CASES)/reference.lef \
	    > $(BUILD)/checks/dropin_wide_straps.log
	grep -q 'VDD TopMetal1 vertical straps: 3 centre lines equal, width 2.2 -> 2.8 um' $(BUILD)/checks/dropin_wide_straps.log
	for fault in moved_pin size shifted_strap missing_pin no_macro unparsed_pin no_such_file; do \
	    ! python3 scripts/check_dropin.py --candidate $(DROPIN_CASES)/$$fault.lef --reference $(DROPIN_CASES)/reference.lef \
	        > $(BUILD)/checks/dropin_$$fault.log || { echo "check-dropin-bad: $$fault passed"; exit 1; }; \
	done
	grep -q 'FAIL pin s_axis_tvalid shapes differ: Metal3 RECT 0 200.48 0.72 200.68 against' $(BUILD)/checks/dropin_moved_pin.log
	grep -q 'FAIL outline: SIZE 2316.48 BY 1500 is not 2316.48 BY 1546.02' $(BUILD)/checks/dropin_size.log
	grep -q 'FAIL VDD TopMetal1 vertical straps: centre lines 61.3 only in the candidate, 61 only in the reference' \
	    $(BUILD)/checks/dropin_shifted_strap.log
	grep -q 'FAIL pin mbist_done is missing from the candidate' $(BUILD)/checks/dropin_missing_pin.log
	grep -q 'FAIL cannot read the candidate .*no MACRO xdn (found xdn_fast)' $(BUILD)/checks/dropin_no_macro.log
	grep -q 'FAIL cannot read the candidate .*unparsed PIN block, END s_axis_tvald' $(BUILD)/checks/dropin_unparsed_pin.log
	grep -q 'FAIL cannot read the candidate .*No such file' $(BUILD)/checks/dropin_no_such_file.log
	echo "check-dropin-bad: the drop-in check rejected every bad abstract and passed the wider straps"

# Show the metal-only ECO route's scripts and its test change failing on their bad inputs
# The held routes of the small layout are written first, since the route and its checks start from them.
METAL_ROUTE_CASES := tests/cases/metal_route_bad
METAL_ROUTE_WORK := $(BUILD)/checks/metal_route
HELD_MASKS := Metal4 Via4 Metal5 TopVia1 TopMetal1

.PHONY: metal-route-bad
checks-bad: metal-route-bad equivalence-eco-bad

metal-route-bad:
	rm -rf $(METAL_ROUTE_WORK) && mkdir -p $(METAL_ROUTE_WORK)
	! python3 scripts/held_routes.py special --def $(METAL_ROUTE_CASES)/unreadable.def --nets $(METAL_ROUTE_CASES)/changed.txt \
	    --out $(METAL_ROUTE_WORK)/unreadable.def > $(METAL_ROUTE_WORK)/special_unreadable.log
	grep -qF 'has a STYLE, which this script cannot draw' $(METAL_ROUTE_WORK)/special_unreadable.log
	! python3 scripts/held_routes.py special --def $(METAL_ROUTE_CASES)/layout.def --nets $(METAL_ROUTE_CASES)/missing.txt \
	    --out $(METAL_ROUTE_WORK)/missing.def > $(METAL_ROUTE_WORK)/special_missing.log
	grep -q 'FAIL changed net no_such_net is not in the NETS' $(METAL_ROUTE_WORK)/special_missing.log
	python3 scripts/held_routes.py special --def $(METAL_ROUTE_CASES)/layout.def --nets $(METAL_ROUTE_CASES)/changed.txt \
	    --out $(METAL_ROUTE_WORK)/scratch.def --summary $(METAL_ROUTE_WORK)/held.tsv > $(METAL_ROUTE_WORK)/special.log
	if ($(call layout_script,flow/eco_metal_route.tcl,ECO_ROUTE_DEF=$(METAL_ROUTE_WORK)/scratch.def \
	    ECO_ROUTE_NETS=$(METAL_ROUTE_CASES)/changed.txt ECO_ROUTE_HELD=$(METAL_ROUTE_WORK)/held.tsv \
	    ECO_ROUTE_OUT=$(METAL_ROUTE_WORK)/routed.def ECO_ROUTE_REPORTS=$(METAL_ROUTE_WORK)/route,$(METAL_ROUTE_WORK)/route.log)); then \
	    echo "metal-route-bad: a held wire that breaks Min Width passed the ECO route"; exit 1; fi
	grep -qE 'ECO route: detailed route with [1-9][0-9]* violations' $(METAL_ROUTE_WORK)/route.log
	test ! -e $(METAL_ROUTE_WORK)/routed.def
	! python3 scripts/held_routes.py splice --base $(METAL_ROUTE_CASES)/layout.def --routed $(METAL_ROUTE_CASES)/routed.def \
	    --nets $(METAL_ROUTE_CASES)/changed.txt --out $(METAL_ROUTE_WORK)/spliced.def > $(METAL_ROUTE_WORK)/splice.log
	grep -q 'FAIL net float connects other pins' $(METAL_ROUTE_WORK)/splice.log
	! python3 scripts/mask_diff.py def --reference $(METAL_ROUTE_CASES)/layout.def \
	    --candidate $(METAL_ROUTE_CASES)/moved_metal4.def --nets $(METAL_ROUTE_CASES)/changed.txt --held $(HELD_MASKS) \
	    > $(METAL_ROUTE_WORK)/mask_def.log
	grep -q 'FAIL wiring on held layer Metal4 differs in 1 nets' $(METAL_ROUTE_WORK)/mask_def.log
	! $(KLAYOUT_PYTHON) scripts/mask_diff.py gds --reference $(METAL_ROUTE_CASES)/reference.txt \
	    --candidate $(METAL_ROUTE_CASES)/candidate.txt --layer-map $(LAYER_MAP) --held $(HELD_MASKS) \
	    > $(METAL_ROUTE_WORK)/mask_gds.log
	grep -q 'FAIL Metal4 50/0: 2 shapes' $(METAL_ROUTE_WORK)/mask_gds.log
	grep -q 'differs Metal2 10/0: 1 shapes' $(METAL_ROUTE_WORK)/mask_gds.log
	if ($(call layout_script,flow/eco_route_check.tcl,ECO_CHECK_DEF=$(METAL_ROUTE_CASES)/short.def \
	    ECO_CHECK_NETS=$(METAL_ROUTE_CASES)/changed.txt ECO_CHECK_REPORTS=$(METAL_ROUTE_WORK)/check,$(METAL_ROUTE_WORK)/check.log)); then \
	    echo "metal-route-bad: a changed net over a held wire passed the ECO route check"; exit 1; fi
	grep -q 'violation type: Short' $(METAL_ROUTE_WORK)/check/eco_check_1.rpt
	! python3 tests/cases/metal_route/make_change.py --def $(METAL_ROUTE_CASES)/layout.def --out $(METAL_ROUTE_WORK)/changed.def \
	    --nets-out $(METAL_ROUTE_WORK)/changed.txt > $(METAL_ROUTE_WORK)/change.log
	grep -q 'FAIL no spare_r2c3_nand20 or spare_r2c3_nor20' $(METAL_ROUTE_WORK)/change.log
	echo "metal-route-bad: the held routes, ECO route, splice, mask comparison, route check and test change rejected every bad input"

# Show the tap of a held changed net working on a small layout, and its checks failing on bad inputs
TAP_NET_CASES := tests/cases/tap_net_bad
TAP_NET_WORK := $(BUILD)/checks/tap_net
TAP_NET_SPLICE = python3 scripts/held_routes.py splice --scratch $(TAP_NET_WORK)/scratch.def --lef $(PLATFORM)/lef/sg13g2_tech.lef \
    --held $(HELD_MASKS) --top-layer Metal3 --nets $(TAP_NET_CASES)/changed.txt
TAP_NET_SPECIAL = python3 scripts/held_routes.py special --def $(TAP_NET_CASES)/patched.def --base $(TAP_NET_CASES)/base.def \
    --lef $(PLATFORM)/lef/sg13g2_tech.lef --cell-lef $(PLATFORM)/lef/sg13g2_stdcell.lef --held $(HELD_MASKS) --top-layer Metal3

.PHONY: tap-net-bad
checks-bad: tap-net-bad

tap-net-bad:
	rm -rf $(TAP_NET_WORK) && mkdir -p $(TAP_NET_WORK)
	$(TAP_NET_SPECIAL) --nets $(TAP_NET_CASES)/changed.txt --route-nets $(TAP_NET_WORK)/route_nets.txt \
	    --summary $(TAP_NET_WORK)/held.tsv --out $(TAP_NET_WORK)/scratch.def > $(TAP_NET_WORK)/special.log
	grep -q 'upper has kept wiring on Metal4, Via3 and is held whole, tapped on Metal2' $(TAP_NET_WORK)/special.log
	$(call layout_script,flow/eco_metal_route.tcl,ECO_ROUTE_DEF=$(TAP_NET_WORK)/scratch.def \
	    ECO_ROUTE_NETS=$(TAP_NET_WORK)/route_nets.txt ECO_ROUTE_HELD=$(TAP_NET_WORK)/held.tsv \
	    ECO_ROUTE_OUT=$(TAP_NET_WORK)/routed.def ECO_ROUTE_REPORTS=$(TAP_NET_WORK)/route,$(TAP_NET_WORK)/route.log)
	grep -q 'ECO route: detailed route with 0 violations and 1 shorts of tap nets to their held nets' $(TAP_NET_WORK)/route.log
	$(TAP_NET_SPLICE) --base $(TAP_NET_CASES)/patched.def --routed $(TAP_NET_WORK)/routed.def \
	    --out $(TAP_NET_WORK)/spliced.def > $(TAP_NET_WORK)/splice.log
	grep -q 'upper was held whole, keeps 9 of 9 paths of the base and gains' $(TAP_NET_WORK)/splice.log
	python3 scripts/mask_diff.py def --reference $(TAP_NET_CASES)/patched.def --candidate $(TAP_NET_WORK)/spliced.def \
	    --lef $(PLATFORM)/lef/sg13g2_tech.lef --nets $(TAP_NET_CASES)/changed.txt --held $(HELD_MASKS) > $(TAP_NET_WORK)/mask_def.log
	! $(TAP_NET_SPLICE) --base $(TAP_NET_CASES)/patched.def --routed $(TAP_NET_CASES)/routed_apart.def \
	    --out $(TAP_NET_WORK)/apart.def > $(TAP_NET_WORK)/apart.log
	grep -q 'FAIL tap net upper__tap of upper does not reach its block pin eco_tap_anchor_0' $(TAP_NET_WORK)/apart.log
	! $(TAP_NET_SPLICE) --base $(TAP_NET_CASES)/patched_tap.def --routed $(TAP_NET_WORK)/routed.def \
	    --out $(TAP_NET_WORK)/left.def > $(TAP_NET_WORK)/left.log
	grep -q 'FAIL .*left.def still names eco_tap_anchor_0, upper__tap' $(TAP_NET_WORK)/left.log
	! $(TAP_NET_SPLICE) --base $(TAP_NET_CASES)/patched.def --routed $(TAP_NET_CASES)/routed_lost.def \
	    --out $(TAP_NET_WORK)/lost.def > $(TAP_NET_WORK)/lost.log
	grep -q 'FAIL held net upper has other shapes in .*routed_lost.def than in' $(TAP_NET_WORK)/lost.log
	! $(TAP_NET_SPLICE) --base $(TAP_NET_CASES)/patched.def --routed $(TAP_NET_CASES)/routed_metal4.def \
	    --out $(TAP_NET_WORK)/metal4.def > $(TAP_NET_WORK)/metal4.log
	grep -q 'FAIL net lower gains shapes on the held layers Metal4' $(TAP_NET_WORK)/metal4.log
	grep -q 'FAIL net upper gains shapes on Metal4, Via3 through its tap' $(TAP_NET_WORK)/metal4.log
	! $(TAP_NET_SPECIAL) --nets $(TAP_NET_CASES)/moved.txt --route-nets $(TAP_NET_WORK)/moved_nets.txt \
	    --out $(TAP_NET_WORK)/moved.def > $(TAP_NET_WORK)/moved.log
	grep -q 'FAIL changed net moved has other wiring than base net moved' $(TAP_NET_WORK)/moved.log
	! $(TAP_NET_SPECIAL) --nets $(TAP_NET_CASES)/stray.txt --route-nets $(TAP_NET_WORK)/stray_nets.txt \
	    --out $(TAP_NET_WORK)/stray.def > $(TAP_NET_WORK)/stray.log
	grep -q 'FAIL changed net stray has wiring that no base net has' $(TAP_NET_WORK)/stray.log
	echo "tap-net-bad: the tap of a held net was routed and spliced, and every bad input was rejected"

# Clock skew, insertion delay and slew of the tree at both corners
CLOCK_REPORT = python3 scripts/clock_report.py --sdc constraints/func.sdc constraints/shift.sdc

clock-report: $(FLOW_DIR)/5_cts.odb
	$(call layout_script,scripts/clock_pins.tcl,CLOCK_DB=$(FLOW_DIR)/5_cts.odb CLOCK_TSV=$(REPORT_DIR)/cts_clock_pins.tsv,$(REPORT_DIR)/cts_clock_pins.log)
	$(CLOCK_REPORT) --pins $(REPORT_DIR)/cts_clock_pins.tsv | tee $(REPORT_DIR)/cts_clock.rpt

# Own checks of the final layout
# The stage slack takes sign-off's extracted parasitics when STAGE_SPEF names them, else the flow's own.
# SPARE_MAP names the map of the spares that a metal-only ECO used, so that the stage slack, fanout and
# compare point checks take the registers that those spares carry.
STAGE_SPEF ?= $(FLOW_DIR)/final.spef
SPARE_MAP ?=
SPARE_MAP_OPTION := $(if $(SPARE_MAP),--spare-map $(SPARE_MAP))
SCAN_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

check-final: check-final-floorplan check-topmetal2 check-final-fanout check-scan check-stage-slack check-final-clock \
    check-current-density

# The ECO has no floorplan of its own and is held to that of xdn
FLOORPLAN_DEF := $(or $(if $(filter xdn_eco1,$(CONFIG)),build/flow/2_scan.def),$(if $(filter xdn_fast_eco1,$(CONFIG)),build/xdn_fast_spares/flow/2_scan.def),$(FLOW_DIR)/2_scan.def)

check-final-floorplan: $(FLOW_DIR)/final.odb
	$(FLOORPLAN_CHECK) --floorplan $(FLOORPLAN_DEF) --placed $(FLOW_DIR)/final.def | tee $(REPORT_DIR)/final_floorplan.rpt

check-topmetal2: $(FLOW_DIR)/final.gds
	$(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(FLOW_DIR)/final.gds

check-final-fanout: $(FLOW_DIR)/final.odb
	python3 scripts/pipeline_fanout.py $(GRADE_OPTION) $(SPARE_MAP_OPTION) $(FLOW_DIR)/final.v | tee $(REPORT_DIR)/final_fanout.rpt

check-scan: $(FLOW_DIR)/final.odb
	$(scan_shift) --netlist $(FLOW_DIR)/final.v --liberty $(SCAN_LIBERTY) --build $(BUILD)/scan_shift

check-stage-slack: $(FLOW_DIR)/final.odb
	$(call layout_script,scripts/stage_slack.tcl,STAGE_DEF=$(FLOW_DIR)/final.def STAGE_SPEF=$(STAGE_SPEF) \
	    STAGE_TSV=$(REPORT_DIR)/final_stages.tsv,$(REPORT_DIR)/final_stages.log)
	python3 scripts/stage_slack.py $(GRADE_OPTION) $(SPARE_MAP_OPTION) $(REPORT_DIR)/final_stages.tsv \
	    | tee $(REPORT_DIR)/final_stage_slack.rpt

# Power of the spare cells and the clock tree at sign-off's workload
# SPARE_POWER_BASE may name the power table of a sign-off run of the layout without spares, to give the
# clock tree's growth as well.
SPARE_POWER_BASE ?=

.PHONY: spare-power
spare-power:
	mkdir -p $(REPORT_DIR)
	python3 scripts/spare_power.py $(SIGNOFF_DIR)/power/instances.tsv $(addprefix --base ,$(SPARE_POWER_BASE)) \
	    | tee $(REPORT_DIR)/spare_power.rpt

# Show on the ECO layout that the stage slack and fanout checks fail without the map of used spares
.PHONY: spare-map-bad
spare-map-bad: check-stage-slack check-final-fanout
	mkdir -p $(BUILD)/checks
	! python3 scripts/stage_slack.py $(GRADE_OPTION) $(REPORT_DIR)/final_stages.tsv > $(BUILD)/checks/stage_slack_no_map.log
	grep -q 'FAIL .*spare' $(BUILD)/checks/stage_slack_no_map.log
	! python3 scripts/pipeline_fanout.py $(GRADE_OPTION) $(FLOW_DIR)/final.v > $(BUILD)/checks/fanout_no_map.log
	grep -q 'FAIL .*spare' $(BUILD)/checks/fanout_no_map.log
	echo "spare-map-bad: both checks failed on the ECO layout without the map of used spares"

check-final-clock: $(FLOW_DIR)/final.odb
	$(call layout_script,scripts/clock_pins.tcl,CLOCK_DB=$(FLOW_DIR)/final.odb CLOCK_SPEF=$(FLOW_DIR)/final.spef \
	    CLOCK_TSV=$(REPORT_DIR)/final_clock_pins.tsv,$(REPORT_DIR)/final_clock_pins.log)
	$(CLOCK_REPORT) --pins $(REPORT_DIR)/final_clock_pins.tsv | tee $(REPORT_DIR)/final_clock.rpt

# Wire values of the estimate fitted to sign-off's extraction
# WIRE_EXTRACTION is the parasitics folder of a sign-off slack run on the final layout. Add
# WIRE_FIT_ARGS="--write flow/settings.tcl --run NAME" to replace the settings' values.
WIRE_EXTRACTION ?= $(BUILD)/so_slack/parasitics
WIRE_FIT_ARGS ?=

wire-fit: $(FLOW_DIR)/final.odb
	$(call layout_script,scripts/wire_estimate.tcl,ESTIMATE_DB=$(FLOW_DIR)/final.odb \
	    ESTIMATE_PREFIX=$(REPORT_DIR)/wire_estimate,$(REPORT_DIR)/wire_estimate.log)
	python3 scripts/wire_rc_fit.py --estimate $(REPORT_DIR)/wire_estimate --extracted $(WIRE_EXTRACTION) \
	    $(WIRE_FIT_ARGS) | tee $(REPORT_DIR)/wire_fit.rpt

# Feed points of the assumed chip grid
# Sign-off feeds each rail only where the chip's TopMetal2 straps cross the block's TopMetal1 straps.
# The points in the configuration must be those of the final layout's straps.
SUPPLY_FEED = python3 scripts/supply_feed.py --def $(FLOW_DIR)/final.def --config $(SIGNOFF_CONFIG)

check-supply-feed: $(FLOW_DIR)/final.odb
	$(SUPPLY_FEED)

supply-feed: $(FLOW_DIR)/final.odb
	$(SUPPLY_FEED) --write

# Current density of the supply grid
# The currents are the ones that the last whole sign-off's IR-drop analysis wrote for each segment
CURRENT_DENSITY = python3 scripts/check_current_density.py

check-current-density: $(FLOW_DIR)/final.odb
	$(CURRENT_DENSITY) $(SIGNOFF_DIR)/ir/VDD.current.csv $(SIGNOFF_DIR)/ir/VSS.current.csv \
	    --def $(FLOW_DIR)/final.def --lef $(LAYOUT_LEFS) | tee $(REPORT_DIR)/final_current_density.rpt

# Whole sign-off of the final layout, then the own checks on its extracted parasitics
SIGNOFF_JOBS := 6

# Worst setup and hold path of each timing group at slow and fast, on sign-off's parasitics
# Capture (test_mode high, scan_en low) is timed at the functional period here only, since sign-off's modes
# are func and shift.
PATH_GROUP_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C
PATH_GROUP_MODES := func shift capture

path-groups: $(FLOW_DIR)/final.odb
	mkdir -p $(REPORT_DIR)
	for mode in $(PATH_GROUP_MODES); do \
	    for pair in $(PATH_GROUP_CORNERS); do \
	        corner=$${pair%%:*}; run=$(REPORT_DIR)/path_groups_$${mode}_$$corner; \
	        $(call layout_script,scripts/path_groups.tcl,GROUP_MODE=$$mode GROUP_CORNER=$$corner \
	            GROUP_DEF=$(FLOW_DIR)/final.def GROUP_SPEF=$(SIGNOFF_DIR)/parasitics/$${pair#*:}.spef \
	            GROUP_TSV=$$run.tsv,$$run.log); \
	    done; \
	done
	awk 'FNR > 1 || NR == 1' $(foreach mode,$(PATH_GROUP_MODES),$(foreach corner,slow fast,$(REPORT_DIR)/path_groups_$(mode)_$(corner).tsv)) \
	    | column -t -s $$'\t' | tee $(REPORT_DIR)/path_groups.rpt

# Worst functional and memory test path from the bank read data, at slow on sign-off's parasitics
read-paths: $(FLOW_DIR)/final.odb
	mkdir -p $(REPORT_DIR)
	$(call layout_script,scripts/read_paths.tcl,READ_DEF=$(FLOW_DIR)/final.def \
	    READ_SPEF=$(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef READ_REPORT=$(REPORT_DIR)/read_path.rpt,$(REPORT_DIR)/read_paths.log)
	grep -E '^(read paths|FIGURE)' $(REPORT_DIR)/read_paths.log | tee $(REPORT_DIR)/read_paths.rpt

# Setup endpoints of the placement below FAILING_SLACK at the slow corner, grouped by unit and class
FAILING_SLACK ?= 0.0

.PHONY: failing-paths
failing-paths: $(FLOW_DIR)/4_place.odb
	mkdir -p $(REPORT_DIR)
	$(call layout_script,scripts/failing_paths.tcl,FAILING_DB=$< FAILING_SLACK=$(FAILING_SLACK) \
	    FAILING_TSV=$(REPORT_DIR)/failing_paths.tsv,$(REPORT_DIR)/failing_paths.log)
	python3 scripts/failing_paths.py $(REPORT_DIR)/failing_paths.tsv | tee $(REPORT_DIR)/failing_paths.rpt

# Output or memory input behind each register that sign-off's RTL comparison leaves to random cycles
compare-point-cones: $(FLOW_DIR)/final.odb
	python3 scripts/compare_point_cones.py $(GRADE_OPTION) $(SPARE_MAP_OPTION) --netlist $(FLOW_DIR)/final.v \
	    --points $(SIGNOFF_DIR)/rtl/points.txt | tee $(REPORT_DIR)/compare_point_cones.rpt

# Hold cells of the final layout, at the top and inside every module
hold-cells: $(FLOW_DIR)/final.odb
	mkdir -p $(REPORT_DIR)
	python3 scripts/hold_cells.py $(FLOW_DIR)/final.def | tee $(REPORT_DIR)/hold_cells.rpt

# Count and worst figure of each violation class of the whole sign-off run
signoff-classes:
	mkdir -p $(REPORT_DIR)
	python3 scripts/signoff_classes.py $(SIGNOFF_DIR)/report.json | tee $(REPORT_DIR)/signoff_classes.rst

# Give SIGNOFF_FLAGS=--record to renew runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS :=

# Whole sign-off and own checks of the compact derivative, in build/xdn_compact
signoff-compact:
	$(MAKE) CONFIG=xdn_compact signoff-level

# Whole sign-off and own checks of the 130 MHz grade with spare cells, in build/xdn_fast_spares, then of
# its metal-only ECO, in build/xdn_fast_eco1. The grade of release 1.4 is rebuilt and compared byte for
# byte by make release-compare.
.PHONY: signoff-fast
signoff-fast:
	$(MAKE) CONFIG=xdn_fast_spares signoff-level
	$(MAKE) CONFIG=xdn_fast_eco1 signoff-level

# make signoff rebuilds xdn and signs it off, then applies the ECO to its routed database and signs off
# the ECO layout. The checks of the RTL alone run on the released RTL for xdn and on the patched copy
# for the ECO, which also has its equivalence with the released netlist.
ifeq ($(CONFIG),xdn)
RTL_CHECKS := four-state memory-faults equivalence-frozen equivalence-release units
else ifeq ($(CONFIG),xdn_eco1)
RTL_CHECKS := four-state-eco equivalence-eco
else ifeq ($(CONFIG),xdn_fast)
RTL_CHECKS := four-state memory-faults units check-dropin
else ifeq ($(CONFIG),xdn_fast_spares)
RTL_CHECKS := four-state memory-faults units check-dropin spare-power
else ifeq ($(CONFIG),xdn_fast_eco1)
RTL_CHECKS := eco-bench four-state-eco equivalence-eco equivalence-eco-bad equivalence-final-bad spare-map-bad check-dropin
else
RTL_CHECKS := four-state memory-faults equivalence-frozen equivalence-release units
endif

signoff: signoff-level
ifeq ($(CONFIG),xdn)
	$(MAKE) CONFIG=xdn_eco1 signoff-level
endif

.PHONY: signoff-level
signoff-level: gds check-supply-feed
	status=0; signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) memory-test-power || status=1; \
	$(MAKE) check-final STAGE_SPEF=$(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef || status=1; \
	$(MAKE) equivalence-final compare-point-cones path-groups read-paths signoff-classes hold-cells || status=1; \
	$(MAKE) $(RTL_CHECKS) || status=1; exit $$status

# Power and IR drop of the memory test beside the workload's
# Sign-off times the memory test's power on the bench's +memory_test_only run. The workload's figures
# come from the whole sign-off run, or from make workload-power with WORKLOAD_POWER_DIR set to its folder.
# The grid's current density is checked again at the memory test's currents, which are the larger in
# the memory macros' supply pins.
MEMORY_TEST_RUN := +memory_test_only
MEMORY_TEST_POWER_DIR := $(BUILD)/so_memory_test_power
WORKLOAD_POWER_DIR ?= $(SIGNOFF_DIR)
POWER_COMPARE = python3 scripts/memory_test_power.py --memory-test-run $(MEMORY_TEST_RUN)

memory-test-power: gds
	signoff run $(SIGNOFF_CONFIG) --only power,ir -D power_run=$(MEMORY_TEST_RUN) --out $(MEMORY_TEST_POWER_DIR) \
	    -j $(THREADS)
	mkdir -p $(REPORT_DIR)
	$(POWER_COMPARE) --workload $(WORKLOAD_POWER_DIR)/report.json --memory-test $(MEMORY_TEST_POWER_DIR)/report.json \
	    | tee $(REPORT_DIR)/memory_test_power.rpt
	$(CURRENT_DENSITY) $(MEMORY_TEST_POWER_DIR)/ir/VDD.current.csv $(MEMORY_TEST_POWER_DIR)/ir/VSS.current.csv \
	    --def $(FLOW_DIR)/final.def --lef $(LAYOUT_LEFS) | tee $(REPORT_DIR)/memory_test_current_density.rpt

workload-power: gds
	signoff run $(SIGNOFF_CONFIG) --only power,ir --out $(BUILD)/so_workload_power -j $(THREADS)

# Show that the comparison rejects a memory test run that gave the workload's figures, and a drop that
# it cannot read
memory-test-power-bad:
	mkdir -p $(BUILD)/checks
	for report in ignored unparsed; do \
	    if $(POWER_COMPARE) --config tests/cases/memory_test_power_bad/config.toml \
	        --workload tests/cases/memory_test_power_bad/workload/report.json \
	        --memory-test tests/cases/memory_test_power_bad/$$report/report.json \
	        > $(BUILD)/checks/memory_test_power_$$report.log; then \
	        echo "memory-test-power-bad: the $$report report passed"; exit 1; fi; \
	done
	grep 'FAIL memory test: power comes from the run case=workload' $(BUILD)/checks/memory_test_power_ignored.log
	grep 'FAIL memory test: cannot read the drop of VSS' $(BUILD)/checks/memory_test_power_unparsed.log
	echo "memory-test-power-bad: the comparison failed as it should"

# Pictures
PICTURES := $(addprefix $(PICTURE_DIR)/,floorplan.png placement.png density.png congestion.png)
pictures: $(PICTURES)

$(STAMP_DIR)/pictures.hash: FORCE | $(FLOW_DIR)/3_pdn.odb $(FLOW_DIR)/4_place.odb
	@$(call content_hash,pictures,flow/pictures.tcl $(FLOW_SETTINGS) flow/views.tcl $(FLOW_DIR)/3_pdn.def $(FLOW_DIR)/4_place.def,$(PICTURE_VERSION))

$(PICTURE_DIR)/floorplan.png: $(STAMP_DIR)/pictures.hash
	$(call picture,$(FLOW_DIR)/3_pdn.def,$@,supply)

$(PICTURE_DIR)/placement.png: $(STAMP_DIR)/pictures.hash
	$(call picture,$(FLOW_DIR)/4_place.def,$@,cells)

$(PICTURE_DIR)/density.png: $(STAMP_DIR)/pictures.hash
	$(call picture,$(FLOW_DIR)/4_place.def,$@,density)

$(PICTURE_DIR)/congestion.png: $(STAMP_DIR)/pictures.hash
	$(call picture,$(FLOW_DIR)/4_place.def,$@,congestion)

# Picture of the routed layout
# Rewrite it with a palette, which keeps the README's copy near a third of the drawn size.
picture-routed: $(PICTURE_DIR)/routed.png

$(PICTURE_DIR)/routed.png: $(FLOW_DIR)/final.odb flow/pictures.tcl scripts/png_palette.py
	$(call picture,$(FLOW_DIR)/final.def,$@,cells)
	python3 scripts/png_palette.py $@

# Picture of the routed layout's cells and macros, without wires, for the README
picture-cells: $(PICTURE_DIR)/routed_cells.png

$(PICTURE_DIR)/routed_cells.png: $(FLOW_DIR)/final.odb flow/pictures.tcl scripts/png_palette.py
	$(call picture,$(FLOW_DIR)/final.def,$@,instances)
	python3 scripts/png_palette.py $@

# Picture of the ECO layout with its new cells and re-routed nets marked
picture-eco: $(PICTURE_DIR)/eco.png

$(PICTURE_DIR)/eco.png: $(FLOW_DIR)/final.odb flow/eco_picture.tcl scripts/png_palette.py
	$(call eco_picture,$(FLOW_DIR)/final.def,$@,$(FLOW_DIR)/rerouted_nets.txt,$(FLOW_DIR)/added_cells.txt)
	python3 scripts/png_palette.py $@

# Floorplan and scan check
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --settings $(FLOW_SETTINGS) --limits $(LIMITS) --lef $(LAYOUT_LEFS)

check-floorplan: $(FLOW_DIR)/4_place.odb
	$(FLOORPLAN_CHECK) --floorplan $(FLOW_DIR)/2_scan.def --placed $(FLOW_DIR)/4_place.def

# Vertical tracks across the bank rows
# Free Metal2 and Metal4 tracks over the banks, the spine and the slivers, against the nets with pins
# on both sides of each row
VERTICAL_TRACKS = python3 scripts/vertical_tracks.py --settings $(FLOW_SETTINGS) --lef $(LAYOUT_LEFS)

vertical-tracks: $(FLOW_DIR)/4_place.odb
	$(VERTICAL_TRACKS) --def $(FLOW_DIR)/4_place.def | tee $(REPORT_DIR)/vertical_tracks.rpt

# Pipeline register fanout of the placed netlist
check-fanout: $(FLOW_DIR)/4_place.odb
	python3 scripts/pipeline_fanout.py $(GRADE_OPTION) $(FLOW_DIR)/4_place.v

# Show that the check catches a die off the frozen outline, a bank turned away from the channel and a
# pin on the wrong side
check-floorplan-bad:
	mkdir -p $(BUILD)/checks
	if $(FLOORPLAN_CHECK) --floorplan tests/cases/floorplan_bad/placed.def \
	    --placed tests/cases/floorplan_bad/placed.def > $(BUILD)/checks/floorplan_bad.log; then \
	    echo "check-floorplan-bad: the bad floorplan passed"; exit 1; fi
	grep -E 'FAIL outline of ' $(BUILD)/checks/floorplan_bad.log
	grep -E 'FAIL (bank u_coef_mem/u_bank0/u_macro faces the channel|pin sides)' $(BUILD)/checks/floorplan_bad.log
	for config in xdn xdn_compact; do \
	    if python3 scripts/check_floorplan.py --settings flow/settings.tcl $$([ $$config = xdn ] || echo flow/$$config.tcl) \
	        --limits signoff/$$config.limits.toml --lef $(LAYOUT_LEFS) --floorplan tests/cases/utilization_bad/$$config.def \
	        --placed tests/cases/utilization_bad/$$config.def > $(BUILD)/checks/utilization_bad_$$config.log; then \
	        echo "check-floorplan-bad: the bad utilization of $$config passed"; exit 1; fi; \
	done
	grep -q 'FAIL starting utilization: 22.55% against 56.0% +- 0.5' $(BUILD)/checks/utilization_bad_xdn.log
	grep -q 'FAIL starting utilization: 25.67% against 64.1% +- 0.5' $(BUILD)/checks/utilization_bad_xdn_compact.log
	if python3 scripts/check_floorplan.py --settings flow/settings.tcl flow/xdn_compact.tcl \
	    --limits signoff/xdn_compact.limits.toml --lef $(LAYOUT_LEFS) --floorplan tests/cases/utilization_bad/xdn.def \
	    --placed tests/cases/utilization_bad/xdn.def > $(BUILD)/checks/outline_bad_xdn_compact.log; then \
	    echo "check-floorplan-bad: the outline of xdn passed as the derivative's"; exit 1; fi
	grep -q 'FAIL outline of .*against the frozen 2175.36 x 1447.74 um' $(BUILD)/checks/outline_bad_xdn_compact.log
	echo "check-floorplan-bad: the check failed as it should"

# Equivalence of the placed netlist with the RTL
equivalence: $(FLOW_DIR)/4_place.odb
	$(call equivalence,$(FLOW_DIR)/4_place.v,$(BUILD)/equivalence)

# Equivalence of the final netlist with the RTL
EQUIVALENCE_FINAL_NETLIST ?= $(FLOW_DIR)/final.v
EQUIVALENCE_FINAL_DIR ?= $(BUILD)/equivalence_final

equivalence-final: $(FLOW_DIR)/final.odb
	$(call equivalence,$(EQUIVALENCE_FINAL_NETLIST),$(EQUIVALENCE_FINAL_DIR))

# Equivalence of the current RTL, with the memory test held off, and release 1.0
# Each bank has 284 input pins and each line buffer 308, so 4 x 284 + 2 x 308 pins are compared.
FROZEN_COMMIT := b0e6715
FROZEN_DIR := $(BUILD)/frozen
RESET_CYCLES := 3
MEMORY_INPUT_PINS := 1752
FROZEN_BUDGET := 600
FROZEN_BIST_CLOCK_TIES := 3

equivalence-frozen:
	python3 scripts/frozen_rtl.py --commit $(FROZEN_COMMIT) --work $(FROZEN_DIR)/sources --bist-clock-ties $(FROZEN_BIST_CLOCK_TIES)
	$(call frozen_equivalence,$(FROZEN_DIR)/sources,$(FROZEN_DIR)/job)

# Equivalence of the current RTL at the released parameter values and release 1.1, memory test included
# No define is given, so every unit takes the grade package's released values. Nothing is tied, and
# every output and memory input pin is compared from reset.
RELEASE_RTL_COMMIT := fb709fe
RELEASE_RTL_DIR := $(BUILD)/release_equivalence

.PHONY: equivalence-release
equivalence-release:
	python3 scripts/frozen_rtl.py --commit $(RELEASE_RTL_COMMIT) --work $(RELEASE_RTL_DIR)/sources
	$(call release_equivalence,$(RELEASE_RTL_DIR)/sources,$(RELEASE_RTL_DIR)/job)

# Equivalence of the ECO layout's netlist, with the ECO's new logic tied off, and the released netlist
# The plan lists the input pins of the new cells that read the released logic. A changed register's
# released next state is not among them, since tying it would change the released logic.
RELEASED_NETLIST := $(if $(filter xdn_fast_eco1,$(CONFIG)),build/xdn_fast_spares/flow/final.v,build/flow/final.v)

.PHONY: equivalence-eco four-state-eco
equivalence-eco: $(FLOW_DIR)/final.odb
	$(call eco_equivalence,$(FLOW_DIR)/final.v,$(if $(filter xdn_fast_eco1,$(CONFIG)),$(SPARES_DIR)/edits.json,$(ECO_PLAN)),$(BUILD)/equivalence_eco)

# Show the proof against the base failing on a wrong tie, in a small layout whose spare flop and OR gate
# carry a new register into a base register's next state: the plan's ties pass, and tying as well the OR
# gate's input that brings the released next state must fail. On the grade's whole netlist such a
# difference lies thousands of cycles from reset, past the proof's reach.
ECO_SPARES_CASE := tests/cases/eco_equivalence_spares_bad

.PHONY: equivalence-eco-bad
equivalence-eco-bad:
	mkdir -p $(BUILD)/checks
	python3 tools/eco_equivalence.py --top xdn --golden $(ECO_SPARES_CASE)/base.v --eco $(ECO_SPARES_CASE)/eco.v \
	    --plan $(ECO_SPARES_CASE)/edits.json --work $(BUILD)/checks/eco_spares_tied --lib $(word 1,$(SLOW_LIBS)) \
	    --clock clk --reset rst_n=0 --reset-cycles 3 --box-pins 0 > $(BUILD)/checks/eco_spares_tied.log
	python3 scripts/eco_spares.py wrong-tie --edits $(ECO_SPARES_CASE)/edits.json --out $(BUILD)/checks/eco_spares_wrong_tie.json \
	    > $(BUILD)/checks/eco_spares_wrong_tie.log
	! python3 tools/eco_equivalence.py --top xdn --golden $(ECO_SPARES_CASE)/base.v --eco $(ECO_SPARES_CASE)/eco.v \
	    --plan $(BUILD)/checks/eco_spares_wrong_tie.json --work $(BUILD)/checks/eco_spares_wrong_tie \
	    --lib $(word 1,$(SLOW_LIBS)) --clock clk --reset rst_n=0 --reset-cycles 3 --box-pins 0 \
	    >> $(BUILD)/checks/eco_spares_wrong_tie.log
	grep -q 'difference at y, trace' $(BUILD)/checks/eco_spares_wrong_tie.log
	echo "equivalence-eco-bad: the proof against the base passed the plan's ties and failed on a wrong tie"

# Show the proof of the final netlist against the patched RTL failing on the final netlist with the new
# input of each rewired pin's spare tied low
# The checker finds no relation between the registers there and gives no answer, which is a failure
# of the proof; it finds no trace either, since the difference lies deep in the pipeline.
.PHONY: equivalence-final-bad
equivalence-final-bad: $(FLOW_DIR)/final.odb
	mkdir -p $(BUILD)/checks
	python3 scripts/eco_spares.py cut-new --edits $(SPARES_DIR)/edits.json --netlist $(FLOW_DIR)/final.v \
	    --out $(BUILD)/checks/final_cut.v > $(BUILD)/checks/equivalence_final_bad.log
	! $(MAKE) --no-print-directory -o spares-base equivalence-final EQUIVALENCE_FINAL_NETLIST=$(BUILD)/checks/final_cut.v \
	    EQUIVALENCE_FINAL_DIR=$(BUILD)/equivalence_final_bad >> $(BUILD)/checks/equivalence_final_bad.log 2>&1
	grep -Eq 'Verdict: (NOT-EQUIVALENT|INCONCLUSIVE)' $(BUILD)/checks/equivalence_final_bad.log
	echo "equivalence-final-bad: the final netlist with the ECO cut at its rewired pins failed the proof"

# Four-state runs of the patched copy with its own bench list
four-state-eco: $(ECO_DIR)/$(ECO_DESCRIPTION)
	python3 tools/four_state.py --all --root $(ECO_DIR) --design-file $(ECO_DESCRIPTION) --build $(ECO_DIR)/four_state

# Comparison with the releases
# Each release's commit is built from its own sources into an empty folder, and its final DEF must
# equal that of the current build of its configuration byte for byte: xdn against release 1.1, the
# compact derivative against release 1.2, the ECO against release 1.3 and the 130 MHz grade without
# spares against release 1.4. The current builds are
# brought up to date from the committed files first, so the comparison never reads a layout left from
# older sources. The release builds take the current builds' thread counts. The release 1.1 build is
# also held to the DEF sum of its run record. The GDS writer of xdn puts the build time into the
# headers, so the GDS files are compared by a layout XOR instead of a hash. The four release builds
# are independent, so make -j5 release-compare runs them beside the current builds.
RELEASES := xdn:fb709fe:1.1 xdn_compact:50847d6:1.2 xdn_eco1:4eb80a6:1.3 xdn_fast:51e625b:1.4
RELEASE_RECORDED_xdn := 2e40be0e9f33472fad5a14357a8ae13a4f4a5c01f564a7c7a31c4604066ebb21
RELEASE_DIR := build/release
RELEASE_THREADS ?= $(THREADS)
RELEASE_COMPARE = $(KLAYOUT_PYTHON) scripts/release_compare.py
RELEASE_CONFIGS := $(foreach release,$(RELEASES),$(word 1,$(subst :, ,$(release))))
release_field = $(word $(2),$(subst :, ,$(filter $(1):%,$(RELEASES))))
released_layout = build/$(if $(filter xdn,$(1)),,$(1)/)flow/final

.PHONY: release-current $(RELEASE_CONFIGS:%=release-build-%)
release-current:
	for config in $(RELEASE_CONFIGS); do $(MAKE) --no-print-directory CONFIG=$$config gds; done

$(RELEASE_CONFIGS:%=release-build-%): release-build-%:
	$(RELEASE_COMPARE) build --commit $(call release_field,$*,2) --config $* --work $(RELEASE_DIR)/$* \
	    --threads $(RELEASE_THREADS)

release-compare: release-current $(RELEASE_CONFIGS:%=release-build-%)
	status=0; \
	$(foreach config,$(RELEASE_CONFIGS),$(RELEASE_COMPARE) compare \
	    --release-name "release $(call release_field,$(config),3) ($(call release_field,$(config),2))" \
	    --current-name "the current $(config)" $(addprefix --recorded-def ,$(RELEASE_RECORDED_$(config))) \
	    --def $(RELEASE_DIR)/$(config)/$(call released_layout,$(config)).def $(call released_layout,$(config)).def \
	    --gds $(RELEASE_DIR)/$(config)/$(call released_layout,$(config)).gds $(call released_layout,$(config)).gds \
	    --report $(RELEASE_DIR)/$(config)/compare.rpt || status=1;) \
	for config in $(RELEASE_CONFIGS); do tail -n 1 $(RELEASE_DIR)/$$config/compare.rpt | sed "s/^/$$config: /"; done; \
	exit $$status

# Early sign-off of the placed layout
EARLY_DIR := $(BUILD)/so_early

early: $(FLOW_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_place.def --out $(EARLY_DIR) -j $(THREADS)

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
	python3 model/schedule.py --grade fast

cases:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# Tests of the ECO's patched model
eco-model: eco-copy
	python3 $(ECO_DIR)/model/test_model.py

# Cases of the ECO's bench, written again by the patched generator
# The ECO's bench takes the base cases unchanged and four cases that end in saturating tiles.
ECO_CASES = $(shell sed -n 's/.*"+case=\([a-z0-9_]*\).*/\1/p' $(ECO_DIR)/$(ECO_DESCRIPTION) | sort -u)
ECO_CASES_ROOT ?= tests/cases
ECO_CASES_OUT ?= $(ECO_DIR)/cases_generated

.PHONY: eco-model eco-cases
eco-cases: eco-copy
	rm -rf $(ECO_CASES_OUT)
	python3 $(ECO_DIR)/model/gen_cases.py --out $(ECO_CASES_OUT) $(ECO_CASES)
	for case in $(ECO_CASES); do \
	    diff -r -q $(ECO_CASES_ROOT)/$$case $(ECO_CASES_OUT)/$$case || { echo "eco-cases: $$case differs"; exit 1; }; \
	done

# Unit benches and the two pipeline latencies
# Each bench builds into a folder of its own, so make -j runs them side by side.
UNIT_PARTS := units-datapath units-gain-fast units-control units-dwt-fwd units-dwt-inv latency handshake

.PHONY: units $(UNIT_PARTS)
units: $(UNIT_PARTS)

units-datapath:
	python3 tests/unit/run_unit.py --build-dir $(BUILD)/units

units-gain-fast:
	python3 tests/unit/run_unit.py gain_curve --grade fast --build-dir $(BUILD)/units_fast

units-control:
	python3 tests/unit/run_control.py --seeds 1 2

units-dwt-fwd:
	sh tests/unit/run_dwt_fwd.sh

units-dwt-inv:
	python3 tests/unit/run_dwt_inv.py

latency:
	python3 scripts/measure_latency.py --build-dir $(BUILD)/units

# Stream handshakes at the pins, at the released parameters and with the speed grade's define
# A broken copy of each stream unit must fail the bench, and so must a bank compare one edge late
# in the memory fault run whose fault is in the last read.
HANDSHAKE_DIR := $(BUILD)/handshake
HANDSHAKE_BAD := tests/cases/stream_handshake_bad

.PHONY: handshake handshake-bad memory-faults-bad
handshake:
	python3 tests/unit/run_stream_handshake.py --build-dir $(HANDSHAKE_DIR)/released --jobs $(THREADS)
	python3 tests/unit/run_stream_handshake.py --build-dir $(HANDSHAKE_DIR)/fast --define XDN_GRADE_FAST --jobs $(THREADS)

handshake-bad:
	mkdir -p $(HANDSHAKE_DIR)
	! python3 tests/unit/run_stream_handshake.py --build-dir $(HANDSHAKE_DIR)/bad_out --runs queued --jobs $(THREADS) \
	    --replace rtl/axis_out.sv=$(HANDSHAKE_BAD)/axis_out.sv > $(HANDSHAKE_DIR)/bad_out.log
	grep -q 'queued: FAIL BENCH FAIL: output beat 1 repeats beat 0' $(HANDSHAKE_DIR)/bad_out.log
	! python3 tests/unit/run_stream_handshake.py --build-dir $(HANDSHAKE_DIR)/bad_in --runs queued --jobs $(THREADS) \
	    --replace rtl/axis_in.sv=$(HANDSHAKE_BAD)/axis_in.sv > $(HANDSHAKE_DIR)/bad_in.log
	grep -q 'queued: FAIL BENCH FAIL: queued pattern at beat 0: the block offers' $(HANDSHAKE_DIR)/bad_in.log
	echo "handshake-bad: both broken stream units failed the bench"

memory-faults-bad:
	mkdir -p $(BUILD)/checks
	! python3 tools/memory_faults.py --faults last_read --build $(BUILD)/checks/last_read_fault_bad --threads $(THREADS) \
	    --replace rtl/mem_test_sp.sv=tests/cases/last_read_fault_bad/mem_test_sp.sv > $(BUILD)/checks/last_read_fault_bad.log
	grep -Eq '^last_read +MISS +MISS +MISS +MISS +caught +caught$$' $(BUILD)/checks/last_read_fault_bad.log
	echo "memory-faults-bad: the late bank compare missed the last read's fault in every bank"

# Proofs that surviving mutants change no output
# Each proof runs on one thread, so they run side by side on the job's threads, longest first.
PROOFS := level1_first_step level1_columns level2_columns level3_flush fifo_order queue_level_shift queue_level_shift_fast bank_row_mask \
    ref_short_reset word_buffer_fill input_queue_empty

proofs:
	mkdir -p $(BUILD)/proofs
	rm -f $(PROOFS:%=$(BUILD)/proofs/%.log)
	printf '%s\n' $(PROOFS) | xargs -P $(THREADS) -I {} sh -c \
	    'sby -f -d $(BUILD)/proofs/{} tests/unit/{}.sby > $(BUILD)/proofs/{}.log 2>&1; tail -n 1 $(BUILD)/proofs/{}.log'
	for proof in $(PROOFS); do \
	    grep -q 'DONE (PASS, rc=0)' $(BUILD)/proofs/$$proof.log || { echo "proofs: $$proof did not pass"; exit 1; }; \
	done

# Top-level bench, mutants and the four-state reset check
FUNCTION_DIR := $(BUILD)/so_function

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(FUNCTION_DIR) -j $(THREADS)

# Proof that the plan's netlist, which is the released netlist with the plan applied, equals the
# patched RTL, before any layout work
eco-plan-proof: $(ECO_PLAN)
	$(call equivalence,$(ECO_PLAN_DIR)/eco.v,$(ECO_PLAN_DIR)/proof)

four-state:
	python3 tools/four_state.py --all --design-file $(DESIGN_FILE) --build $(BUILD)/four_state

# Memory test on memories with one injected fault, every fault kind in every memory
# Each fault runs once against its own fail bit, which must pass, and once against a clean result,
# which must fail.
memory-faults:
	python3 tools/memory_faults.py --build $(BUILD)/memory_faults --threads $(THREADS) --design $(DESIGN_FILE)

# Own checks against their deliberately bad inputs
INTERFACE_CHECKS := lb_write_back_first lb_write_gap bank_reference_first bank_write_before_inverse bank_read_written \
    blend_pass_closed blend_pass_open noise_swap_settled config_idle in_held_ready_low in_padding_ready_low \
    in_reference_row_ready

# A map of used spares: right, cut short, naming a flop that is missing or one that is no spare
SPARE_CASE := tests/cases/spare_map_bad


# Longer checks against bad inputs, in targets of their own so that make -j runs them side by side
.PHONY: control-bad proofs-bad equivalence-frozen-bad equivalence-release-bad eco-cases-bad
control-bad:
	mkdir -p $(BUILD)/checks
	python3 tests/unit/run_control.py coef_mem --bad-only --build-dir $(BUILD)/checks/control > $(BUILD)/checks/coef_mem_bad.log
	grep -q 'bad stimulus queue4 tripped its assertion' $(BUILD)/checks/coef_mem_bad.log

proofs-bad:
	mkdir -p $(BUILD)/checks
	for proof in $(PROOFS); do \
	    ! sby -f -d $(BUILD)/checks/proof_bad_$$proof tests/cases/proof_bad/$$proof.sby > $(BUILD)/checks/proof_bad_$$proof.log 2>&1 || exit 1; \
	    grep -q 'DONE (FAIL, rc=2)' $(BUILD)/checks/proof_bad_$$proof.log || exit 1; \
	done

equivalence-frozen-bad:
	mkdir -p $(BUILD)/checks
	for change in bist_enable hold_polarity; do \
	    python3 scripts/frozen_rtl.py --commit $(FROZEN_COMMIT) --work $(BUILD)/checks/frozen_$$change/sources \
	        --bist-clock-ties $(FROZEN_BIST_CLOCK_TIES) --change tests/cases/frozen_bad/$$change.patch \
	        > $(BUILD)/checks/frozen_$$change.log || exit 1; \
	    if ($(call frozen_equivalence,$(BUILD)/checks/frozen_$$change/sources,$(BUILD)/checks/frozen_$$change/job)) \
	        >> $(BUILD)/checks/frozen_$$change.log; then echo "checks-bad: $$change passed the frozen equivalence"; exit 1; fi; \
	done
	grep -q 'difference at u_dwt_.*B_BIST_EN, trace' $(BUILD)/checks/frozen_bist_enable.log
	grep -q 'difference at s_axis_tready, trace' $(BUILD)/checks/frozen_hold_polarity.log

equivalence-release-bad:
	mkdir -p $(BUILD)/checks
	python3 scripts/frozen_rtl.py --commit $(RELEASE_RTL_COMMIT) --work $(BUILD)/checks/release_background/sources \
	    --change tests/cases/release_equivalence_bad/background.patch > $(BUILD)/checks/release_background.log
	if ($(call release_equivalence,$(BUILD)/checks/release_background/sources,$(BUILD)/checks/release_background/job)) \
	    >> $(BUILD)/checks/release_background.log; then echo "checks-bad: background passed the release equivalence"; exit 1; fi
	grep -q 'difference at u_.*_BIST_DIN\[[0-9]*\], trace' $(BUILD)/checks/release_background.log

# The make inside takes the ECO's copy as it stands, so that it writes no stamp beside this make.
eco-cases-bad: eco-copy
	rm -rf $(BUILD)/checks/eco_cases_bad && mkdir -p $(BUILD)/checks/eco_cases_bad
	cp -r tests/cases/. $(BUILD)/checks/eco_cases_bad/
	sed -i '4098s/^20100$$/20000/' $(BUILD)/checks/eco_cases_bad/noise_saturated/expected.hex
	! $(MAKE) --no-print-directory --assume-old=$(ECO_DIR)/design.json eco-cases ECO_CASES_ROOT=$(BUILD)/checks/eco_cases_bad \
	    ECO_CASES_OUT=$(BUILD)/checks/eco_cases_bad_generated > $(BUILD)/checks/eco_cases_bad.log 2>&1
	grep -q 'eco-cases: noise_saturated differs' $(BUILD)/checks/eco_cases_bad.log

checks-bad: check-floorplan-bad memory-test-power-bad handshake-bad memory-faults-bad control-bad proofs-bad \
    equivalence-frozen-bad equivalence-release-bad eco-cases-bad scripts-bad
	echo "checks-bad: every own check rejected its bad input"

# Project scripts, the interface checks and the equivalence jobs of the ECO against their bad inputs
.PHONY: scripts-bad
scripts-bad:
	mkdir -p $(BUILD)/checks
	! python3 scripts/stage_slack.py tests/cases/stage_slack_bad/stages.tsv > $(BUILD)/checks/stage_slack_bad.log
	! python3 scripts/stage_slack.py --grade fast tests/cases/stage_slack_grade_bad/stages.tsv \
	    > $(BUILD)/checks/stage_slack_grade_bad.log
	grep -q "FAIL the arithmetic stages' worst slacks spread over 1.600 ns" $(BUILD)/checks/stage_slack_grade_bad.log
	! python3 scripts/stage_slack.py --grade released tests/cases/stage_slack_grade_bad/stages.tsv \
	    > $(BUILD)/checks/stage_slack_grade_released.log
	grep -q 'FAIL the released grade has no stage blend_s5, stab_s7' $(BUILD)/checks/stage_slack_grade_released.log
	! python3 scripts/pipeline_fanout.py tests/cases/fanout_bad/netlist.v > $(BUILD)/checks/fanout_bad.log
	grep -q 'FAIL 1 register outputs exceed 24 leaf loads' $(BUILD)/checks/fanout_bad.log
	! python3 scripts/pipeline_fanout.py --grade fast tests/cases/fanout_grade_bad/netlist.v > $(BUILD)/checks/fanout_grade_bad.log
	grep -q 'FAIL no register of blend_s5 in the fast grade' $(BUILD)/checks/fanout_grade_bad.log
	grep -q '30  u_axis_in/pin_valid' $(BUILD)/checks/fanout_grade_bad.log
	grep -q 'FAIL 1 register outputs exceed 24 leaf loads' $(BUILD)/checks/fanout_grade_bad.log
	python3 scripts/stage_slack.py --grade fast --spare-map $(SPARE_CASE)/map.json $(SPARE_CASE)/stages.tsv \
	    > $(BUILD)/checks/stage_slack_spares.log
	grep -q 'u_stabilizer/stab_s7_saturated  *spare_stab_flop5  *stab_s7  *0.100' $(BUILD)/checks/stage_slack_spares.log
	grep -q 'FIGURE stage_slack_spread_ns 0.400' $(BUILD)/checks/stage_slack_spares.log
	! python3 scripts/stage_slack.py --grade fast $(SPARE_CASE)/stages.tsv > $(BUILD)/checks/stage_slack_spares_unmapped.log
	grep -q 'FAIL spare flop spare_stab_flop5 drives the pipeline register net u_stabilizer/stab_s7_saturated, and no spare map' \
	    $(BUILD)/checks/stage_slack_spares_unmapped.log
	! python3 scripts/stage_slack.py --grade fast --spare-map $(SPARE_CASE)/map_unknown.json $(SPARE_CASE)/stages.tsv \
	    > $(BUILD)/checks/stage_slack_spares_unknown.log
	grep -q 'FAIL the spare map names spare_stab_flop9, which is not a spare flop of the layout' \
	    $(BUILD)/checks/stage_slack_spares_unknown.log
	! python3 scripts/stage_slack.py --grade fast --spare-map $(SPARE_CASE)/map_cut.json $(SPARE_CASE)/stages.tsv \
	    > $(BUILD)/checks/stage_slack_spares_cut.log
	grep -q 'FAIL cannot read the spare map .*map_cut.json' $(BUILD)/checks/stage_slack_spares_cut.log
	python3 scripts/pipeline_fanout.py --grade fast --spare-map $(SPARE_CASE)/map.json $(SPARE_CASE)/netlist.v \
	    > $(BUILD)/checks/fanout_spares.log
	grep -q '3  u_stabilizer/stab_s7_saturated on spare_stab_flop5/Q$$' $(BUILD)/checks/fanout_spares.log
	! python3 scripts/pipeline_fanout.py --grade fast $(SPARE_CASE)/netlist.v > $(BUILD)/checks/fanout_spares_unmapped.log
	grep -q 'FAIL spare flop spare_stab_flop5 drives the pipeline register net u_stabilizer/stab_s7_saturated, and no spare map' \
	    $(BUILD)/checks/fanout_spares_unmapped.log
	! python3 scripts/pipeline_fanout.py --grade fast --spare-map $(SPARE_CASE)/map_not_spare.json $(SPARE_CASE)/netlist.v \
	    > $(BUILD)/checks/fanout_spares_not_spare.log
	grep -qF 'names u_tile_ctrl/tile_saturated[0]$$_DFF_PP0_, which is not a spare' $(BUILD)/checks/fanout_spares_not_spare.log
	! python3 scripts/pipeline_fanout.py --grade fast --spare-map $(SPARE_CASE)/map_unknown.json $(SPARE_CASE)/netlist.v \
	    > $(BUILD)/checks/fanout_spares_unknown.log
	grep -q 'FAIL the spare map names spare_stab_flop9, which the netlist does not hold' $(BUILD)/checks/fanout_spares_unknown.log
	! python3 scripts/eco_plan.py --released tests/cases/eco_plan_bad/released.v --revised tests/cases/eco_plan_bad/revised.v \
	    --lib $(word 1,$(SLOW_LIBS)) --expect u_core/held_c --expect u_core/out_y --work $(BUILD)/checks/eco_plan_bad \
	    --plan $(BUILD)/checks/eco_plan_bad/plan.json --report $(BUILD)/checks/eco_plan_bad/report.txt \
	    --netlist $(BUILD)/checks/eco_plan_bad/eco.v > $(BUILD)/checks/eco_plan_bad.log
	grep -qF 'FAIL register u_core/held_a$$_DFF_PP0_ changed its next state and is not expected' \
	    $(BUILD)/checks/eco_plan_bad.log
	! $(CLOCK_REPORT) --pins tests/cases/clock_pins_bad/pins.tsv > $(BUILD)/checks/clock_pins_bad.log
	grep -q 'FAIL func_slow: u_bank0/u_macro/A_BIST_CLK is 15.0 ps from u_bank0/u_macro/A_CLK' $(BUILD)/checks/clock_pins_bad.log
	grep -q 'FAIL func_slow: u_line/u_macro/B_BIST_CLK is not on the clock network' $(BUILD)/checks/clock_pins_bad.log
	python3 tests/cases/wire_rc_fit_bad/make_case.py $(BUILD)/checks/wire_rc_fit_bad
	! python3 scripts/wire_rc_fit.py --estimate $(BUILD)/checks/wire_rc_fit_bad/estimate \
	    --extracted $(BUILD)/checks/wire_rc_fit_bad/extracted > $(BUILD)/checks/wire_rc_fit_bad.log
	grep -q 'FAIL slow: 1 estimated nets are not in the extraction, first clknet_1_0_clk' $(BUILD)/checks/wire_rc_fit_bad.log
	! python3 scripts/measure_latency.py --logs tests/cases/latency_bad > $(BUILD)/checks/latency_bad.log
	! python3 scripts/measure_latency.py --logs tests/cases/latency_grade_bad --grade fast > $(BUILD)/checks/latency_grade_bad.log
	grep -q 'stabilizer: FAIL, 6 cycles where the fast grade takes 7' $(BUILD)/checks/latency_grade_bad.log
	! python3 tools/four_state.py --design tests/cases/four_state_bad/xdn.sv --build $(BUILD)/checks/four_state_bad \
	    > $(BUILD)/checks/four_state_bad.log
	! $(FLOORPLAN_CHECK) --floorplan tests/cases/aspect_bad/placed.def --placed tests/cases/aspect_bad/placed.def \
	    > $(BUILD)/checks/aspect_bad.log
	grep -q 'FAIL aspect ratio' $(BUILD)/checks/aspect_bad.log
	! $(KLAYOUT_PYTHON) scripts/check_topmetal2.py tests/cases/topmetal2_bad/layout.txt > $(BUILD)/checks/topmetal2_bad.log
	grep -q 'FAIL 1 shapes on TopMetal2' $(BUILD)/checks/topmetal2_bad.log
	! $(scan_shift) --netlist tests/cases/scan_bad/netlist.v --liberty $(SCAN_LIBERTY) --build $(BUILD)/checks/scan_bad \
	    > $(BUILD)/checks/scan_bad.log
	grep -q 'SCAN MISMATCH chain 5 is shorter' $(BUILD)/checks/scan_bad.log
	! python3 scripts/compare_point_cones.py --netlist tests/cases/cones_bad/netlist.v \
	    --points tests/cases/cones_bad/points.txt > $(BUILD)/checks/cones_bad.log
	grep -q 'FAIL register u_blend.dead reaches no output or memory input' $(BUILD)/checks/cones_bad.log
	python3 scripts/compare_point_cones.py --grade released --netlist tests/cases/cones_grade_bad/netlist.v \
	    --points tests/cases/cones_grade_bad/points.txt > $(BUILD)/checks/cones_grade_released.log
	! python3 scripts/compare_point_cones.py --grade fast --netlist tests/cases/cones_grade_bad/netlist.v \
	    --points tests/cases/cones_grade_bad/points.txt > $(BUILD)/checks/cones_grade_bad.log
	grep -qF 'FAIL register blend_curve_index[0] reaches no output or memory input' $(BUILD)/checks/cones_grade_bad.log
	python3 scripts/compare_point_cones.py --grade fast --spare-map $(SPARE_CASE)/map.json --netlist $(SPARE_CASE)/netlist.v \
	    --points $(SPARE_CASE)/points.txt > $(BUILD)/checks/cones_spares.log
	grep -q 'u_stabilizer.stab_s7_saturated  *output q' $(BUILD)/checks/cones_spares.log
	grep -q 'u_tile_ctrl.tile_saturated  *output q' $(BUILD)/checks/cones_spares.log
	! python3 scripts/compare_point_cones.py --grade fast --netlist $(SPARE_CASE)/netlist.v \
	    --points $(SPARE_CASE)/points.txt > $(BUILD)/checks/cones_spares_unmapped.log 2>&1
	grep -q 'FAIL register u_stabilizer.stab_s7_saturated is not in the netlist' $(BUILD)/checks/cones_spares_unmapped.log
	! python3 scripts/compare_point_cones.py --grade fast --spare-map $(SPARE_CASE)/map_unknown.json --netlist $(SPARE_CASE)/netlist.v \
	    --points $(SPARE_CASE)/points.txt > $(BUILD)/checks/cones_spares_unknown.log 2>&1
	grep -q 'FAIL the spare map names spare_stab_flop9, which the netlist does not hold' $(BUILD)/checks/cones_spares_unknown.log
	! python3 scripts/supply_feed.py --def tests/cases/supply_feed_bad/layout.def \
	    --config tests/cases/supply_feed_bad/config.toml > $(BUILD)/checks/supply_feed_bad.log
	grep -q 'FAIL the feed points in .* differ' $(BUILD)/checks/supply_feed_bad.log
	! $(VERTICAL_TRACKS) --def tests/cases/vertical_tracks_bad/crossing.def > $(BUILD)/checks/vertical_tracks_bad.log
	grep -q 'FAIL lower bank row: 7 crossing nets on 6 free vertical tracks' $(BUILD)/checks/vertical_tracks_bad.log
	grep -v u_bank3 tests/cases/vertical_tracks_bad/crossing.def > $(BUILD)/checks/vertical_tracks_three_banks.def
	! $(VERTICAL_TRACKS) --def $(BUILD)/checks/vertical_tracks_three_banks.def > $(BUILD)/checks/vertical_tracks_three_banks.log
	grep -q 'holds 3 banks of .*, not four' $(BUILD)/checks/vertical_tracks_three_banks.log
	$(call interface_checks_bad,$(BUILD)/checks/interface_checks_bad.log)
	for check in $(INTERFACE_CHECKS); do \
	    grep -q "[.]$$check$$" $(BUILD)/checks/interface_checks_bad.log || { echo "checks-bad: $$check did not fail"; exit 1; }; \
	done
	! $(CURRENT_DENSITY) tests/cases/current_density_bad/over/VDD.current.csv \
	    --def tests/cases/current_density_bad/design.def --lef $(LAYOUT_LEFS) > $(BUILD)/checks/current_density_bad.log
	grep -q 'FAIL Metal1 of VDD over the limit: 1.36364 mA/um' $(BUILD)/checks/current_density_bad.log
	! $(CURRENT_DENSITY) tests/cases/current_density_bad/unmatched/VDD.current.csv \
	    --def tests/cases/current_density_bad/design.def --lef $(LAYOUT_LEFS) > $(BUILD)/checks/current_density_unmatched.log
	grep -q 'FAIL unmatched segment VDD (1043.800, 185.220) Metal2' $(BUILD)/checks/current_density_unmatched.log
	for mode in func capture; do \
	    if ($(call layout_script,scripts/path_groups.tcl,GROUP_MODE=$$mode GROUP_CORNER=slow \
	        GROUP_DEF=tests/cases/path_groups_bad/xdn.def GROUP_SPEF=tests/cases/path_groups_bad/xdn.spef \
	        GROUP_TSV=$(BUILD)/checks/path_groups_bad_$$mode.tsv,$(BUILD)/checks/path_groups_bad_$$mode.log)); then \
	        echo "checks-bad: a layout without memories passed the $$mode path groups"; exit 1; fi; \
	    grep -q 'FAIL path groups: reg2mem has no start or end points' $(BUILD)/checks/path_groups_bad_$$mode.log || exit 1; \
	done
	! python3 scripts/spef_nets.py correlate --flow tests/cases/spef_nets_bad/flow.spef \
	    --signoff tests/cases/spef_nets_bad/signoff.spef > $(BUILD)/checks/spef_correlate_bad.log
	grep -q 'FAIL 1 nets of .* are not in' $(BUILD)/checks/spef_correlate_bad.log
	! python3 scripts/spef_nets.py select --spef tests/cases/spef_nets_bad/flow.spef --nets tests/cases/spef_nets_bad/nets.txt \
	    --cap-scale 1.12 --res-scale 1 --out $(BUILD)/checks/spef_select_bad.spef > $(BUILD)/checks/spef_select_bad.log
	grep -q 'FAIL 1 nets are not in .*, first third' $(BUILD)/checks/spef_select_bad.log
	if ($(call layout_script,scripts/read_paths.tcl,READ_DEF=tests/cases/path_groups_bad/xdn.def \
	    READ_SPEF=tests/cases/path_groups_bad/xdn.spef READ_REPORT=$(BUILD)/checks/read_paths_bad.rpt,$(BUILD)/checks/read_paths_bad.log)); then \
	    echo "checks-bad: a layout without memories passed the read paths"; exit 1; fi
	grep -q 'read paths: found 0 bank read pins, not 256' $(BUILD)/checks/read_paths_bad.log
	! python3 scripts/signoff_classes.py tests/cases/signoff_classes_bad/report.json > $(BUILD)/checks/signoff_classes_bad.log
	grep -q 'FAIL no antenna section' $(BUILD)/checks/signoff_classes_bad.log
	! python3 scripts/hold_cells.py tests/cases/hold_cells_bad/layout.def > $(BUILD)/checks/hold_cells_bad.log
	grep -q 'FAIL .*COMPONENTS declares 3 but lists 2' $(BUILD)/checks/hold_cells_bad.log
	! $(KLAYOUT_PYTHON) scripts/check_abstract.py --lef tests/cases/abstract_bad/abstract.lef \
	    --def tests/cases/abstract_bad/placed.def --settings flow/settings.tcl --gds tests/cases/abstract_bad/layout.txt \
	    --layer-map $(LAYER_MAP) > $(BUILD)/checks/abstract_bad.log
	grep -q 'FAIL Metal3 obstruction covers pins' $(BUILD)/checks/abstract_bad.log
	grep -q 'FAIL Metal4 is open outside the pins' $(BUILD)/checks/abstract_bad.log
	grep -q 'FAIL supply pin VDD is not on TopMetal1' $(BUILD)/checks/abstract_bad.log
	grep -q 'FAIL the LEF has shapes on TopMetal2' $(BUILD)/checks/abstract_bad.log
	grep -q 'FAIL GDS extent' $(BUILD)/checks/abstract_bad.log
	grep -q 'FAIL 1 pins have no label' $(BUILD)/checks/abstract_bad.log
	! python3 scripts/check_netlist.py --netlist tests/cases/netlist_bad/handoff.v --layout tests/cases/netlist_bad/layout.def \
	    --config tests/cases/netlist_bad/signoff.toml --run tests/cases/netlist_bad/run > $(BUILD)/checks/netlist_bad.log
	grep -q 'FAIL module xdn: instance .u_chain/flop0 differs' $(BUILD)/checks/netlist_bad.log
	! python3 scripts/model_harness.py compare --flat tests/cases/model_bad/flat.tsv --model tests/cases/model_bad/model.tsv \
	    > $(BUILD)/checks/model_bad.log
	grep -q 'FAIL s_axis_tvalid hold' $(BUILD)/checks/model_bad.log
	grep -q 'FAIL s_axis_tdata\[9\] hold: .* optimistic by 0.0150 ns' $(BUILD)/checks/model_bad.log
	grep -q 'FAIL s_axis_tdata\[8\] setup: .* pessimistic by 0.2500 ns' $(BUILD)/checks/model_bad.log
	! python3 scripts/scan_chains.py --netlist tests/cases/scan_chains_bad/netlist.v --sdc tests/cases/scan_chains_bad/shift.sdc \
	    --chains 2 --out $(BUILD)/checks/scan_chains_bad.txt > $(BUILD)/checks/scan_chains_bad.log
	grep -q 'FAIL 1 scan flops are in no chain' $(BUILD)/checks/scan_chains_bad.log
	! python3 scripts/check_headers.py tests/cases/headers_bad > $(BUILD)/checks/headers_bad.log
	grep -q 'FAIL xdn.v names no generator' $(BUILD)/checks/headers_bad.log
	! $(RELEASE_COMPARE) compare --def tests/cases/release_compare_bad/release.def tests/cases/release_compare_bad/current.def \
	    --gds tests/cases/release_compare_bad/release.txt tests/cases/release_compare_bad/current.txt \
	    > $(BUILD)/checks/release_compare_bad.log
	grep -q 'FAIL DEF differs at line 9' $(BUILD)/checks/release_compare_bad.log
	grep -q 'FAIL XOR on layer 8/0 has 2 shapes' $(BUILD)/checks/release_compare_bad.log
	grep -q 'FAIL labels on layer 10/25 differ in 2 places' $(BUILD)/checks/release_compare_bad.log
	printf 'not a layout\n' > $(BUILD)/checks/release_compare_unreadable.gds
	! $(RELEASE_COMPARE) compare --def tests/cases/release_compare_bad/release.def tests/cases/release_compare_bad/release.def \
	    --gds tests/cases/release_compare_bad/release.txt $(BUILD)/checks/release_compare_unreadable.gds \
	    > $(BUILD)/checks/release_compare_unreadable.log
	grep -q 'FAIL cannot read the current GDS' $(BUILD)/checks/release_compare_unreadable.log
	! $(RELEASE_COMPARE) compare --def tests/cases/release_compare_bad/release.def $(BUILD)/checks/no_such.def \
	    --gds tests/cases/release_compare_bad/release.txt tests/cases/release_compare_bad/release.txt \
	    > $(BUILD)/checks/release_compare_missing.log
	grep -q 'FAIL missing .*no_such.def' $(BUILD)/checks/release_compare_missing.log
	! $(RELEASE_COMPARE) compare --def tests/cases/release_compare_bad/release.def tests/cases/release_compare_bad/release.def \
	    --gds tests/cases/release_compare_bad/release.txt tests/cases/release_compare_bad/release.txt \
	    --recorded-def $$(sha256sum tests/cases/release_compare_bad/current.def | cut -d ' ' -f 1) \
	    > $(BUILD)/checks/release_compare_recorded.log
	grep -q "FAIL the release build's DEF differs from the recorded release" $(BUILD)/checks/release_compare_recorded.log
	! python3 scripts/eco_plan_check.py --plan tests/cases/eco_plan_bad/eco_plan.json > $(BUILD)/checks/eco_plan_check_bad.log 2>&1
	grep -q 'new net eco1_hit has no driver' $(BUILD)/checks/eco_plan_check_bad.log
	python3 tools/eco_equivalence.py --top xdn --golden tests/cases/eco_equivalence_bad/released.v \
	    --eco tests/cases/eco_equivalence_bad/eco.v --plan tests/cases/eco_equivalence_bad/plan.json \
	    --work $(BUILD)/checks/eco_equivalence_tied --lib $(word 1,$(SLOW_LIBS)) --clock clk --reset rst_n=0 \
	    --reset-cycles 3 --box-pins 0 > $(BUILD)/checks/eco_equivalence_tied.log
	! python3 tools/eco_equivalence.py --top xdn --golden tests/cases/eco_equivalence_bad/released.v \
	    --eco tests/cases/eco_equivalence_bad/eco.v --plan tests/cases/eco_equivalence_bad/plan.json --no-ties \
	    --work $(BUILD)/checks/eco_equivalence_bad --lib $(word 1,$(SLOW_LIBS)) --clock clk --reset rst_n=0 \
	    --reset-cycles 3 --box-pins 0 > $(BUILD)/checks/eco_equivalence_bad.log
	grep -q 'difference at y, trace' $(BUILD)/checks/eco_equivalence_bad.log
	! python3 scripts/failing_paths.py tests/cases/failing_paths_bad/failing.tsv > $(BUILD)/checks/failing_paths_bad.log
	grep -q 'FAIL .*line 3: cannot read' $(BUILD)/checks/failing_paths_bad.log
	! python3 scripts/pin_placement.py --def tests/cases/pin_placement_bad/layout.def --name "a bad layout" \
	    --out $(BUILD)/checks/pin_placement_bad.tcl > $(BUILD)/checks/pin_placement_bad.log
	grep -q 'FAIL cannot read the pin entry' $(BUILD)/checks/pin_placement_bad.log
	echo "scripts-bad: every script rejected its bad input"

# The ECO's bench on its patched copy: the patch applies, and every run passes
ECO_BENCH_DIR := $(ECO_DIR)/so_bench

.PHONY: eco-bench
eco-bench: eco-copy
	signoff run $(ECO_SIGNOFF) --only lock,design,bench --out $(ECO_BENCH_DIR) -j $(THREADS)

# Everything that CI runs
# CI places and proves the 130 MHz grade, whose RTL is the one that changes, and runs its bench,
# four-state runs and memory faults; its mutants run in make signoff-fast. xdn and the compact derivative build from release 1.1's sources and the ECO
# from release 1.3's, so their layouts, the mutants and four-state runs of xdn, and the ECO's bench
# and four-state runs are left to make signoff, make signoff-compact and make release-compare.
# The cases are written first, because the benches read them. The other parts then run side by side,
# TEST_JOBS at a time and longest first, each in folders of its own and the grade's in build/xdn_fast.
# Every part runs even after one has failed, and make names each failed part at the end.
TEST_JOBS ?= 8
TEST_PARTS := proofs test-fast checks-bad units bench-only equivalence-frozen equivalence-release memory-faults \
    eco-model eco-cases model

.PHONY: test
test:
	status=0; \
	$(MAKE) --no-print-directory cases || status=1; \
	$(MAKE) --no-print-directory -j $(TEST_JOBS) --keep-going --output-sync=target $(TEST_PARTS) || status=1; \
	if [ $$status = 0 ]; then echo "test: every part passed"; else echo "test: FAIL, see the parts named above"; fi; \
	exit $$status

# The released configuration's bench and coverage, without its mutants
.PHONY: bench-only
bench-only:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out $(FUNCTION_DIR) -j $(THREADS)

# The grade's bench and coverage, four-state runs, memory faults, placement and proof. The grade's
# mutants are left to make signoff-fast.
.PHONY: test-fast
test-fast:
	$(MAKE) CONFIG=xdn_fast bench-only four-state memory-faults ci

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(PICTURE_DIR) $(STAMP_DIR) $(BUILD)/checks $(BUILD)/equivalence $(EARLY_DIR) \
	    $(BUILD)/scan_shift $(HANDOFF_DIR)
