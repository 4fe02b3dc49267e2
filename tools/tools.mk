# Tool calls of the flow

GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck
PICTURER := openroad

SYNTH_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
LAYOUT_VERSION := $(shell $(LAYPNR) --version 2>/dev/null)
PICTURE_VERSION := $(shell $(PICTURER) -version 2>/dev/null | tail -1)

# Cell views of the flow platform and memory views of the kit, as flow/views.tcl takes them
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
MEMORIES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACROS:%=$(MEMORIES)/lib/%_slow_1p08V_125C.lib)
LAYOUT_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(MACROS:%=$(MEMORIES)/lef/%.lef)

# Progress lines that the flow's own scripts print, and the tools' errors
PROGRESS := /^(Floorplan|Scan: [0-9]|Scan: chain|Power|Placement|Clock tree|Routing|ECO|Final|Views):|GRT-90(10|11)|ERROR|^Error/p

# Synthesize the netlist, its reports and the stages for the equivalence check
define synthesize
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_SDC=$(FUNC_SDC) THREADS=$(THREADS) \
	    $(GATESYN) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log | sed -nE '/FLOW-040|ERROR|^Error/p'
endef

# Run one layout stage script in the router's session, on the threads of the third argument if given
# A constraint that names nothing only warns there, so the log is searched for it afterwards.
define layout_step
	mkdir -p $(FLOW_DIR) $(REPORT_DIR)
	FLOW_DIR=$(FLOW_DIR) REPORT_DIR=$(REPORT_DIR) SYNTH_NETLIST=$(NETLIST) \
	    $(LAYPNR) -exit -no_splash -threads $(or $(3),$(THREADS)) $(1) 2>&1 | tee $(2) | sed -nE '$(PROGRESS)'
	if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(2); then \
	    echo "$(1): a constraint names nothing"; exit 1; fi
endef

# Run a project script in the router's session; the first argument is the script, the second its
# environment, the third the log
define layout_script
	$(2) $(LAYPNR) -exit -no_splash -threads $(THREADS) $(1) > $(3) 2>&1 || { tail -5 $(3); exit 1; }
endef

# Shift random bits through every scan chain of a netlist in the simulator
scan_shift := python3 tools/scan_shift.py

# Drive the interface checks with bad stimuli in the simulator, which must fail; the argument is the log
define interface_checks_bad
	! poppy sim --top xdn_checks_bad_tb --threads $(THREADS) tb/xdn_checks.sv \
	    tests/cases/checks_bad/xdn_checks_bad_tb.sv > $(1) 2>&1
endef

# Draw a DEF with the open tools in the view that the third argument names
define picture
	mkdir -p $(dir $(2))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_VIEW=$(3) \
	    $(PICTURER) -no_init -no_splash -exit flow/pictures.tcl > $(basename $(2)).log 2>&1
endef

# Prove a netlist equal to the RTL with the scan ports set aside
# Registers whose reset value is 1 are held inverted in flops with a clear, since the kit has no
# plain flop with a set, and the checker's pulse rule cannot pair them: the job turns that rule off.
define equivalence
	python3 tools/eqcheck_job.py --top $(TOP) --netlist $(1) --stages $(SYNTH_DIR)/stages --work $(2) \
	    $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --clock clk --remove-port scan_out --constant scan_en=0 \
	    --no-control-rule --budget $(EQUIVALENCE_BUDGET) --threads $(THREADS) \
	    $(foreach name,$(RTL_DEFINES),--define $(name)) $(RTL_FILES)
	cd $$(realpath $(2)); status=0; $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; tail -2 run.log; exit $$status
endef

# Prove the current RTL with the memory test held off equal to the frozen release; the first
# argument is the folder with frozen/rtl and current/rtl, the second the job folder
define frozen_equivalence
	python3 tools/frozen_equivalence.py --top $(TOP) --frozen $(1)/frozen/rtl --current $(1)/current/rtl --work $(2) \
	    $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --clock clk --reset rst_n=0 --reset-cycles $(RESET_CYCLES) \
	    --tie mbist_run=0 --leave-out mbist_done --leave-out mbist_fail --box-pins $(MEMORY_INPUT_PINS) \
	    --budget $(FROZEN_BUDGET) --threads $(THREADS)
endef

# Prove the current RTL at the released parameter values equal to release 1.1 from reset, with the
# memory test free; the first argument is the folder with frozen/rtl and current/rtl, the second the
# job folder
define release_equivalence
	python3 tools/frozen_equivalence.py --top $(TOP) --frozen $(1)/frozen/rtl --current $(1)/current/rtl --work $(2) \
	    $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --clock clk --reset rst_n=0 --reset-cycles $(RESET_CYCLES) \
	    --box-pins $(MEMORY_INPUT_PINS) --budget $(FROZEN_BUDGET) --threads $(THREADS)
endef

# Repair the routed layout in rounds on sign-off's extraction of each round's layout
# A round that finds the layout clean ends the repair, and its layout becomes 7_eco.odb. The first
# argument is the number of rounds.
define signoff_eco
	mkdir -p $(FLOW_DIR) $(REPORT_DIR) $(BUILD)/eco
	input=$(FLOW_DIR)/6_route; \
	for round in $$(seq 1 $(1)); do \
	    work=$(BUILD)/eco/round$$round; rm -rf $$work; \
	    signoff run $(SIGNOFF_CONFIG) --only parasitics -D layout_def=$$input.def --out $$work/extraction \
	        -j $(THREADS) > $(BUILD)/eco/extraction$$round.log 2>&1 || { tail -5 $(BUILD)/eco/extraction$$round.log; exit 1; }; \
	    FLOW_DIR=$(FLOW_DIR) REPORT_DIR=$(REPORT_DIR) ECO_ROUND=$$round ECO_INPUT=$$input.odb ECO_WORK=$$work \
	        ECO_SPEF_SLOW=$$work/extraction/parasitics/slow_1p08V_125C.spef \
	        ECO_SPEF_FAST=$$work/extraction/parasitics/fast_1p32V_m40C.spef \
	        $(LAYPNR) -exit -no_splash -threads $(ROUTE_THREADS) flow/eco_signoff.tcl > $(FLOW_DIR)/7_eco_round$$round.log 2>&1 \
	        || { tail -5 $(FLOW_DIR)/7_eco_round$$round.log; exit 1; }; \
	    sed -nE '$(PROGRESS)' $(FLOW_DIR)/7_eco_round$$round.log; \
	    if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(FLOW_DIR)/7_eco_round$$round.log; then \
	        echo "flow/eco_signoff.tcl: a constraint names nothing"; exit 1; fi; \
	    if [ "$$(cat $$work/status)" = clean ]; then \
	        cp $$input.odb $(FLOW_DIR)/7_eco.odb; cp $$input.def $(FLOW_DIR)/7_eco.def; exit 0; fi; \
	    input=$(FLOW_DIR)/7_eco_round$$round; \
	done; \
	echo "ECO: sign-off's extraction still finds violations after $(1) rounds"; exit 1
endef

# Prove the ECO netlist, with the input pins of its new cells that the plan lists tied low, equal to
# the released netlist from reset; the first argument is the ECO netlist, the second the plan, the third
# the job folder and the fourth further options. The router's antenna cells count as boxes.
define eco_equivalence
	python3 tools/eco_equivalence.py --top $(TOP) --golden $(RELEASED_NETLIST) --eco $(1) --plan $(2) --work $(3) \
	    $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --clock clk --reset rst_n=0 --reset-cycles $(RESET_CYCLES) \
	    --constant scan_en=0 --constant test_mode=0 --remove-port scan_out \
	    --box-pins $$(( $(MEMORY_INPUT_PINS) + $$(grep -c '^ *sg13g2_antennanp ' $(RELEASED_NETLIST)) )) \
	    --budget $(FROZEN_BUDGET) --threads $(THREADS) $(4)
endef

# Apply the functional ECO of a plan to a routed layout; the first argument is the start database,
# the second the plan
define eco_layout
	mkdir -p $(FLOW_DIR) $(REPORT_DIR)
	FLOW_DIR=$(FLOW_DIR) REPORT_DIR=$(REPORT_DIR) ECO_START=$(1) ECO_PLAN=$(2) \
	    $(LAYPNR) -exit -no_splash -threads $(THREADS) flow/eco_layout.tcl 2>&1 | tee $(FLOW_DIR)/eco_layout.log | sed -nE '$(PROGRESS)'
	if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(FLOW_DIR)/eco_layout.log; then \
	    echo "flow/eco_layout.tcl: a constraint names nothing"; exit 1; fi
endef

# Repair an ECO layout in rounds on sign-off's extraction of each round, with every cell held in place
# A round that finds the layout clean ends the repair, and its layout becomes 7_eco.odb. The added
# cells, re-routed nets and removed fillers are gathered from the ECO and from each round before it.
# The first argument is the number of rounds.
define eco_repair_rounds
	mkdir -p $(FLOW_DIR) $(REPORT_DIR) $(BUILD)/eco
	input=$(FLOW_DIR)/eco_route; \
	cp $(FLOW_DIR)/eco_fillers_removed.txt $(FLOW_DIR)/fillers_removed.txt; \
	cp $(FLOW_DIR)/eco_nets.txt $(FLOW_DIR)/rerouted_nets.txt; \
	cp $(FLOW_DIR)/eco_cells.txt $(FLOW_DIR)/added_cells.txt; \
	for round in $$(seq 1 $(1)); do \
	    work=$(BUILD)/eco/round$$round; rm -rf $$work; \
	    signoff run $(SIGNOFF_CONFIG) --only parasitics -D layout_def=$$input.def --out $$work/extraction \
	        -j $(THREADS) > $(BUILD)/eco/extraction$$round.log 2>&1 || { tail -5 $(BUILD)/eco/extraction$$round.log; exit 1; }; \
	    FLOW_DIR=$(FLOW_DIR) REPORT_DIR=$(REPORT_DIR) ECO_ROUND=$$round ECO_INPUT=$$input.odb ECO_WORK=$$work \
	        ECO_SPEF_SLOW=$$work/extraction/parasitics/slow_1p08V_125C.spef \
	        ECO_SPEF_FAST=$$work/extraction/parasitics/fast_1p32V_m40C.spef \
	        $(LAYPNR) -exit -no_splash -threads $(ROUTE_THREADS) flow/eco_repair.tcl > $(FLOW_DIR)/eco_round$$round.log 2>&1 \
	        || { tail -5 $(FLOW_DIR)/eco_round$$round.log; exit 1; }; \
	    sed -nE '$(PROGRESS)' $(FLOW_DIR)/eco_round$$round.log; \
	    if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(FLOW_DIR)/eco_round$$round.log; then \
	        echo "flow/eco_repair.tcl: a constraint names nothing"; exit 1; fi; \
	    if [ "$$(cat $$work/status)" = clean ]; then \
	        cp $$input.odb $(FLOW_DIR)/7_eco.odb; cp $$input.def $(FLOW_DIR)/7_eco.def; exit 0; fi; \
	    cat $$work/fillers_removed.txt >> $(FLOW_DIR)/fillers_removed.txt; \
	    sort -u -o $(FLOW_DIR)/rerouted_nets.txt $(FLOW_DIR)/rerouted_nets.txt $$work/rerouted_nets.txt; \
	    cat $$work/added_cells.txt >> $(FLOW_DIR)/added_cells.txt; \
	    input=$(FLOW_DIR)/eco_round$$round; \
	done; \
	echo "ECO: sign-off's extraction still finds violations after $(1) rounds"; exit 1
endef

# Draw an ECO layout with its new cells and re-routed nets marked; the arguments are the DEF, the
# picture, the list of nets and the list of cells
define eco_picture
	mkdir -p $(dir $(2))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_NETS=$(3) PICTURE_CELLS=$(4) \
	    $(PICTURER) -no_init -no_splash -exit flow/eco_picture.tcl > $(basename $(2)).log 2>&1
endef
