SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

OUT ?= build/sntl
export OUT
export TOP := sntl
include flow/settings.mk
include flow/finish.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

OPENROAD := openroad -no_init -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -python -threads $(THREADS) -exit
DERATES := build/constraints/derates.sdc
SETTINGS := flow/settings.mk
FINISH := flow/finish.mk
# overrides from the command line change the stamps too
OVERRIDES := $(CORE_UTILIZATION) $(CORE_WIDTH) $(CORE_HEIGHT) $(PLACE_DENSITY) $(RTL_FILES)
# Each stage depends only on the stamp of its inputs, which changes with their content and never with their dates.
STAMP := flow/stamp.sh
# a stage keeps its whole log and shows the tail when it fails
logged = $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

.PHONY: synth scan floorplan pdn place cts grt route eco final signoff short-gaps drc-seed congestion picture ci-flow early check-floorplan model bench vectors xcheck formal ci views FORCE
FORCE:

synth: $(OUT)/synth.v
scan: $(OUT)/1_scan.odb
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
place: $(OUT)/4_placed.odb

# derates and limits from the kit
$(DERATES): constraints/derates.py
	python3 constraints/derates.py --cells $(SS_LIBS) --srams $(SRAM_LIBS) --output $@

# synthesis
$(OUT)/synth.hash: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl flow/unit_report.py $(SETTINGS) -- $(OVERRIDES)
$(OUT)/synth.v: $(OUT)/synth.hash
	$(call logged,yosys -c flow/synth.tcl,$(OUT)/synth.log)
	python3 flow/unit_report.py $(OUT)/synth_units.json $(OUT)/synth_flat.json $(OUT)/synth.log $(OUT)/synth_units.rpt

# scan flops
$(OUT)/scan.hash: FORCE | $(OUT)/synth.v
	@$(STAMP) $@ $(OUT)/synth.v flow/scan_replace.py $(SETTINGS) -- $(OVERRIDES)
$(OUT)/1_scan.odb: $(OUT)/scan.hash
	$(call logged,$(OPENROAD_PYTHON) flow/scan_replace.py,$(OUT)/1_scan.log)
	grep '^scan:' $(OUT)/1_scan.log

# floorplan, macros, pins and taps
$(OUT)/floorplan.hash: FORCE | $(OUT)/1_scan.odb
	@$(STAMP) $@ $(OUT)/1_scan.odb flow/floorplan.py $(SETTINGS) -- $(OVERRIDES)
$(OUT)/2_floorplan.odb: $(OUT)/floorplan.hash
	$(call logged,$(OPENROAD_PYTHON) flow/floorplan.py,$(OUT)/2_floorplan.log)
	grep "^floorplan:" $(OUT)/2_floorplan.log

# power grid
$(OUT)/pdn.hash: FORCE | $(OUT)/2_floorplan.odb
	@$(STAMP) $@ $(OUT)/2_floorplan.odb flow/pdn.tcl $(SETTINGS) -- $(OVERRIDES)
$(OUT)/3_pdn.odb: $(OUT)/pdn.hash
	$(call logged,$(OPENROAD) flow/pdn.tcl,$(OUT)/3_pdn.log)
	grep '^pdn:' $(OUT)/3_pdn.log

# global placement and scan stitching
$(OUT)/global.hash: FORCE | $(OUT)/3_pdn.odb $(DERATES)
	@$(STAMP) $@ $(OUT)/3_pdn.odb flow/place_global.tcl flow/kit.tcl flow/rc.tcl constraints/func.sdc $(DERATES) $(SETTINGS) -- $(OVERRIDES)
$(OUT)/4_1_global.odb: $(OUT)/global.hash
	$(call logged,$(OPENROAD) flow/place_global.tcl,$(OUT)/4_1_global.log)

$(OUT)/stitch.hash: FORCE | $(OUT)/4_1_global.odb
	@$(STAMP) $@ $(OUT)/4_1_global.odb flow/scan_stitch.py flow/curve.py $(SETTINGS) -- $(OVERRIDES)
$(OUT)/4_2_stitched.odb: $(OUT)/stitch.hash
	$(call logged,$(OPENROAD_PYTHON) flow/scan_stitch.py,$(OUT)/4_2_stitched.log)
	grep '^stitch:' $(OUT)/4_2_stitched.log

# high-fanout trees, repair, detailed placement and reports
$(OUT)/trees.hash: FORCE | $(OUT)/4_2_stitched.odb
	@$(STAMP) $@ $(OUT)/4_2_stitched.odb flow/fanout_trees.py flow/curve.py $(SETTINGS) -- $(OVERRIDES)
$(OUT)/4_3_trees.odb: $(OUT)/trees.hash
	$(call logged,$(OPENROAD_PYTHON) flow/fanout_trees.py,$(OUT)/4_3_trees.log)
	grep '^fanout:' $(OUT)/4_3_trees.log

$(OUT)/repair.hash: FORCE | $(OUT)/4_3_trees.odb $(DERATES)
	@$(STAMP) $@ $(OUT)/4_3_trees.odb flow/place_repair.tcl flow/kit.tcl flow/rc.tcl constraints/func.sdc $(DERATES) $(SETTINGS) -- $(OVERRIDES)
$(OUT)/4_4_repaired.odb: $(OUT)/repair.hash
	$(call logged,$(OPENROAD) flow/place_repair.tcl,$(OUT)/4_4_repaired.log)

$(OUT)/legal.hash: FORCE | $(OUT)/4_4_repaired.odb
	@$(STAMP) $@ $(OUT)/4_4_repaired.odb flow/place_legal.tcl $(SETTINGS) -- $(OVERRIDES)
$(OUT)/4_5_legal.odb: $(OUT)/legal.hash
	$(call logged,$(OPENROAD) flow/place_legal.tcl,$(OUT)/4_5_legal.log)
	cat $(OUT)/reports/4_5_legal_slack.rpt

$(OUT)/detail.hash: FORCE | $(OUT)/4_5_legal.odb
	@$(STAMP) $@ $(OUT)/4_5_legal.odb flow/place_timing.tcl $(SETTINGS) -- $(OVERRIDES)
$(OUT)/4_placed.odb: $(OUT)/detail.hash
	$(call logged,$(OPENROAD) flow/place_timing.tcl,$(OUT)/4_placed.log)
	cat $(OUT)/reports/4_placed_slack.rpt $(OUT)/reports/4_placed_units.rpt

# clock tree, port budgets after the tree, setup and hold repair at both corners
cts: $(OUT)/5_cts.odb
$(OUT)/gates.hash: FORCE | $(OUT)/4_placed.odb
	@$(STAMP) $@ $(OUT)/4_placed.odb flow/clone_gates.py $(SETTINGS) $(FINISH) -- $(OVERRIDES)
$(OUT)/5_0_gates.odb: $(OUT)/gates.hash
	$(call logged,$(OPENROAD_PYTHON) flow/clone_gates.py,$(OUT)/5_0_gates.log)
	grep '^gates:' $(OUT)/5_0_gates.log | tail -1

$(OUT)/tree.hash: FORCE | $(OUT)/5_0_gates.odb $(DERATES)
	@$(STAMP) $@ $(OUT)/5_0_gates.odb flow/cts.tcl flow/tree_delay.tcl flow/kit_corners.tcl flow/rc.tcl constraints/func.sdc $(DERATES) $(SETTINGS) $(FINISH) -- $(OVERRIDES)
$(OUT)/5_1_tree.odb: $(OUT)/tree.hash
	$(call logged,$(OPENROAD) flow/cts.tcl,$(OUT)/5_1_tree.log)

$(OUT)/cts.hash: FORCE | $(OUT)/5_1_tree.odb $(DERATES)
	@$(STAMP) $@ $(OUT)/5_1_tree.odb flow/cts_repair.tcl flow/kit_corners.tcl flow/rc.tcl constraints/func.sdc $(DERATES) $(SETTINGS) $(FINISH) -- $(OVERRIDES)
$(OUT)/5_cts.odb: $(OUT)/cts.hash
	$(call logged,$(OPENROAD) flow/cts_repair.tcl,$(OUT)/5_cts.log)
	cat $(OUT)/reports/5_cts_slack.rpt

# global route, repair on its parasitics, detailed route
grt: $(OUT)/6_1_grt.odb
route: $(OUT)/6_2_routed.odb
$(OUT)/grt.hash: FORCE | $(OUT)/5_cts.odb
	@$(STAMP) $@ $(OUT)/5_cts.odb flow/route_global.tcl flow/kit_corners.tcl flow/rc.tcl constraints/func.sdc $(DERATES) $(SETTINGS) $(FINISH) -- $(OVERRIDES)
$(OUT)/6_1_grt.odb: $(OUT)/grt.hash
	$(call logged,$(OPENROAD) flow/route_global.tcl,$(OUT)/6_1_grt.log)
	grep '^route:' $(OUT)/6_1_grt.log
	grep -A12 'Final congestion report' $(OUT)/6_1_grt.log | tail -13
	cat $(OUT)/reports/6_1_slack_before_repair.rpt $(OUT)/reports/6_1_slack.rpt

$(OUT)/drt.hash: FORCE | $(OUT)/6_1_grt.odb
	@$(STAMP) $@ $(OUT)/6_1_grt.odb flow/route_detail.tcl flow/kit_corners.tcl $(SETTINGS) $(FINISH) -- $(OVERRIDES)
$(OUT)/6_2_routed.odb: $(OUT)/drt.hash
	$(call logged,ROUTE_DB_IN=6_1_grt.odb ROUTE_DB_OUT=6_2_routed.odb ROUTE_REPORTS=6_2 $(OPENROAD) flow/route_detail.tcl,$(OUT)/6_2_routed.log)
	grep -E 'DRT-0199|Total wire length|Number of violations' $(OUT)/6_2_routed.log | tail -4

# repair on extracted parasitics of the routed database, a new global route of every net, and a detailed route
# of the whole block on its guides
eco: $(OUT)/6_3_eco.odb
$(OUT)/6_2_routed.spef: $(OUT)/6_2_routed.odb
	$(call logged,EXTRACT_DB=6_2_routed.odb EXTRACT_SPEF=6_2_routed.spef $(OPENROAD) flow/extract.tcl,$(OUT)/6_2_extract.log)
# Slew margin of the repair after routing, in percent of the limit, for the new routes that the route after
# repair takes (flow/eco.tcl).
export ECO_SLEW_MARGIN_PERCENT ?= 20
# an SRAM clock pin farther than this from its driver gets a clock buffer beside it (flow/eco.tcl)
export SRAM_CLOCK_REACH_UM ?= 20
$(OUT)/eco.hash: FORCE | $(OUT)/6_2_routed.spef
	@$(STAMP) $@ $(OUT)/6_2_routed.odb $(OUT)/6_2_routed.spef flow/eco.tcl flow/kit_corners.tcl flow/rc.tcl constraints/func.sdc $(DERATES) $(SETTINGS) $(FINISH) -- $(OVERRIDES) $(ECO_SLEW_MARGIN_PERCENT) $(SRAM_CLOCK_REACH_UM)
$(OUT)/6_3_repaired.odb: $(OUT)/eco.hash
	$(call logged,$(OPENROAD) flow/eco.tcl,$(OUT)/6_3_eco.log)
	grep -E '^eco:' $(OUT)/6_3_eco.log | tail -4
	cat $(OUT)/reports/6_3_slack_before_eco.rpt
# The route after repair gets the first route's bound. With the incremental global route of the repair stage it had
# stopped at a bound of 10 with some 2,900 markers in one window; with a global route of every net it ended clean
# after 10 iterations on e57c680, as the first route had after 12 (runs/route_after_repair_e57c680.rst).
ECO_ROUTE_ITERATIONS ?= 20
$(OUT)/ecoroute.hash: FORCE | $(OUT)/6_3_repaired.odb
	@$(STAMP) $@ $(OUT)/6_3_repaired.odb flow/route_detail.tcl flow/kit_corners.tcl $(SETTINGS) $(FINISH) -- $(OVERRIDES) $(ECO_ROUTE_ITERATIONS)
$(OUT)/6_3_eco.odb: $(OUT)/ecoroute.hash
	$(call logged,ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ROUTE_DB_IN=6_3_repaired.odb ROUTE_DB_OUT=6_3_eco.odb ROUTE_REPORTS=6_3 $(OPENROAD) flow/route_detail.tcl,$(OUT)/6_3_route.log)
	grep -E 'DRT-0199|Total wire length|Number of violations' $(OUT)/6_3_route.log | tail -4

# threshold-voltage swaps on the routed database for the setup misses left, with no route after them
# (flow/eco_vt.tcl); a swap keeps at least VT_SWAP_HOLD_GUARD_PS of hold slack at its cell's pins
export VT_SWAP_HOLD_GUARD_PS ?= 10
export VT_SWAP_ROUNDS ?= 4
# a swap to a slower variant for hold keeps at least this much setup slack at its cell's pins
export VT_SWAP_SETUP_GUARD_PS ?= 20
# 1: the clock cells that feed only the capture registers of the setup misses left take their RVT variant
export VT_SWAP_LATE_CLOCK ?= 1
# 1: the drivers of nets over the transition limit take their SLVT variant, with the hold guard above
export VT_SWAP_SLEW ?= 1
# 1: the port registers of clk clocked earlier than their mean by more than VT_SWAP_PORT_SKEW_PCT of the period (the
# specification's limit), less the margin, get the RVT variant of the clock cells above them, each under the hold guard
export VT_SWAP_PORT_SKEW ?= 1
export VT_SWAP_PORT_SKEW_PCT ?= 5
export VT_SWAP_PORT_SKEW_MARGIN_PS ?= 10
swap: $(OUT)/6_4_swapped.odb
$(OUT)/6_3_eco.spef: $(OUT)/6_3_eco.odb
	$(call logged,EXTRACT_DB=6_3_eco.odb EXTRACT_SPEF=6_3_eco.spef $(OPENROAD) flow/extract.tcl,$(OUT)/6_3_extract.log)
$(OUT)/swap.hash: FORCE | $(OUT)/6_3_eco.spef
	@$(STAMP) $@ $(OUT)/6_3_eco.odb $(OUT)/6_3_eco.spef flow/eco_vt.tcl flow/kit_corners.tcl flow/rc.tcl constraints/func.sdc $(DERATES) $(SETTINGS) $(FINISH) -- $(OVERRIDES) $(VT_SWAP_HOLD_GUARD_PS) $(VT_SWAP_ROUNDS) $(VT_SWAP_SETUP_GUARD_PS) $(VT_SWAP_LATE_CLOCK) $(VT_SWAP_SLEW) $(VT_SWAP_PORT_SKEW) $(VT_SWAP_PORT_SKEW_PCT) $(VT_SWAP_PORT_SKEW_MARGIN_PS)
$(OUT)/6_4_swapped.odb: $(OUT)/swap.hash
	$(call logged,SWAP_DB_IN=6_3_eco.odb SWAP_SPEF=6_3_eco.spef SWAP_DB_OUT=6_4_swapped.odb $(OPENROAD) flow/eco_vt.tcl,$(OUT)/6_4_swap.log)
	grep '^swap:' $(OUT)/6_4_swap.log

# fill and the final views
final: $(OUT)/final.gds
$(OUT)/final.hash: FORCE | $(OUT)/6_4_swapped.odb
	@$(STAMP) $@ $(OUT)/6_4_swapped.odb flow/finish.tcl flow/gds.py flow/kit_corners.tcl $(SETTINGS) $(FINISH) -- $(OVERRIDES)
$(OUT)/final.odb: $(OUT)/final.hash
	$(call logged,$(OPENROAD) flow/finish.tcl,$(OUT)/7_final.log)
$(OUT)/final.gds: $(OUT)/final.odb
	$(call logged,klayout -zz -r flow/gds.py -rd def_file=$(OUT)/final.def -rd top=$(TOP) -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" -rd gds="$(CELL_GDS)" -rd empty="fakeram.*" -rd out=$(OUT)/final_stream.gds,$(OUT)/7_gds.log)
	mv $(OUT)/final_stream.gds $@
	grep '^gds:' $(OUT)/7_gds.log

$(OUT)/final.png: $(OUT)/final.odb flow/picture.py
	klayout -zz -r flow/picture.py -rd design_name=$(TOP) -rd layout=$(OUT)/final.def -rd png=$@ -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)"

# hand-off views, checked against the netlist
VIEWS := $(OUT)/views
views: $(VIEWS)/sntl.gds $(VIEWS)/sntl.v $(VIEWS)/sntl.lef $(VIEWS)/sntl.spef $(VIEWS)/sntl_slow.lib $(VIEWS)/sntl_fast.lib \
    $(VIEWS)/sntl_func.sdc $(VIEWS)/sntl_shift.sdc $(VIEWS)/clock_trunks.rpt
	python3 flow/views_check.py $(VIEWS) --tech-lef $(TECH_LEF) --lefs $(CELL_LEFS) $(SRAM_LEFS) --libs $(SS_LIBS) $(SRAM_LIBS) \
	    --pin-layers $(PIN_LAYERS_WEST_EAST) $(PIN_LAYERS_NORTH_SOUTH) --supply-layer M9 --top-layer M9

$(VIEWS):
	mkdir -p $@

$(VIEWS)/sntl.gds: $(OUT)/final.gds | $(VIEWS)
	cp $< $@

$(VIEWS)/sntl.v: $(OUT)/final.odb | $(VIEWS)
	cp $(OUT)/final.v $@

$(VIEWS)/sntl.lef: $(OUT)/final.odb flow/views.tcl | $(VIEWS)
	$(call logged,VIEW=lef VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl,$(OUT)/views_lef.log)

$(VIEWS)/sntl.spef: $(OUT)/final.odb flow/extract.tcl | $(VIEWS)
	$(call logged,EXTRACT_DB=final.odb EXTRACT_SPEF=views/sntl.spef $(OPENROAD) flow/extract.tcl,$(OUT)/views_spef.log)
	test -s $@

$(VIEWS)/sntl_%.sdc: $(VIEWS)/sntl.spef constraints/%.sdc flow/views.tcl | $(DERATES)
	$(call logged,VIEW=$* VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl,$(OUT)/views_$*.log)

$(VIEWS)/sntl_%.lib: $(VIEWS)/sntl.spef constraints/func.sdc flow/views.tcl | $(DERATES)
	$(call logged,VIEW=$* VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl,$(OUT)/views_$*.log)
	grep '^views: worst' $(OUT)/views_$*.log

# The trunk share is judged by make signoff, so a share under the target still hands off its table.
$(VIEWS)/clock_trunks.rpt: $(OUT)/final.odb | $(VIEWS)
	rm -f $@
	-$(OPENROAD_PYTHON) scripts/report_clock_trunks.py $< --output $@
	grep ' share ' $@

# the level from a clean checkout to GDS, judged by signoff and by the project's own checks
# Every check runs even after a failure, and the target fails if any did.
UTILIZATION_RANGE := --min 50 --max 65
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=
# The sign-off run's long steps are single-threaded and follow one another, so the project's own checks run
# beside it; its log goes to build/signoff/sntl.log, and its exit status counts when it ends.
signoff: $(OUT)/final.gds $(OUT)/final.png vectors | $(DERATES)
	status=0; \
	mkdir -p build/signoff; \
	signoff run signoff/sntl.toml -j $(THREADS) -D out=$(OUT) --out build/signoff/sntl $(SIGNOFF_FLAGS) \
	    > build/signoff/sntl.log 2>&1 & signoff_pid=$$!; \
	$(OPENROAD_PYTHON) scripts/check_utilization.py $(OUT)/final.odb $(UTILIZATION_RANGE) || status=1; \
	$(OPENROAD_PYTHON) scripts/check_vt_share.py $(OUT)/final.odb --max-slvt 32 || status=1; \
	$(OPENROAD_PYTHON) scripts/check_scan_chains.py $(OUT)/final.odb --scopes $(OUT)/synth_scopes.txt \
	    --report $(OUT)/reports/scan_chains.rpt || status=1; \
	python3 scripts/check_scan_shift.py $(OUT)/final.v --work $(OUT)/scan_shift || status=1; \
	for mode in func shift; do \
	    sh scripts/check_clock_slew.tcl $(OUT)/final.odb --threads $(THREADS) --modes $$mode \
	        --report $(OUT)/reports/clock_slew_$$mode.rpt || status=1; \
	done; \
	$(OPENROAD_PYTHON) scripts/report_clock_trunks.py $(OUT)/final.odb --output $(OUT)/reports/clock_trunks.rpt || status=1; \
	python3 scripts/check_short_gaps.py $(OUT)/final.gds --top $(TOP) --report $(OUT)/reports/short_gaps.rpt || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) xcheck || status=1; \
	wait $$signoff_pid || status=1; \
	tail -60 build/signoff/sntl.log; \
	exit $$status

# gaps at short edges on M2, M3, M8 and M9 of the whole die, which the kit's deck passes (scripts/check_short_gaps.py)
short-gaps: $(OUT)/final.gds
	python3 scripts/check_short_gaps.py $< --top $(TOP) --report $(OUT)/reports/short_gaps.rpt

# signoff's drc on the windows that another seed draws, one output folder for each seed
SEED ?= 1
drc-seed: $(OUT)/final.gds
	signoff run signoff/sntl.toml -j $(THREADS) -D out=$(OUT) --only drc --seed $(SEED) --out build/signoff/drc_seed_$(SEED)

# trial global route and picture of the placement
$(OUT)/reports/4_placed_congestion.rpt: $(OUT)/4_placed.odb
	$(call logged,$(OPENROAD) flow/congestion.tcl,$(OUT)/4_placed_congestion.log)
	grep -A12 'Final congestion report' $(OUT)/4_placed_congestion.log

$(OUT)/4_placed.png: $(OUT)/4_placed.odb flow/picture.py
	klayout -zz -r flow/picture.py -rd design_name=$(TOP) -rd layout=$(OUT)/4_placed.def -rd png=$@ -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)"

congestion: $(OUT)/reports/4_placed_congestion.rpt
picture: $(OUT)/4_placed.png

# continuous integration: through global placement
ci-flow: $(OUT)/4_2_stitched.odb | $(DERATES)
	$(call logged,$(OPENROAD) scripts/ci_checks.tcl,$(OUT)/ci_checks.log)
	grep '^CI ' $(OUT)/ci_checks.log

early: $(OUT)/4_2_stitched.odb | $(DERATES)
	signoff run signoff/sntl.toml -j $(THREADS) --out $(OUT)/signoff_early --early $(OUT)/4_2_stitched.odb

check-floorplan: $(OUT)/4_2_stitched.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(OUT)/4_2_stitched.odb

model:
	$(MAKE) -C model/murphi

# expected results of the testbench, from the reference model
vectors:
	python3 model/sntl_model.py --self-test
	python3 tb/gen_vectors.py

bench: vectors
	signoff run signoff/sntl.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench

# no control output unknown after reset, in a four-state simulation
xcheck:
	tests/xcheck/run.sh build/xcheck

# proof of the decoder's range check, outside CI
formal:
	mkdir -p build/formal
	cd tests/formal && sby -f -j 2 --prefix ../../build/formal/sntl_decoder_range sntl_decoder_range.sby prove cover

# the README's test command
ci: vectors
	python3 scripts/check_short_gaps.py --self-test
	signoff run signoff/sntl.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) xcheck
	$(MAKE) ci-flow
	$(MAKE) check-floorplan
	$(MAKE) early

# any OpenROAD script with the flow's settings, for a look at a database
run-tcl:
	$(OPENROAD) $(SCRIPT)

run-python:
	$(OPENROAD_PYTHON) $(SCRIPT) $(ARGS)
