BUILD ?= build/wte

.PHONY: four-state scan-shift

four-state:
	tests/four_state/run.sh

scan-shift: $(BUILD)/3_3_place.odb
	PLACED_ODB=$< tests/scan_shift/run.sh
