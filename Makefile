# Coot-TRX build: ORFS synthesis, then the flow's own OpenROAD stages.
# A stage runs again when the content of one of its inputs has changed. Each
# stage keeps a digest of its inputs in build/flow/digests, and that file is
# rewritten only when the digest differs, so make's dates follow content.

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export QT_QPA_PLATFORM = offscreen

include flow/config.mk

export WORK_HOME = $(PROJECT_DIR)/build/flow
BUILD = $(WORK_HOME)
DIGESTS = $(BUILD)/digests
ORFS_RESULTS = $(BUILD)/results/ihp-sg13g2/coot_trx/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(WORK_HOME)
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

SYNTH_INPUTS = $(VERILOG_FILES) flow/config.mk flow/coot_trx_func.sdc flow/synth_keep.tcl
FLOORPLAN_INPUTS = $(ORFS_RESULTS)/1_2_yosys.v flow/config.mk flow/coot_trx_func.sdc \
  flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/pdn.tcl
PLACE_INPUTS = $(BUILD)/2_floorplan.odb flow/config.mk flow/coot_trx_func.sdc flow/place.tcl flow/scan_chains.tcl \
  flow/wire_rc.tcl flow/select_cells.tcl

.PHONY: all synth floorplan place ci-checks check-floorplan ci-flow ci groute clean-flow FORCE \
  cts global-route route eco eco-setup final gds signoff picture unit-size
all: place

# Digest of a stage's inputs, the source list and the make variables that it
# reads, with paths from the project's root, so that a copy of the build in
# another work tree, or a run with another thread count, finds the stage done
$(DIGESTS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*); echo "$(strip $(VERILOG_FILES) $(SETTINGS_$*))"; } | sed 's|$(PROJECT_DIR)/||g' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

INPUTS_synth = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_place = $(PLACE_INPUTS)

# Synthesis (ORFS)
synth: $(ORFS_RESULTS)/1_2_yosys.v
$(ORFS_RESULTS)/1_2_yosys.v: $(DIGESTS)/synth.sha256
	rm -rf $(ORFS_RESULTS)/1_* $(ORFS_RESULTS)/clock_period.txt $(ORFS_RESULTS)/mem.json
	$(ORFS) synth

# Cells and registers per unit: the same synthesis with every module kept,
# in a build folder of its own, against the flat netlist
HIER = $(PROJECT_DIR)/build/hier
unit-size: synth
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(HIER) \
	  SYNTH_HIERARCHICAL=1 synth
	python3 scripts/unit_size.py $(HIER)/reports/ihp-sg13g2/coot_trx/base/synth_stat.txt \
	  $(BUILD)/reports/ihp-sg13g2/coot_trx/base/synth_stat.txt $(ORFS_RESULTS)/1_2_yosys.v

# Floorplan: die, pads, macros, reserved corner, scan flops and the power grid
floorplan: $(BUILD)/2_floorplan.odb
$(DIGESTS)/floorplan.sha256: $(ORFS_RESULTS)/1_2_yosys.v
$(BUILD)/2_floorplan.odb: $(DIGESTS)/floorplan.sha256
	cd $(BUILD) && $(OPENROAD) -log $(BUILD)/2_floorplan.log $(FLOW_DIR)/floorplan.tcl

# Global placement, scan stitching and placed timing
place: $(BUILD)/3_place.odb
$(DIGESTS)/place.sha256: $(BUILD)/2_floorplan.odb
$(BUILD)/3_place.odb: $(DIGESTS)/place.sha256
	cd $(BUILD) && $(OPENROAD) -log $(BUILD)/3_place.log $(FLOW_DIR)/place.tcl

# Checks of the placed database: constraints in both modes, SRAMs, supplies
ci-checks: place
	cd $(BUILD) && CHECK_MODE=func $(OPENROAD) -log $(BUILD)/ci_checks_func.log $(FLOW_DIR)/ci_checks.tcl
	cd $(BUILD) && CHECK_MODE=shift $(OPENROAD) -log $(BUILD)/ci_checks_shift.log $(FLOW_DIR)/ci_checks.tcl

check-floorplan: place
	python3 flow/check_floorplan.py --odb $(BUILD)/3_place.odb

ci-flow:
	flow/ci_flow.sh

clean-flow:
	rm -rf $(BUILD)

# The README's test command: sign-off of the sources and bench, the model's
# tests, and the flow through global placement with its checks
ci:
	scripts/ci_steps.sh

# Trial global route of the placed design (not part of CI)
groute: place
	cd $(BUILD) && $(OPENROAD) -log $(BUILD)/groute.log $(FLOW_DIR)/groute_check.tcl

# Stages after placement, each restarting from the database of the one before.
# Their settings stand here rather than in flow/config.mk, which every stage
# from synthesis on reads.
# The detailed router stops after this iteration, with the markers it has
# left, while the floorplan still overflows at global route.
export DROUTE_END_ITERATION ?= 3
STAGE_COMMON = flow/config.mk flow/coot_trx_func.sdc flow/stages.tcl flow/wire_rc.tcl
INPUTS_cts = $(BUILD)/3_place.odb $(STAGE_COMMON) flow/cts.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/cts_shift.tcl flow/coot_trx_shift.sdc
INPUTS_global_route = $(BUILD)/4_cts.odb $(STAGE_COMMON) flow/global_route.tcl
INPUTS_route = $(BUILD)/5_1_grt.odb $(STAGE_COMMON) flow/route.tcl
SETTINGS_route = DROUTE_END_ITERATION=$(DROUTE_END_ITERATION)
export ECO_SETUP_PASSES ?= 3
INPUTS_eco = $(BUILD)/5_2_route.odb $(STAGE_COMMON) flow/eco_extract.tcl flow/eco_clock.tcl flow/clock_balance.tcl \
  flow/eco_shift_hold.tcl \
  flow/coot_trx_shift.sdc flow/eco_procs.tcl flow/eco.tcl
SETTINGS_eco = ECO_SETUP_PASSES=$(ECO_SETUP_PASSES)
INPUTS_eco_setup = $(BUILD)/5_3_eco.odb $(STAGE_COMMON) flow/eco_extract.tcl flow/eco_procs.tcl flow/eco_setup.tcl
export ECO_SIZING_PASSES ?= 10
SETTINGS_eco_setup = ECO_SIZING_PASSES=$(ECO_SIZING_PASSES)
INPUTS_final = $(BUILD)/5_4_eco_setup.odb $(STAGE_COMMON) flow/finish.tcl
INPUTS_gds = $(BUILD)/6_final.def flow/config.mk flow/gds/stream.sh flow/gds/fill.py flow/gds/check_corner.py

# Clock trees, then setup and hold repair, and hold repair in shift mode
cts: $(BUILD)/4_cts.odb
$(DIGESTS)/cts.sha256: $(BUILD)/3_place.odb
$(BUILD)/4_cts.odb: $(DIGESTS)/cts.sha256
	cd $(BUILD) && $(OPENROAD) -log $(BUILD)/4_cts.log $(FLOW_DIR)/cts.tcl
	cd $(BUILD) && $(OPENROAD) -log $(BUILD)/4_cts_shift.log $(FLOW_DIR)/cts_shift.tcl

# Antenna diodes at the SRAMs, global route, antenna repair and filler cells
global-route: $(BUILD)/5_1_grt.odb
$(DIGESTS)/global_route.sha256: $(BUILD)/4_cts.odb
$(BUILD)/5_1_grt.odb: $(DIGESTS)/global_route.sha256
	cd $(BUILD) && $(OPENROAD) -log $(BUILD)/5_1_grt.log $(FLOW_DIR)/global_route.tcl

# Detailed route
route: $(BUILD)/5_2_route.odb
$(DIGESTS)/route.sha256: $(BUILD)/5_1_grt.odb
$(BUILD)/5_2_route.odb: $(DIGESTS)/route.sha256
	cd $(BUILD) && $(OPENROAD) -log $(BUILD)/5_2_route.log $(FLOW_DIR)/route.tcl

# On the extracted wires: the core_clk tree balanced again in two rounds,
# each with its changed nets routed and extracted, then the shift mode's hold
# delay cells chosen, then
# useful skew and sizing for setup, driver sizing for slew and capacitance,
# hold repair, and the changed nets routed again
eco: $(BUILD)/5_3_eco.odb
$(DIGESTS)/eco.sha256: $(BUILD)/5_2_route.odb
$(BUILD)/5_3_eco.odb: $(DIGESTS)/eco.sha256
	cd $(BUILD) && ECO_DATABASE=5_2_route.odb ECO_SPEF=5_2_route \
	  $(OPENROAD) -log $(BUILD)/5_3_eco_extract_routed.log $(FLOW_DIR)/eco_extract.tcl
	cd $(BUILD) && ECO_CLOCK_ROUND=1 $(OPENROAD) -log $(BUILD)/5_3_eco_clock1.log $(FLOW_DIR)/eco_clock.tcl
	cd $(BUILD) && ECO_DATABASE=5_3_eco_clock1.odb ECO_SPEF=5_3_eco_clock1 \
	  $(OPENROAD) -log $(BUILD)/5_3_eco_extract_clock1.log $(FLOW_DIR)/eco_extract.tcl
	cd $(BUILD) && ECO_CLOCK_ROUND=2 $(OPENROAD) -log $(BUILD)/5_3_eco_clock2.log $(FLOW_DIR)/eco_clock.tcl
	cd $(BUILD) && ECO_DATABASE=5_3_eco_clock.odb ECO_SPEF=5_3_eco_before \
	  $(OPENROAD) -log $(BUILD)/5_3_eco_extract.log $(FLOW_DIR)/eco_extract.tcl
	cd $(BUILD) && $(OPENROAD) -log $(BUILD)/5_3_eco_shift_hold.log $(FLOW_DIR)/eco_shift_hold.tcl
	cd $(BUILD) && $(OPENROAD) -log $(BUILD)/5_3_eco.log $(FLOW_DIR)/eco.tcl

# Two setup rounds, each on a new extraction of the one before: cell
# sizing, buffers beside weak drivers, drivers, hold, and the changed nets
# routed again
eco-setup: $(BUILD)/5_4_eco_setup.odb
$(DIGESTS)/eco_setup.sha256: $(BUILD)/5_3_eco.odb
$(BUILD)/5_4_eco_setup.odb: $(DIGESTS)/eco_setup.sha256
	cd $(BUILD) && ECO_DATABASE=5_3_eco.odb ECO_SPEF=5_3_eco \
	  $(OPENROAD) -log $(BUILD)/5_4_eco_setup1_extract.log $(FLOW_DIR)/eco_extract.tcl
	cd $(BUILD) && ECO_SETUP_ROUND=1 $(OPENROAD) -log $(BUILD)/5_4_eco_setup1.log $(FLOW_DIR)/eco_setup.tcl
	cd $(BUILD) && ECO_DATABASE=5_4_eco_setup1.odb ECO_SPEF=5_4_eco_setup1 \
	  $(OPENROAD) -log $(BUILD)/5_4_eco_setup2_extract.log $(FLOW_DIR)/eco_extract.tcl
	cd $(BUILD) && ECO_SETUP_ROUND=2 $(OPENROAD) -log $(BUILD)/5_4_eco_setup2.log $(FLOW_DIR)/eco_setup.tcl

# Final database, netlist, constraints, DEF and extracted timing
final: $(BUILD)/6_final.odb
$(DIGESTS)/final.sha256: $(BUILD)/5_4_eco_setup.odb
$(BUILD)/6_final.odb: $(DIGESTS)/final.sha256
	cd $(BUILD) && $(OPENROAD) -log $(BUILD)/6_final.log $(FLOW_DIR)/finish.tcl
$(BUILD)/6_final.def: $(BUILD)/6_final.odb ;

# Layout picture of the final database (runs/route.png is a copy)
picture: $(BUILD)/6_final.odb
	cd $(BUILD) && $(OPENROAD) -log $(BUILD)/6_final_picture.log $(FLOW_DIR)/picture.tcl

# GDS: cells, pads and SRAMs merged, seal ring and fill
gds: $(BUILD)/6_final.gds
$(DIGESTS)/gds.sha256: $(BUILD)/6_final.def
$(BUILD)/6_final.gds: $(DIGESTS)/gds.sha256
	flow/gds/stream.sh $(BUILD)

# Sign-off of the chip rebuilt from the sources, recorded for the project,
# then the project's own checks. Both run, and make fails if either fails.
signoff: gds
	status=0; \
	signoff run signoff/coot_trx.toml -j $(NUM_CORES) --record || status=1; \
	scripts/checks/run_all.sh $(BUILD)/6_final.odb || status=1; \
	exit $$status

# Pad list and bond table for the package, from the final database. Name the
# run in the document with PAD_LIST_SOURCE="the database of ...".
PAD_LIST_SOURCE ?= the final database
.PHONY: pad-list pad-list-self-test
pad-list: $(BUILD)/6_final.odb
	python3 scripts/handoff/pad_list.py --source "$(PAD_LIST_SOURCE)" --output doc/pad_list.rst $(BUILD)/6_final.odb

pad-list-self-test: $(BUILD)/6_final.odb
	python3 scripts/handoff/pad_list.py --self-test $(BUILD)/6_final.odb

# Hand-off views of the final database in $(BUILD)/views: GDS, LEF abstract,
# netlists with and without physical cells, Liberty and SPEF at each corner,
# and the SDC of each mode. VIEWS_BUILD names another folder that holds
# 6_final.odb, .gds and .spef (a copy of a routed build, say), whose files
# are then taken as they stand.
# Each Liberty view is written in a session of its own, with that corner's
# libraries and parasitics alone. A fast view written beside the slow corner
# took the slow corner's operating point and its clock-to-output delays
# (in_ready 5.5 ns at 1 pF, against 2.4 ns from a session of its own), which
# would hide hold misses at the board.
VIEWS_BUILD ?= $(BUILD)
VIEWS_FROM = $(abspath $(VIEWS_BUILD))
VIEWS_DIR = $(VIEWS_FROM)/views
VIEWS_CORNERS = slow typ fast
.PHONY: views
views: $(VIEWS_FROM)/6_final.gds $(VIEWS_FROM)/6_final.odb
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_FROM)/6_final.gds $(VIEWS_DIR)/coot_trx.gds
	cp flow/coot_trx_func.sdc flow/coot_trx_shift.sdc $(VIEWS_DIR)/
	cd $(VIEWS_FROM) && VIEWS_BUILD=$(VIEWS_FROM) $(OPENROAD) -log $(VIEWS_FROM)/7_views.log $(FLOW_DIR)/views.tcl
	for corner in $(VIEWS_CORNERS); do \
	  cd $(VIEWS_FROM) && VIEWS_BUILD=$(VIEWS_FROM) VIEWS_CORNER=$$corner \
	    $(OPENROAD) -log $(VIEWS_FROM)/7_views_$$corner.log $(FLOW_DIR)/views_timing.tcl || exit 1; \
	done
	flow/check_views.sh $(VIEWS_DIR) $(VIEWS_CORNERS)

# Board timing sheet: the ports' pin timing read from the final database and
# its extracted parasitics, then the check of the sheet against them.
# BOARD_DATABASE can name another final database with its SPEFs beside it,
# and BOARD_RUN names the run that made it in the sheet.
BOARD_DATABASE ?= $(BUILD)/6_final.odb
BOARD_RUN ?= the final database of the build
BOARD_WORK ?= $(BUILD)/board_timing
.PHONY: board-timing
board-timing: $(BOARD_DATABASE)
	python3 scripts/board_timing.py --database $(BOARD_DATABASE) --work $(BOARD_WORK) --run "$(BOARD_RUN)" \
	  doc/board_timing.rst
	python3 scripts/checks/board_timing_sheet.py --database $(BOARD_DATABASE) --work $(BOARD_WORK) doc/board_timing.rst
