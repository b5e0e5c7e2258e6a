# release 1.2: the base layers of the hand-off database and the tools that built it, against
# release 1.1's record in eco/base_digest.txt and eco/base_tools.txt
DIGEST_ODB ?= build/flow/results/asap7/fdp/vt/6_final.odb
DIGEST_SOURCE ?= $(DIGEST_ODB)
DIGEST_FILE = eco/base_digest.txt
DIGEST_TOOLS = eco/base_tools.txt
DIGEST_RUN = FDP_ODB=$(DIGEST_ODB) FDP_DIGEST=$(DIGEST_FILE) openroad -exit -no_splash -no_init -threads 1 eco/flow/base_digest.tcl

.PHONY: meco-digest-write meco-digest-check

meco-digest-write:
	eco/flow/tool_versions.sh write $(DIGEST_TOOLS)
	FDP_DIGEST_MODE=write FDP_DIGEST_SOURCE="$(DIGEST_SOURCE)" $(DIGEST_RUN)

# both checks run, so that one run reports a tool change and a moved cell together
meco-digest-check:
	@status=0; \
	eco/flow/tool_versions.sh check $(DIGEST_TOOLS) || status=1; \
	FDP_DIGEST_MODE=check $(DIGEST_RUN) || status=1; \
	exit $$status
