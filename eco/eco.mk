# release 1.2: the patched copy of the frozen sources, under build/meco/src
MECO = build/meco
MECO_SRC = $(MECO)/src
MECO_PATCHES = $(sort $(wildcard eco/*.patch))
MECO_DESIGN = $(MECO)/design.json
MECO_FUNCTION_OUT ?= build/signoff-meco-function

.PHONY: meco-copy meco-model meco-cases meco-bench meco-xcheck meco-function

# a patch that does not apply exactly stops the copy
meco-copy:
	rm -rf $(MECO_SRC) $(MECO_DESIGN)
	mkdir -p $(MECO_SRC)
	cp -r rtl model tb tests design.json $(MECO_SRC)/
	set -e; for patch in $(MECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(MECO_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch; \
	done
	@if find $(MECO_SRC) -name '*.rej' | grep -q .; then echo "meco-copy: a patch left rejects" >&2; exit 1; fi
	python3 eco/meco_design.py $(MECO_SRC)/design.json $(MECO_DESIGN)

# the checks below run on the copy as it stands, so that they can run side by side
meco-model:
	@test -f $(MECO_DESIGN) || { echo "meco-model: no copy, run make meco-copy first" >&2; exit 1; }
	python3 $(MECO_SRC)/model/test_model.py

# the generator run again in a second copy gives the patched cases, and release 1.1's files are unchanged
MECO_CASES = $(MECO)/cases

meco-cases:
	@test -f $(MECO_DESIGN) || { echo "meco-cases: no copy, run make meco-copy first" >&2; exit 1; }
	rm -rf $(MECO_CASES)
	mkdir -p $(MECO_CASES)
	cp -r $(MECO_SRC)/model $(MECO_SRC)/tests $(MECO_CASES)/
	rm -rf $(MECO_CASES)/tests/cases
	python3 $(MECO_CASES)/tests/gen_cases.py > $(MECO_CASES)/gen.log
	diff -r $(MECO_SRC)/tests/cases $(MECO_CASES)/tests/cases
	set -e; for file in $$(cd tests/cases && find . -type f); do \
	  cmp tests/cases/$$file $(MECO_SRC)/tests/cases/$$file; \
	done

meco-bench:
	@test -f $(MECO_DESIGN) || { echo "meco-bench: no copy, run make meco-copy first" >&2; exit 1; }
	FDP_TB_BUILD=$(abspath $(MECO)/tb) $(MECO_SRC)/tb/run.sh all

# the locked four-state bench and models read the copy's RTL
meco-xcheck:
	@test -f $(MECO_DESIGN) || { echo "meco-xcheck: no copy, run make meco-copy first" >&2; exit 1; }
	FDP_XCHECK_BUILD=$(MECO)/xcheck scripts/xcheck.sh $(MECO_SRC)/rtl

meco-function:
	@test -f $(MECO_DESIGN) || { echo "meco-function: no copy, run make meco-copy first" >&2; exit 1; }
	signoff run signoff/fdp_meco.toml --only design,bench,coverage,mutants --out $(MECO_FUNCTION_OUT) -j $(SIGNOFF_JOBS)
