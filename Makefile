# DBS build

FLOW_HOME ?= /opt/orfs/flow
CONFIG = $(CURDIR)/flow/config.mk
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CONFIG)
RESULTS = build/flow/results/ihp-sg13g2/dbs/base
REPORTS = build/flow/reports/ihp-sg13g2/dbs/base
STAGE = python3 scripts/flow_stage.py
OPENROAD = openroad -no_init -exit
RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

FLOORPLAN_SCRIPTS = flow/floorplan.py flow/post_floorplan.tcl flow/keepout.tcl flow/macro_place.tcl \
  flow/tapcell.tcl flow/pdn.tcl flow/pins.tcl flow/make_tracks.tcl flow/fastroute.tcl
PLACE_SCRIPTS = flow/pins.tcl flow/scan_stitch.tcl flow/repair_place.tcl

.PHONY: synth floorplan place ci-flow check-floorplan check-floorplan-fails signoff-early clean-flow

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
	signoff run signoff/dbs.toml --only lock,design,bench,mutants --out build/ci/signoff-function

check-model:
	python3 model/check_model.py

check-xcheck:
	bash scripts/xcheck.sh

# Continuous integration, as .ci/run calls it
ci: ci-function check-model check-xcheck ci-flow signoff-early check-floorplan-fails
	@echo "ci: all checks passed"
