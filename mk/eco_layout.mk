# Release 1.3: the ECO level (dbs_eco)
#
# eco-synth synthesizes the patched RTL (build/eco/src, from mk/eco.mk) for
# sign-off's equivalence check of the ECO level. The metal-only ECO itself
# starts from the base's final database.

ECO_WORK = $(CURDIR)/build/eco/flow
ECO_RESULTS = build/eco/flow/results/ihp-sg13g2/dbs/base
ECO_RTL = $(addprefix $(CURDIR)/build/eco/src/,$(RTL))

.PHONY: eco-synth eco-placed eco-signoff-early eco-check-xcheck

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
