# Release 1.3: the ECO level (dbs_eco)
#
# eco-synth synthesizes the patched RTL (build/eco/src, from mk/eco.mk) for
# sign-off's equivalence check of the ECO level. The metal-only ECO itself
# starts from the base's final database.

ECO_WORK = $(CURDIR)/build/eco/flow
ECO_RESULTS = build/eco/flow/results/ihp-sg13g2/dbs/base
ECO_RTL = $(addprefix $(CURDIR)/build/eco/src/,$(RTL))
ECO_LAYOUT = build/flow/results/ihp-sg13g2/dbs/eco
ECO_OBJECTS = build/flow/objects/ihp-sg13g2/dbs

.PHONY: eco-synth eco-placed eco-signoff-early eco-check-xcheck eco-layout eco-handoff eco-views \
  eco-signoff-checks eco-check-scan eco-check-blend-loop eco-check-reset-clears eco-check-clocks eco-spares-report \
  eco-check-abstract eco-handoff-readback

eco-synth: eco-src
	$(STAGE) eco-synth --inputs flow/config.mk $(addprefix build/eco/src/,$(RTL)) \
	  --outputs $(ECO_RESULTS)/1_2_yosys.v -- \
	  $(ORFS) WORK_HOME=$(ECO_WORK) DBS_RTL="$(ECO_RTL)" do-yosys-canonicalize do-yosys

# The ECO's edits on the placed base, and the ECO level's early check of
# constraints on it (continuous integration)
eco-placed: spares
	$(OPENROAD) scripts/eco_placed.tcl

eco-signoff-early: eco-placed
	signoff run signoff/dbs_eco.toml --early build/eco/ci/3_place.odb --out build/eco/signoff-early

# Four-state reset check of the patched RTL
eco-check-xcheck: eco-src
	XCHECK_DESIGN=eco/design.json XCHECK_OUT=$(CURDIR)/build/eco/xcheck bash scripts/xcheck.sh

# The metal-only ECO on the base's final database: spare cells take the
# change, only its nets are routed (flow/eco_metal.tcl). The flow's final
# report and GDS steps then run on it as the flow variant eco, with no fill
# step, and the netlist's clashing names are mended as in the base.
eco-layout: final
	$(STAGE) eco-hold --after final --inputs flow/eco_hold.tcl flow/eco_lock_hold.tcl \
	  scripts/load_stage.tcl flow/clock_rc.tcl constraints/func.sdc \
	  --outputs $(ECO_LAYOUT)/eco_hold_plan.tcl -- \
	  $(OPENROAD) flow/eco_hold.tcl
	$(STAGE) eco-route --after eco-hold --inputs flow/eco_metal.tcl flow/eco_route.tcl flow/eco_lock_hold.tcl \
	  --outputs $(ECO_LAYOUT)/6_1_fill.odb $(ECO_LAYOUT)/6_1_fill.sdc $(ECO_LAYOUT)/6_final.sdc -- \
	  $(OPENROAD) flow/eco_metal.tcl
	$(STAGE) eco-final --after eco-route --inputs $(ROUTE_SETTINGS) scripts/final_names.tcl \
	  --outputs $(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/6_final.v $(ECO_LAYOUT)/6_final.gds -- \
	  sh -c 'rm -rf $(ECO_OBJECTS)/eco && cp -r $(ECO_OBJECTS)/base $(ECO_OBJECTS)/eco && \
	    $(BACKEND) FLOW_VARIANT=eco do-6_report && \
	    FINAL_RESULTS=$(ECO_LAYOUT) $(OPENROAD) scripts/final_names.tcl && \
	    $(BACKEND) FLOW_VARIANT=eco do-gds'

# Views of the ECO'd block (release 1.3's hand-off), built as the base's are
ECO_HANDOFF = build/handoff-eco
ECO_HANDOFF_VARS = HANDOFF_RESULTS=$(ECO_LAYOUT) HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_STAMPS=build/flow/stamps/eco
eco-handoff: eco-layout
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

# Committed views of release 1.3: the ECO'd block's in views/, the base's in
# views/base/
eco-views: eco-handoff
	cp $(addprefix $(ECO_HANDOFF)/,$(VIEWS)) views/
	@echo "eco-views: copied $(VIEWS) from $(ECO_HANDOFF)"

# The project's own checks on the ECO'd block's database and views, as
# signoff-checks makes them on the base's
ECO_CHECKS = build/eco/checks
eco-check-scan: eco-layout
	python3 scripts/scan_shift.py --database $(ECO_LAYOUT)/6_final.odb --out $(ECO_CHECKS)/scan

eco-check-blend-loop: eco-layout
	BLEND_DATABASE=$(ECO_LAYOUT)/6_final.odb BLEND_OUT=$(ECO_CHECKS)/blend_loop $(OPENROAD) scripts/blend_loop_report.tcl

eco-check-clocks: eco-layout
	CLOCK_DATABASE=$(ECO_LAYOUT)/6_final.odb CLOCK_OUT=$(ECO_CHECKS)/clocks $(OPENROAD) scripts/clock_report.tcl

eco-check-reset-clears: eco-handoff
	@status=0; for corner in $(RESET_CORNERS); do \
	  RESET_CORNER=$$corner RESET_DATABASE=$(ECO_LAYOUT)/6_final.odb RESET_SPEF=$(ECO_HANDOFF)/dbs_$$corner.spef \
	  RESET_OUT=$(ECO_CHECKS)/reset_clears $(OPENROAD) scripts/reset_clears.tcl || status=1; \
	done; exit $$status

eco-spares-report: eco-layout
	SPARES_DB=$(ECO_LAYOUT)/6_final.odb SPARES_OUT=$(ECO_CHECKS)/spares $(OPENROAD) scripts/spares_report.tcl

eco-check-abstract: eco-handoff
	$(MAKE) --no-print-directory check-abstract $(ECO_HANDOFF_VARS)

eco-handoff-readback: eco-handoff
	$(MAKE) --no-print-directory handoff-readback $(ECO_HANDOFF_VARS)

# Every check runs even after one fails (-k); the target then fails.
eco-signoff-checks: eco-handoff
	$(MAKE) -k eco-check-xcheck eco-check-scan eco-check-blend-loop eco-check-reset-clears eco-check-clocks eco-spares-report \
	  eco-check-abstract eco-handoff-readback

# The ECO level's whole sign-off and checks
signoff-eco: eco-handoff eco-synth
	@status=0; \
	signoff run signoff/dbs_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/dbs_eco || status=1; \
	$(MAKE) eco-signoff-checks || status=1; \
	exit $$status
