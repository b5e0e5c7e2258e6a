# the flow to GDS, the post-route ECO, the hand-off views, the signoff command, then the project's own
# measurements, all on the ECO's database
SIGNOFF_OUT ?= build/signoff/fdp
FINAL_ODB = $(ECO_RESULTS)/6_final.odb
FINAL_SPEF = $(ECO_RESULTS)/6_final.spef
SIGNOFF_STEPS = signoff-run measure-clocks measure-utilization measure-vt measure-leakage scan-flush xcheck

.PHONY: signoff signoff-run

# every step runs even after a failure, so that one run lists every miss
signoff: eco
	$(MAKE) --no-print-directory views VIEWS_ODB=$(FINAL_ODB)
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step MEASURE_ODB=$(FINAL_ODB) MEASURE_CLOCK_ODB=$(FINAL_ODB) \
	    MEASURE_SPEF=$(FINAL_SPEF) SCAN_ODB=$(FINAL_ODB) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in$$failed"; exit 1; fi; \
	echo "make signoff: PASS"

# only SIGNOFF PASS counts, an open item on the pending list is still a miss
signoff-run:
	@mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run $(SIGNOFF_CONFIG) -D build=$(ECO_RESULTS) --out $(SIGNOFF_OUT) -j $(NUM_CORES) --record 2>&1 | tee $(SIGNOFF_OUT).log; \
	tail -1 $(SIGNOFF_OUT).log | grep -q '^SIGNOFF PASS'
