# function checks: model, bench, four-state reset check, sign-off function group

SIGNOFF_JOBS ?= 8

.PHONY: model-test cases bench xcheck function ci picture scan-flush placed-timing

model-test:
	python3 model/test_model.py

cases:
	python3 tests/gen_cases.py

bench:
	tb/run.sh all

xcheck:
	scripts/xcheck.sh

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function -j $(SIGNOFF_JOBS)

ci:
	scripts/ci.sh

# layout picture of the placed design, coloured by unit
PICTURE_ODB ?= $(RESULTS)/3_place.odb
PICTURE ?= build/picture/placed.png

picture:
	mkdir -p $(dir $(PICTURE))
	ODB=$(PICTURE_ODB) BOXES=$(dir $(PICTURE))boxes.txt openroad -exit -no_splash scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes_file=$(dir $(PICTURE))boxes.txt -rd out_file=$(PICTURE) -rd width=900

# scan shift through every chain of a placed or final database
SCAN_ODB ?= $(RESULTS)/3_place.odb

scan-flush:
	scripts/scan_flush.sh $(SCAN_ODB)

# placed setup timing at SS by unit of the endpoint
placed-timing:
	RESULTS=$(RESULTS) openroad -exit -no_splash scripts/placed_timing.tcl
