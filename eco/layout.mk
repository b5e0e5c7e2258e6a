# release 1.2: the metal-only ECO on release 1.1's hand-off database, in a flow variant of its own
MECO_VARIANT = meco
MECO_RESULTS = $(BUILD)/results/asap7/fdp/$(MECO_VARIANT)
MECO_REPORTS = $(BUILD)/reports/asap7/fdp/$(MECO_VARIANT)
MECO_LOGS = $(BUILD)/logs/asap7/fdp/$(MECO_VARIANT)
MECO_ODB = $(MECO_RESULTS)/6_final.odb
MECO_SYNTH_VARIANT = meco_synth
MECO_SYNTH = $(BUILD)/results/asap7/fdp/$(MECO_SYNTH_VARIANT)/1_2_yosys.v
MECO_START = $(VT_RESULTS)/6_final.odb
MECO_CHANGES = $(MECO_REPORTS)/meco_changes.txt
# the changed nets are routed on M2 and M3 first, the lowest pair that the kit routes signals on
MECO_TOP_LAYER ?= M3
MECO_OPENROAD = FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash -no_init -threads $(NUM_CORES)

.PHONY: meco-synth meco-eco

# a fresh synthesis of the patched RTL, which equivalence compares with the ECO's netlist
meco-synth:
	@test -f $(MECO_DESIGN) || { echo "meco-synth: no copy, run make meco-copy first" >&2; exit 1; }
	rm -rf $(dir $(MECO_SYNTH))
	$(MAKE) --no-print-directory synth RTL=$(MECO_SRC)/rtl VARIANT=$(MECO_SYNTH_VARIANT)
	@test -s $(MECO_SYNTH) || { echo "meco-synth: no netlist at $(MECO_SYNTH)" >&2; exit 1; }

# the rebuilt base is compared with release 1.1's digest before any change
meco-eco:
	@test -s $(MECO_START) || { echo "meco-eco: no database at $(MECO_START)" >&2; exit 1; }
	$(MAKE) --no-print-directory meco-digest-check DIGEST_ODB=$(MECO_START)
	rm -rf $(MECO_RESULTS) $(MECO_REPORTS) $(MECO_LOGS)
	mkdir -p $(MECO_RESULTS) $(MECO_REPORTS) $(MECO_LOGS)
	set -o pipefail; FDP_MECO_INPUT=$(MECO_START) FDP_MECO_CHAINS_IN=$(VT_REPORTS)/scan_chains.txt \
	  FDP_MECO_CHAINS_OUT=$(MECO_REPORTS)/scan_chains.txt FDP_MECO_CHANGES=$(MECO_CHANGES) \
	  FDP_MECO_ODB_OUT=$(MECO_RESULTS)/meco_connected.odb \
	  $(MECO_OPENROAD) eco/flow/meco_connect.tcl 2>&1 | tee $(MECO_LOGS)/6_meco_connect.log
	FDP_MECO_TOP_LAYER=$(MECO_TOP_LAYER) FDP_MECO_THREADS=$(NUM_CORES) eco/flow/meco_route.sh \
	  $(MECO_RESULTS)/meco_connected.odb $(MECO_CHANGES) $(MECO_RESULTS) $(MECO_REPORTS) $(MECO_LOGS) $(MECO_RESULTS)/6_1_fill.odb
	@test -s $(MECO_RESULTS)/6_1_fill.odb || { echo "meco-eco: the routing step wrote no database" >&2; exit 1; }
	cp $(VT_RESULTS)/6_final.sdc $(MECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(MECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=$(MECO_VARIANT) do-6_report do-gds
	@test -s $(MECO_RESULTS)/6_final.gds || { echo "meco-eco: no GDS written" >&2; exit 1; }

# sign-off of the ECO's database, and the project's own checks on it
SIGNOFF_MECO_OUT ?= build/signoff/fdp_meco
MECO_SPEF_SS = $(SIGNOFF_MECO_OUT)/parasitics/SS.spef
MECO_SPEF_FF = $(SIGNOFF_MECO_OUT)/parasitics/FF.spef

.PHONY: meco-lef-same meco-scope signoff-meco meco-check-floorplan meco-clocks meco-vt meco-ports meco-power-target meco-scan-flush meco-views meco-views-check \
  meco-release

# every connection that the ECO changed is on a net of its report, and no unit whose source the
# patch leaves alone changes in function; this stands in for sign-off's rtl check (signoff/pending)
meco-scope:
	python3 eco/flow/netlist_scope.py $(VT_RESULTS)/6_final.v $(MECO_RESULTS)/6_final.v $(MECO_CHANGES) eco/rtl.patch

signoff-meco:
	@mkdir -p $(dir $(SIGNOFF_MECO_OUT))
	signoff run signoff/fdp_meco.toml -D vt=$(VT_RESULTS) -D meco=$(MECO_RESULTS) -D synth=$(dir $(MECO_SYNTH)) \
	  --out $(SIGNOFF_MECO_OUT) -j $(NUM_CORES) --record 2>&1 | tee $(SIGNOFF_MECO_OUT).log; \
	tail -1 $(SIGNOFF_MECO_OUT).log | grep -q '^SIGNOFF PASS'

# the spare rule takes the groups as they now stand, with the used cells counted
meco-check-floorplan:
	FDP_RESULTS=$(RESULTS) FDP_PLACED=$(MECO_ODB) openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

meco-clocks:
	$(MAKE) --no-print-directory measure-clocks MEASURE_CLOCK_ODB=$(MECO_ODB) MEASURE_SPEF=$(MECO_SPEF_SS)

meco-vt:
	$(MAKE) --no-print-directory measure-vt MEASURE_ODB=$(MECO_ODB)

meco-ports:
	$(MAKE) --no-print-directory measure-ports MEASURE_ODB=$(MECO_ODB) MEASURE_SPEF=$(MECO_SPEF_FF) \
	  MEASURE_PORT_CORNER=FF MEASURE_PORT_MODE=func

meco-power-target:
	python3 scripts/power_target.py $(SIGNOFF_MECO_OUT)/report.json

meco-scan-flush:
	FDP_SCAN_BUILD=build/scanflush-meco scripts/scan_flush.sh $(MECO_ODB) $(MECO_REPORTS)/scan_chains.txt

# release 1.2's hand-off views come from the ECO's database
meco-views:
	$(MAKE) --no-print-directory views VIEWS_ODB=$(MECO_ODB) VIEWS_DIR=build/views

meco-views-check:
	$(MAKE) --no-print-directory views-check VIEWS_DIR=build/views

# a metal-only change leaves the abstract as it was: release 1.2's LEF equals release 1.1's
meco-lef-same:
	@for file in build/views/fdp.lef build/views-1.1/fdp.lef; do \
	  test -s $$file || { echo "FAIL  lef_same  no $$file"; exit 1; }; \
	done
	@cmp build/views/fdp.lef build/views-1.1/fdp.lef && echo "PASS  lef_same  build/views/fdp.lef equals build/views-1.1/fdp.lef"

SIGNOFF_MECO_RELEASE_OUT ?= build/signoff/fdp_meco-release

meco-release:
	@test -s $(MECO_ODB) || { echo "meco-release: no database at $(MECO_ODB)" >&2; exit 1; }
	@mkdir -p $(dir $(SIGNOFF_MECO_RELEASE_OUT))
	signoff run signoff/fdp_meco.toml -D vt=$(VT_RESULTS) -D meco=$(MECO_RESULTS) -D synth=$(dir $(MECO_SYNTH)) \
	  --out $(SIGNOFF_MECO_RELEASE_OUT) -j $(NUM_CORES) --release 2>&1 | tee $(SIGNOFF_MECO_RELEASE_OUT).log; \
	tail -1 $(SIGNOFF_MECO_RELEASE_OUT).log | grep -q '^SIGNOFF PASS'
