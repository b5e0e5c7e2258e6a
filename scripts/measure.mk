# inputs, the placed database by default
MEASURE_ODB ?= $(RESULTS)/3_place.odb
MEASURE_FLOORPLAN_ODB ?= $(RESULTS)/2_floorplan.odb
MEASURE_CLOCK_ODB ?= $(RESULTS)/4_cts.odb
MEASURE_SPEF ?=
MEASURE_OPENROAD = FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash -no_init -threads $(NUM_CORES)

.PHONY: measure-vt measure-leakage measure-clocks measure-utilization

measure-vt:
	FDP_ODB=$(MEASURE_ODB) $(MEASURE_OPENROAD) scripts/vt_mix.tcl

measure-leakage:
	FDP_ODB=$(MEASURE_ODB) $(MEASURE_OPENROAD) scripts/leakage.tcl

measure-clocks:
	FDP_ODB=$(MEASURE_CLOCK_ODB) FDP_SPEF=$(MEASURE_SPEF) $(MEASURE_OPENROAD) scripts/clock_report.tcl

measure-utilization:
	FDP_ODB=$(MEASURE_ODB) FDP_FLOORPLAN_ODB=$(MEASURE_FLOORPLAN_ODB) $(MEASURE_OPENROAD) scripts/utilization.tcl

# power by group, on a routed database with its extracted parasitics and a workload
MEASURE_ACTIVITY ?=
MEASURE_CORNER ?= SS

.PHONY: measure-power

measure-power:
	FDP_ODB=$(MEASURE_ODB) FDP_SPEF=$(MEASURE_SPEF) FDP_ACTIVITY=$(MEASURE_ACTIVITY) FDP_CORNER=$(MEASURE_CORNER) \
	  $(MEASURE_OPENROAD) scripts/power_split.tcl

# port-path hold and setup at one corner and mode, on a routed database and its SPEF
MEASURE_PORT_CORNER ?= FF
MEASURE_PORT_MODE ?= func

.PHONY: measure-ports

measure-ports:
	FDP_ODB=$(MEASURE_ODB) FDP_SPEF=$(MEASURE_SPEF) FDP_CORNER=$(MEASURE_PORT_CORNER) FDP_MODE=$(MEASURE_PORT_MODE) \
	  $(MEASURE_OPENROAD) scripts/port_timing.tcl

# spare groups by location, for the integration notes
.PHONY: spare-list

spare-list:
	FDP_ODB=$(MEASURE_ODB) $(MEASURE_OPENROAD) scripts/spare_list.tcl
