# DBS hand-off views

# The database folder, the output folder and the stamp folder can be given
# on the command line. The flow is built first only for its own database.
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_DIR ?= build/handoff
HANDOFF_STAMPS ?= build/flow/stamps
HANDOFF_FLOW = $(if $(filter $(RESULTS),$(HANDOFF_RESULTS)),final)
HANDOFF_STAGE = HANDOFF_STAMPS=$(HANDOFF_STAMPS) python3 scripts/handoff_stage.py
HANDOFF_ENV = HANDOFF_RESULTS=$(HANDOFF_RESULTS) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_OPENROAD = $(HANDOFF_ENV) openroad -no_init -threads 4 -exit
HANDOFF_DATABASE = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_SCRIPTS = scripts/handoff_stage.py scripts/flow_stage.py scripts/handoff_setup.tcl
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
VIEWS = dbs.lef dbs_slow.lib dbs_fast.lib dbs_pins.csv dbs_spares.csv

.PHONY: handoff views check-abstract check-abstract-fails handoff-readback handoff-readback-fails

# Layout, netlist, parasitics, models, abstract, constraints and pin order
handoff: $(HANDOFF_FLOW)
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_STAGE) handoff-layout --inputs $(HANDOFF_SCRIPTS) $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_RESULTS)/6_final.v \
	  --outputs $(HANDOFF_DIR)/dbs.gds $(HANDOFF_DIR)/dbs.v -- \
	  sh -c 'cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/dbs.gds && cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_DIR)/dbs.v'
	$(HANDOFF_STAGE) handoff-parasitics --inputs $(HANDOFF_SCRIPTS) scripts/handoff_parasitics.tcl $(HANDOFF_DATABASE) \
	  --outputs $(HANDOFF_DIR)/dbs_slow.spef $(HANDOFF_DIR)/dbs_typ.spef $(HANDOFF_DIR)/dbs_fast.spef -- \
	  sh -c '$(HANDOFF_OPENROAD) scripts/handoff_parasitics.tcl'
	$(HANDOFF_STAGE) handoff-models --after handoff-parasitics --inputs $(HANDOFF_SCRIPTS) scripts/handoff_model.tcl constraints/func.sdc $(HANDOFF_DATABASE) \
	  --outputs $(HANDOFF_DIR)/dbs_slow.lib $(HANDOFF_DIR)/dbs_fast.lib -- \
	  sh -c 'HANDOFF_CORNER=slow $(HANDOFF_OPENROAD) scripts/handoff_model.tcl && HANDOFF_CORNER=fast $(HANDOFF_OPENROAD) scripts/handoff_model.tcl'
	$(HANDOFF_STAGE) handoff-constraints --after handoff-parasitics --inputs $(HANDOFF_SCRIPTS) scripts/handoff_constraints.tcl constraints/func.sdc constraints/shift.sdc $(HANDOFF_DATABASE) \
	  --outputs $(HANDOFF_DIR)/dbs_func.sdc $(HANDOFF_DIR)/dbs_shift.sdc -- \
	  sh -c 'HANDOFF_MODE=func $(HANDOFF_OPENROAD) scripts/handoff_constraints.tcl && HANDOFF_MODE=shift $(HANDOFF_OPENROAD) scripts/handoff_constraints.tcl'
	$(HANDOFF_STAGE) handoff-abstract --inputs $(HANDOFF_SCRIPTS) scripts/handoff_abstract.tcl $(HANDOFF_DATABASE) \
	  --outputs $(HANDOFF_DIR)/dbs.lef -- \
	  sh -c '$(HANDOFF_OPENROAD) scripts/handoff_abstract.tcl'
	$(HANDOFF_STAGE) handoff-pins --inputs $(HANDOFF_SCRIPTS) scripts/handoff_pins.tcl constraints/func.sdc $(HANDOFF_DATABASE) \
	  --outputs $(HANDOFF_DIR)/dbs_pins.csv -- \
	  sh -c '$(HANDOFF_OPENROAD) scripts/handoff_pins.tcl'
	$(HANDOFF_STAGE) handoff-spares --inputs $(HANDOFF_SCRIPTS) scripts/spares_report.tcl flow/spares.json $(HANDOFF_DATABASE) \
	  --outputs $(HANDOFF_DIR)/dbs_spares.csv -- \
	  sh -c 'SPARES_DB=$(HANDOFF_DATABASE) SPARES_OUT=$(HANDOFF_DIR)/spares $(HANDOFF_OPENROAD) scripts/spares_report.tcl && cp $(HANDOFF_DIR)/spares/spares.csv $(HANDOFF_DIR)/dbs_spares.csv'

# Committed views, copied from the hand-off
views: handoff
	cp $(addprefix $(HANDOFF_DIR)/,$(VIEWS)) views/base/
	@echo "views: copied $(VIEWS) from $(HANDOFF_DIR) to views/base"

check-abstract: handoff
	klayout -b -r scripts/check_abstract.py -rd lef=$(HANDOFF_DIR)/dbs.lef -rd gds=$(HANDOFF_DIR)/dbs.gds -rd tech=$(TECH_LEF)

# Show the abstract check failing on a copy with a pin on the north edge,
# Metal2 in the keep-out, a supply strap on TopMetal2 and an input without
# its gate area
check-abstract-fails: handoff
	@mkdir -p $(HANDOFF_DIR)/check-bad
	python3 scripts/mutate_abstract.py $(HANDOFF_DIR)/dbs.lef $(HANDOFF_DIR)/check-bad/dbs.lef
	@if klayout -b -r scripts/check_abstract.py -rd lef=$(HANDOFF_DIR)/check-bad/dbs.lef -rd gds=$(HANDOFF_DIR)/dbs.gds -rd tech=$(TECH_LEF) \
	    >$(HANDOFF_DIR)/check-bad/check.log 2>&1; then \
	  echo "check-abstract-fails: the check passed a bad abstract"; exit 1; fi
	@grep "^FAIL  pin irq on Metal2 at north" $(HANDOFF_DIR)/check-bad/check.log
	@grep "^FAIL  keep-out free on Metal2" $(HANDOFF_DIR)/check-bad/check.log
	@grep "^FAIL  nothing on TopVia2 or TopMetal2" $(HANDOFF_DIR)/check-bad/check.log
	@grep "^FAIL  antenna s_axis_tvalid has no ANTENNAGATEAREA" $(HANDOFF_DIR)/check-bad/check.log
	@echo "check-abstract-fails: the check failed as expected"

# Time the views in a wrapper against the block timed flat, at slow and fast
handoff-readback: handoff
	@mkdir -p $(HANDOFF_DIR)/readback
	for corner in slow fast; do \
	  HANDOFF_CORNER=$$corner $(HANDOFF_OPENROAD) scripts/handoff_block_slack.tcl || exit 1; \
	  HANDOFF_CORNER=$$corner $(HANDOFF_OPENROAD) scripts/handoff_model_slack.tcl || exit 1; \
	done
	$(HANDOFF_ENV) python3 scripts/handoff_compare.py >$(HANDOFF_DIR)/readback/compare.txt; status=$$?; \
	  cat $(HANDOFF_DIR)/readback/compare.txt; exit $$status

# Show the comparison failing on a slow model whose setup arc at
# s_axis_tdata[0] is 1 ns longer
handoff-readback-fails: handoff-readback
	@mkdir -p $(HANDOFF_DIR)/readback-bad
	cp $(HANDOFF_DIR)/readback/block_slow.tsv $(HANDOFF_DIR)/readback-bad/
	python3 scripts/mutate_model.py $(HANDOFF_DIR)/dbs_slow.lib $(HANDOFF_DIR)/readback-bad/dbs_slow.lib
	HANDOFF_CORNER=slow HANDOFF_MODEL=$(HANDOFF_DIR)/readback-bad/dbs_slow.lib HANDOFF_READBACK=$(HANDOFF_DIR)/readback-bad \
	  $(HANDOFF_OPENROAD) scripts/handoff_model_slack.tcl
	@if python3 scripts/handoff_compare.py --readback $(HANDOFF_DIR)/readback-bad --corners slow >$(HANDOFF_DIR)/readback-bad/compare.txt 2>&1; then \
	  echo "handoff-readback-fails: the comparison passed a changed arc"; exit 1; fi
	@grep "^FAIL  slow setup at s_axis_tdata\[0\]:" $(HANDOFF_DIR)/readback-bad/compare.txt
	@echo "handoff-readback-fails: the comparison failed as expected"
