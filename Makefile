# DBS build

FLOW_HOME ?= /opt/orfs/flow
CONFIG = $(CURDIR)/flow/config.mk
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CONFIG)
BACKEND = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/backend.mk
RESULTS = build/flow/results/ihp-sg13g2/dbs/base
REPORTS = build/flow/reports/ihp-sg13g2/dbs/base
STAGE = python3 scripts/flow_stage.py
OPENROAD = openroad -no_init -exit
RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

FLOORPLAN_SCRIPTS = flow/floorplan.py flow/post_floorplan.tcl flow/keepout.tcl flow/macro_place.tcl \
  flow/tapcell.tcl flow/pdn.tcl flow/pins.tcl flow/make_tracks.tcl flow/fastroute.tcl
PLACE_SCRIPTS = flow/pins.tcl flow/scan_stitch.tcl flow/repair_place.tcl
CTS_SCRIPTS = flow/backend.mk flow/clock_layers.tcl flow/clock_build.tcl flow/cts_pre.tcl flow/cts_post.tcl flow/clock_latency.tcl flow/sram_clock.tcl \
  flow/ctrl_clock.tcl flow/strip_clock.tcl flow/clock_leaves.tcl flow/port_clock.tcl flow/gate_clock.tcl flow/clock_repeaters.tcl flow/blend_loop.tcl flow/cts_shift.tcl scripts/load_stage.tcl flow/clock_rc.tcl constraints/func.sdc constraints/shift.sdc

.PHONY: synth floorplan place cts route eco final handoff ci-flow check-floorplan check-floorplan-fails signoff-early clean-flow

# Synthesis, then its database, cell count and scan flip-flops
synth:
	$(STAGE) synth --inputs design.json $(RTL) flow/config.mk \
	  --outputs $(RESULTS)/1_2_yosys.v -- \
	  $(ORFS) do-yosys-canonicalize do-yosys
	$(STAGE) netlist --after synth --inputs constraints/func.sdc scripts/synth_report.tcl flow/scan_cells.tcl flow/scan_replace.tcl \
	  --outputs $(RESULTS)/1_synth.odb $(REPORTS)/synth_area.json -- \
	  sh -c 'cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth && $(OPENROAD) scripts/synth_report.tcl && $(OPENROAD) flow/scan_replace.tcl'

# Floorplan, scan flip-flops, macros, rows and grid
floorplan: synth
	$(STAGE) floorplan --after netlist --inputs flow/config.mk $(FLOORPLAN_SCRIPTS) \
	  --outputs $(RESULTS)/2_floorplan.odb -- \
	  sh -c 'python3 flow/floorplan.py && $(ORFS) do-floorplan'

# Placement, scan chains and timing repair
place: floorplan
	$(STAGE) place --after floorplan --inputs flow/config.mk $(PLACE_SCRIPTS) scripts/report_place.tcl \
	  --outputs $(RESULTS)/3_place.odb -- \
	  sh -c '$(ORFS) do-place && $(OPENROAD) scripts/report_place.tcl'

# Clock trees, SRAM clock branch and timing repair
cts: place
	$(STAGE) cts --after place --inputs flow/config.mk $(CTS_SCRIPTS) \
	  --outputs $(RESULTS)/4_cts.odb -- \
	  sh -c '$(BACKEND) do-cts && $(OPENROAD) flow/cts_shift.tcl'
	$(STAGE) cts-loop --after cts --inputs flow/cts_loop.tcl flow/blend_loop.tcl scripts/load_stage.tcl flow/clock_rc.tcl constraints/func.sdc \
	  --outputs $(RESULTS)/4_cts.odb -- \
	  $(OPENROAD) flow/cts_loop.tcl
	$(STAGE) cts-report --after cts-loop --inputs scripts/load_stage.tcl flow/clock_rc.tcl scripts/report_cts.tcl scripts/timing_summary.tcl flow/clock_latency.tcl flow/blend_loop.tcl \
	  --outputs $(REPORTS)/4_cts_clock.txt -- \
	  $(OPENROAD) scripts/report_cts.tcl

# Global route judged first, then detailed route with its antenna repair and
# the ECO in the same session (flow/eco.tcl)
ROUTE_SETTINGS = flow/config.mk flow/backend.mk flow/route.mk
route: cts
	$(STAGE) grt --after cts-loop --inputs $(ROUTE_SETTINGS) flow/grt_pre.tcl flow/grt_post.tcl flow/clock_layers.tcl scripts/clock_branch_table.tcl flow/clock_latency.tcl scripts/timing_summary.tcl \
	  --outputs $(RESULTS)/5_1_grt.odb -- \
	  $(BACKEND) do-5_1_grt
	$(STAGE) route --after grt --inputs $(ROUTE_SETTINGS) flow/eco.tcl flow/eco_common.tcl flow/eco_extract.tcl scripts/timing_summary.tcl flow/blend_loop.tcl flow/clock_latency.tcl \
	  --outputs $(RESULTS)/5_2_route_plain.odb -- \
	  sh -c 'rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_plain.odb $(REPORTS)/5_4_eco_*.txt; \
	    $(BACKEND) do-5_2_route || echo "route: the flow stopped after 5_2_route_plain.odb (the ECO); eco-accept passes that database on"'

# ECO acceptance: the routed database with the ECO passes on only if it is
# no worse than the one without (5_2_route_plain.odb); the one that passes
# is then filled. Its database is 5_5_eco_accepted.odb.
eco: route
	$(STAGE) eco-accept --after route --inputs scripts/eco_accept.py flow/eco_after.tcl flow/eco_common.tcl flow/eco_extract.tcl flow/fill.tcl \
	  --outputs $(RESULTS)/5_5_eco_accepted.odb -- \
	  sh -c 'rm -f $(REPORTS)/5_4_eco_after*; \
	    if [ -f $(RESULTS)/5_2_route.odb ]; then $(BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/eco_after.tcl RUN_LOG_NAME_STEM=5_4_eco_after || exit 1; fi; \
	    python3 scripts/eco_accept.py $(RESULTS) $(REPORTS) >$(REPORTS)/5_5_eco_accept.txt && cat $(REPORTS)/5_5_eco_accept.txt && \
	    $(BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/fill.tcl RUN_LOG_NAME_STEM=5_5_eco_fill'

# Final database, netlist, parasitics and GDS from the ECO database
final: eco
	$(STAGE) final --after eco-accept --inputs $(ROUTE_SETTINGS) scripts/final_names.tcl \
	  --outputs $(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(RESULTS)/6_final.gds -- \
	  sh -c 'cp $(RESULTS)/5_5_eco_accepted.odb $(RESULTS)/5_route.odb && $(BACKEND) do-5_route.sdc do-finish && $(OPENROAD) scripts/final_names.tcl && $(BACKEND) do-gds'
	$(STAGE) final-report --after final --inputs scripts/load_stage.tcl flow/clock_rc.tcl scripts/report_final.tcl scripts/timing_summary.tcl scripts/check_gds.py \
	  --outputs $(REPORTS)/6_final_timing.txt -- \
	  sh -c '$(OPENROAD) scripts/report_final.tcl && klayout -b -r scripts/check_gds.py -rd gds=$(RESULTS)/6_final.gds'

# Views for chip integration
include mk/handoff.mk

# Continuous integration through global placement
ci-flow: place
	$(OPENROAD) scripts/ci_flow_checks.tcl
	$(OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory check-floorplan-fails
	signoff run signoff/dbs.toml --early $(RESULTS)/3_place.odb --out build/flow/signoff-early

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# Show the floorplan check failing on a placed database with known faults
check-floorplan-fails: place
	$(OPENROAD) scripts/mutate_floorplan.tcl
	@if CHECK_PLACED=build/flow/check-bad/placed.odb $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check-floorplan-fails: the check passed a bad layout"; exit 1; \
	else echo "check-floorplan-fails: the check failed as expected"; fi

signoff-early: place
	signoff run signoff/dbs.toml --early $(RESULTS)/3_place.odb --out build/flow/signoff-early

clean-flow:
	rm -rf build/flow

# Function checks of every landing
.PHONY: ci ci-function check-model check-xcheck
ci-function:
	signoff run signoff/dbs.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-function

check-model:
	python3 model/check_model.py

check-xcheck:
	bash scripts/xcheck.sh

# Continuous integration, as .ci/run calls it
ci: ci-function check-model check-xcheck ci-flow signoff-early check-floorplan-fails
	@echo "ci: all checks passed"

# Project checks that signoff does not make
.PHONY: check-scan check-scan-fails check-blend-loop check-blend-loop-fails check-clocks check-clocks-fails clock-branches clock-spread clock-cells branch-paths power-sources check-ir

check-scan:
	python3 scripts/scan_shift.py

# Show the scan check failing on a netlist with two scan inputs swapped
check-scan-fails:
	@mkdir -p build/checks
	@if python3 scripts/scan_shift.py --fault swap --out build/checks/scan-swap >build/checks/scan-swap.log 2>&1; then \
	  echo "check-scan-fails: the check passed a bad netlist"; exit 1; fi
	@grep "^FAIL  chain .* returns the pattern" build/checks/scan-swap.log
	@echo "check-scan-fails: the check failed as expected"

check-blend-loop:
	$(OPENROAD) scripts/blend_loop_report.tcl

# Show the blend loop check failing with every period cut by 30%
check-blend-loop-fails:
	@mkdir -p build/checks
	@if BLEND_PERIOD_SCALE=0.7 BLEND_OUT=build/checks/blend_loop_fast $(OPENROAD) scripts/blend_loop_report.tcl >build/checks/blend_loop_fast.log 2>&1; then \
	  echo "check-blend-loop-fails: the check passed a cut period"; exit 1; fi
	@grep "^FAIL  blend loop worst slack" build/checks/blend_loop_fast.log
	@echo "check-blend-loop-fails: the check failed as expected"

check-clocks:
	$(OPENROAD) scripts/clock_report.tcl

# Show the clock check failing on the placed database, which has no tree
check-clocks-fails:
	@mkdir -p build/checks
	@if CLOCK_DATABASE=$(RESULTS)/3_place.odb CLOCK_OUT=build/checks/clocks_placed $(OPENROAD) scripts/clock_report.tcl >build/checks/clocks_placed.log 2>&1; then \
	  echo "check-clocks-fails: the check passed a database without a clock tree"; exit 1; fi
	@grep "^FAIL  clock tree built" build/checks/clocks_placed.log
	@echo "check-clocks-fails: the check failed as expected"

# Clock arrival by branch, on the tree stage's placement estimates and on the
# final database's parasitics, to show how far each branch drifts
clock-branches:
	CLOCK_STAGE=4_cts.odb $(OPENROAD) scripts/clock_branches.tcl
	CLOCK_STAGE=6_final.odb $(OPENROAD) scripts/clock_branches.tcl

# Spread of core_clk arrivals, with the clock paths of the earliest and the
# latest 5% of registers
clock-spread:
	CLOCK_STAGE=4_cts.odb $(OPENROAD) scripts/clock_spread.tcl
	CLOCK_STAGE=6_final.odb $(OPENROAD) scripts/clock_spread.tcl

# Clock tree and repair cells by kind, and clock wire by layer
clock-cells:
	CLOCK_STAGE=4_cts.odb $(OPENROAD) scripts/clock_cells.tcl
	CLOCK_STAGE=6_final.odb $(OPENROAD) scripts/clock_cells.tcl

# Worst setup and hold slack of paths into and out of each strip and channel branch
branch-paths:
	CLOCK_STAGE=4_cts.odb $(OPENROAD) scripts/branch_paths.tcl
	CLOCK_STAGE=6_final.odb $(OPENROAD) scripts/branch_paths.tcl

power-sources:
	$(OPENROAD) scripts/power_sources.tcl
	signoff validate signoff/dbs.toml

check-ir:
	signoff run signoff/dbs.toml --only power,ir --out build/checks/signoff-ir

# Whole sign-off from a clean checkout
# The flow runs to the hand-off views, then signoff judges the block and the
# project's own checks cover what it does not measure.
.PHONY: signoff signoff-checks
# Every check runs even after one fails (-k); the target then fails.
signoff-checks: final
	$(MAKE) -k check-model check-xcheck check-floorplan check-floorplan-fails \
	  check-scan check-scan-fails check-blend-loop check-blend-loop-fails check-clocks check-clocks-fails \
	  check-abstract check-abstract-fails handoff-readback handoff-readback-fails

# make signoff SIGNOFF_FLAGS=--record writes runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=
signoff: handoff
	@status=0; \
	signoff run signoff/dbs.toml $(SIGNOFF_FLAGS) --out build/signoff/dbs || status=1; \
	$(MAKE) signoff-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: sign-off or a project check failed"; fi; \
	exit $$status
