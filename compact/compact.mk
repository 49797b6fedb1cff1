# Release 1.5: the compact derivative of release 1.4
#
# The derivative is release 1.4's RTL (the patched copy in build/mrev/src)
# laid out from synthesis onwards in a smaller outline, in a folder of its
# own, with the stages of 1.0. The settings that differ from 1.0's are the
# make variables in COMPACT_SETTINGS, each derived in "Release 1.5: the
# compact derivative" (section Floorplan). Nothing here changes a setting of
# an earlier release.

COMPACT_BUILD := $(BUILD)/compact
COMPACT_FINAL_DIR := $(COMPACT_BUILD)/final

# Outline: core 2,880 sites by 354 rows, die 159.84 x 99.90 um
COMPACT_CORE_SIZE := 155.52 95.58

# Settings that differ from 1.0's
COMPACT_SETTINGS := CORE_SIZE="$(COMPACT_CORE_SIZE)"

COMPACT_MAKE = $(MAKE) BUILD=$(COMPACT_BUILD) RTL_FILES="$(MREV_RTL_FILES)" $(COMPACT_SETTINGS)

.PHONY: compact-synth compact-place compact-route compact-final
compact-synth: $(MREV_APPLIED)
	$(COMPACT_MAKE) synth

compact-place: $(MREV_APPLIED)
	$(COMPACT_MAKE) place

compact-route: $(MREV_APPLIED)
	$(COMPACT_MAKE) route

compact-final: $(MREV_APPLIED)
	$(COMPACT_MAKE) final
