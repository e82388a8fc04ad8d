# Release 1.3: the ECO level (dbs_eco)
#
# eco-synth synthesizes the patched RTL (build/eco/src, from mk/eco.mk) for
# sign-off's equivalence check of the ECO level. The metal-only ECO itself
# starts from the base's final database.

ECO_WORK = $(CURDIR)/build/eco/flow
ECO_RESULTS = build/eco/flow/results/ihp-sg13g2/dbs/base
ECO_RTL = $(addprefix $(CURDIR)/build/eco/src/,$(RTL))

.PHONY: eco-synth

eco-synth: eco-src
	$(STAGE) eco-synth --inputs flow/config.mk $(addprefix build/eco/src/,$(RTL)) \
	  --outputs $(ECO_RESULTS)/1_2_yosys.v -- \
	  $(ORFS) WORK_HOME=$(ECO_WORK) DBS_RTL="$(ECO_RTL)" do-yosys-canonicalize do-yosys
