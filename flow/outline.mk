export OUTLINE_SYNTH_AREA ?= 12633
export OUTLINE_FLOPS ?= 13533
export OUTLINE_SCAN_AREA = 0.0729
export OUTLINE_TAP_AREA = 120
export OUTLINE_MACRO_AREA = 7535
export OUTLINE_UTILIZATION = 0.54
export OUTLINE_ASPECT = 1.5
export OUTLINE_MARGIN = 2.16
export OUTLINE_CORE_AREA := $(shell awk 'BEGIN { printf "%.1f", ($(OUTLINE_SYNTH_AREA) + $(OUTLINE_FLOPS) * $(OUTLINE_SCAN_AREA) + $(OUTLINE_TAP_AREA) + $(OUTLINE_MACRO_AREA)) / $(OUTLINE_UTILIZATION) }')
export OUTLINE_CORE_HEIGHT := $(shell awk 'BEGIN { m = $(OUTLINE_MARGIN); a = $(OUTLINE_ASPECT); h = (2 * m * (a + 1) + sqrt(4 * m * m * (a - 1) ^ 2 + 4 * a * $(OUTLINE_CORE_AREA))) / (2 * a); printf "%.3f", int((h - 2 * m) / 0.27 + 0.5) * 0.27 }')
export OUTLINE_CORE_WIDTH := $(shell awk 'BEGIN { m = $(OUTLINE_MARGIN); printf "%.3f", int(($(OUTLINE_ASPECT) * ($(OUTLINE_CORE_HEIGHT) + 2 * m) - 2 * m) / 0.054 + 0.5) * 0.054 }')
export CORE_AREA = $(OUTLINE_MARGIN) $(OUTLINE_MARGIN) $(shell awk 'BEGIN { printf "%.3f %.3f", $(OUTLINE_MARGIN) + $(OUTLINE_CORE_WIDTH), $(OUTLINE_MARGIN) + $(OUTLINE_CORE_HEIGHT) }')
export DIE_AREA = 0 0 $(shell awk 'BEGIN { printf "%.3f %.3f", 2 * $(OUTLINE_MARGIN) + $(OUTLINE_CORE_WIDTH), 2 * $(OUTLINE_MARGIN) + $(OUTLINE_CORE_HEIGHT) }')
