# the Vt step on the routed database, in a flow variant of its own
VT_VARIANT ?= vt
VT_RESULTS = $(BUILD)/results/asap7/fdp/$(VT_VARIANT)
VT_LOGS = $(BUILD)/logs/asap7/fdp/$(VT_VARIANT)
VT_REPORTS = $(BUILD)/reports/asap7/fdp/$(VT_VARIANT)
VT_INPUT ?= $(RESULTS)/6_final.odb
VT_INPUT_SDC ?= $(dir $(VT_INPUT))6_1_fill.sdc
# the final stage's extraction of the input database, which is the same file that sign-off extracts
# (one set of RC rules for every corner; r14's copies compared equal byte for byte), so the step
# need not wait for the sign-off run
VT_SPEF_SS ?= $(dir $(VT_INPUT))6_final.spef
VT_SPEF_FF ?= $(VT_SPEF_SS)
# shares in percent, with margin inside the specification's limits of 25 and 35. The cells leak
# 0.32 mW of the block's 1.35 mW at TT (r14), so swaps past these stops save little and cost time.
VT_SLVT_TARGET ?= 20
VT_RVT_TARGET ?= 65

.PHONY: vt-step

vt-step:
	@for file in $(VT_INPUT) $(VT_INPUT_SDC) $(VT_SPEF_SS) $(VT_SPEF_FF); do \
	  test -s $$file || { echo "vt-step: no $$file" >&2; exit 1; }; \
	done
	mkdir -p $(VT_RESULTS) $(VT_LOGS) $(VT_REPORTS)
	rm -f $(addprefix $(VT_RESULTS)/6_final.,odb def v gds sdc) $(VT_RESULTS)/6_1_merged.gds
	cp $(VT_INPUT) $(VT_RESULTS)/vt_input.odb
	cp $(VT_INPUT_SDC) $(VT_RESULTS)/6_final.sdc
	cp $(subst /results/,/reports/,$(dir $(VT_INPUT)))scan_chains.txt $(VT_REPORTS)/
	set -o pipefail; FLOW_HOME=$(FLOW_HOME) FDP_VT_INPUT=$(VT_RESULTS)/vt_input.odb \
	  FDP_VT_SPEF_SS=$(VT_SPEF_SS) FDP_VT_SPEF_FF=$(VT_SPEF_FF) \
	  FDP_VT_SLVT_TARGET=$(VT_SLVT_TARGET) FDP_VT_RVT_TARGET=$(VT_RVT_TARGET) \
	  FDP_VT_RESULTS=$(VT_RESULTS) FDP_VT_REPORT=$(VT_REPORTS)/vt_swap.rpt \
	  openroad -exit -no_splash -no_init -threads $(NUM_CORES) flow/vt_swap.tcl 2>&1 | tee $(VT_LOGS)/6_vt_swap.log
	$(ORFS) FLOW_VARIANT=$(VT_VARIANT) do-gds
	@test -s $(VT_RESULTS)/6_final.gds || { echo "vt-step: no GDS written" >&2; exit 1; }
