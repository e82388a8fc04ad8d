# Release 1.3 ECO sources

ECO_SRC = build/eco/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch

.PHONY: eco-src ci-eco-function

# Copy the frozen sources, apply the ECO's patches and make its cases
# A patch must apply exactly, with no fuzz and no offset, because the
# sources it was made against are frozen.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -R rtl model tb tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch \
	      >$(ECO_SRC)/patch.log 2>&1; then \
	    cat $(ECO_SRC)/patch.log; echo "eco-src: $$patch does not apply"; exit 1; fi; \
	  cat $(ECO_SRC)/patch.log; \
	  if grep -q -i "offset\|fuzz" $(ECO_SRC)/patch.log; then echo "eco-src: $$patch does not apply exactly"; exit 1; fi; \
	done
	rm -f $(ECO_SRC)/patch.log
	cd $(ECO_SRC) && python3 model/check_model.py
	cd $(ECO_SRC) && python3 model/make_cases.py lock_hold tiles_hold

# Function checks of the ECO level on every landing
ci-eco-function: eco-src
	signoff run signoff/dbs_eco.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-eco-function
