VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_ODB:.odb=.gds)
VIEWS_DIR ?= build/views
# placement gives a trial on an unrouted database, with neither GDS nor SPEF, and is never handed off
VIEWS_PARASITICS ?= extracted
VIEWS_FILES = fdp.gds fdp.lef fdp.v fdp_ss.spef fdp_ff.spef fdp_ss.lib fdp_ff.lib fdp_shift_ss.lib fdp_shift_ff.lib fdp_func.sdc fdp_shift.sdc
VIEWS_OPENROAD = FLOW_HOME=$(FLOW_HOME) FDP_ODB=$(VIEWS_ODB) FDP_VIEWS=$(VIEWS_DIR) FDP_PARASITICS=$(VIEWS_PARASITICS) \
  openroad -exit -no_splash -no_init -threads $(NUM_CORES) scripts/views.tcl
# the flow's own settings, so the views use its corner Liberty and extraction rules
views_flow = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')

.PHONY: views

views:
	@test -s $(VIEWS_ODB) || { echo "views: no database at $(VIEWS_ODB)" >&2; exit 1; }
ifneq ($(VIEWS_PARASITICS),placement)
	@test -s $(VIEWS_GDS) || { echo "views: no GDS at $(VIEWS_GDS)" >&2; exit 1; }
endif
	mkdir -p $(VIEWS_DIR)/logs
	rm -f $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	@set -o pipefail; FDP_VIEWS_STEP=layout FDP_RCX_RULES='$(call views_flow,RCX_RULES)' $(VIEWS_OPENROAD) 2>&1 | tee $(VIEWS_DIR)/logs/layout.log
	@set -o pipefail; FDP_VIEWS_STEP=ss FDP_LIBERTY='$(call views_flow,SLOW_LIB_FILES)' $(VIEWS_OPENROAD) 2>&1 | tee $(VIEWS_DIR)/logs/ss.log
	@set -o pipefail; FDP_VIEWS_STEP=ff FDP_LIBERTY='$(call views_flow,FAST_LIB_FILES)' $(VIEWS_OPENROAD) 2>&1 | tee $(VIEWS_DIR)/logs/ff.log
	@set -o pipefail; FDP_VIEWS_STEP=shift_ss FDP_LIBERTY='$(call views_flow,SLOW_LIB_FILES)' $(VIEWS_OPENROAD) 2>&1 | tee $(VIEWS_DIR)/logs/shift_ss.log
	@set -o pipefail; FDP_VIEWS_STEP=shift_ff FDP_LIBERTY='$(call views_flow,FAST_LIB_FILES)' $(VIEWS_OPENROAD) 2>&1 | tee $(VIEWS_DIR)/logs/shift_ff.log
	@set -o pipefail; FDP_VIEWS_STEP=func FDP_LIBERTY='$(call views_flow,SLOW_LIB_FILES)' $(VIEWS_OPENROAD) 2>&1 | tee $(VIEWS_DIR)/logs/func.log
	@set -o pipefail; FDP_VIEWS_STEP=shift FDP_LIBERTY='$(call views_flow,SLOW_LIB_FILES)' $(VIEWS_OPENROAD) 2>&1 | tee $(VIEWS_DIR)/logs/shift.log
ifneq ($(VIEWS_PARASITICS),placement)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/fdp.gds
endif
	{ cat scripts/views_notes.txt; echo; \
	  echo "Written from $(VIEWS_ODB) at commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)."; } > $(VIEWS_DIR)/NOTES.txt

# each view read back once, each Liberty in a session of its own
VIEWS_CHECK_OPENROAD = FLOW_HOME=$(FLOW_HOME) FDP_VIEWS=$(VIEWS_DIR) FDP_DIE='$(DIE_AREA)' FDP_VIEWS_FILES='$(VIEWS_FILES)' \
  FDP_LEF='$(call views_flow,SC_LEF) $(call views_flow,ADDITIONAL_LEFS)' FDP_LIBERTY='$(call views_flow,SLOW_LIB_FILES)' \
  openroad -exit -no_splash -no_init scripts/views_check.tcl

.PHONY: views-check

views-check:
	@failed=""; \
	for step in lef ss ff shift_ss shift_ff netlist; do \
	  FDP_VIEWS_CHECK=$$step $(VIEWS_CHECK_OPENROAD) || failed="$$failed $$step"; \
	done; \
	klayout -b -r scripts/views_check.py -rd views=$(VIEWS_DIR) -rd die='$(DIE_AREA)' \
	  -rd kit=$(FLOW_HOME)/platforms/asap7 || failed="$$failed gds"; \
	if [ -n "$$failed" ]; then echo "make views-check: FAIL in$$failed"; exit 1; fi; \
	echo "make views-check: PASS"
