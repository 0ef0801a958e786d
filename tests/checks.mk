BUILD ?= build/wte
SIGNOFF_JOBS ?= 4
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: four-state random-start scan-shift utilization m7-tracks m7-aggressors views-readback signoff

four-state:
	tests/four_state/run.sh

# every bench run from the random start states that fired release 1.0's RTL
# assertions at time 0, before the assertions waited for the reset
random-start:
	tests/random_start/run.sh

SCAN_SHIFT_ODB ?= $(BUILD)/3_3_place.odb
scan-shift: $(SCAN_SHIFT_ODB)
	PLACED_ODB=$< tests/scan_shift/run.sh

utilization: $(BUILD)/1_synth.odb $(BUILD)/final.odb
	SYNTH_ODB=$(BUILD)/1_synth.odb FINAL_ODB=$(BUILD)/final.odb $(OPENROAD) tests/check_utilization.tcl

m7-tracks: $(BUILD)/final.odb
	ROUTED_ODB=$< $(OPENROAD) tests/check_m7_tracks.tcl

# the Liberty views read back into a top level that holds the block as one
# instance, each port's slack compared with the block's flat timing at SS, TT
# and FF (bounds in tests/views_readback/compare.py)
views-readback: $(foreach corner,slow typical fast,$(BUILD)/views/wte_$(corner).lib) $(BUILD)/views/wte.v
	VIEWS=$(BUILD)/views tests/views_readback/run.sh

M7_AGGRESSORS_ODB ?= $(BUILD)/final.odb
m7-aggressors: $(M7_AGGRESSORS_ODB)
	ROUTED_ODB=$< AGGRESSOR_DIR=$(BUILD)/m7_aggressors $(OPENROAD) tests/m7_aggressors.tcl

# sign-off
# Every check runs even after one has failed, and the target fails at the end
# if any did. Only the line of the sub-makes carries $(MAKE), so that a dry run
# (make -n) does not start the sign-off run itself.
VT_MIX_STAGES = 1_synth 3_1_global_place 3_2_scan 3_3_place 4_cts 5_2_route 5_3_eco 5_4_vt final
SIGNOFF_CHECKS = four-state random-start "scan-shift SCAN_SHIFT_ODB=$(BUILD)/final.odb" utilization m7-tracks m7-aggressors \
  $(foreach stage,$(VT_MIX_STAGES),"vt-mix VT_MIX_ODB=$(BUILD)/$(stage).odb")
SIGNOFF_FAILED = $(BUILD)/signoff_failed.txt

# The sign-off runs of the closed database and of the leakage-recovery ECO go
# on in the background beside the project's own checks. Only the line of the
# sub-makes carries $(MAKE), so that a dry run (make -n) starts neither a
# sign-off run nor a check.
SIGNOFF_CONFIGS = wte wte_eco
signoff: finish leakage
	@rm -f $(SIGNOFF_FAILED) $(foreach config,$(SIGNOFF_CONFIGS),$(BUILD)/signoff_$(config).rc)
	@mkdir -p $(LOGS)
	@for config in $(SIGNOFF_CONFIGS); do \
	  { signoff run signoff/$$config.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	    echo $$? > $(BUILD)/signoff_$$config.rc; } > $(LOGS)/signoff_$$config.log 2>&1 & \
	done
	@for check in $(SIGNOFF_CHECKS) leakage-checks; do \
	  echo "=== make $$check"; \
	  $(MAKE) --no-print-directory $$check || echo "make $$check" >> $(SIGNOFF_FAILED); \
	done
	@for config in $(SIGNOFF_CONFIGS); do \
	  while [ ! -s $(BUILD)/signoff_$$config.rc ]; do sleep 10; done; \
	  echo "=== signoff run signoff/$$config.toml"; tail -60 $(LOGS)/signoff_$$config.log; \
	  if [ "$$(cat $(BUILD)/signoff_$$config.rc)" != 0 ] || ! grep -q '^SIGNOFF PASS' $(LOGS)/signoff_$$config.log; then \
	    echo "signoff run signoff/$$config.toml: not SIGNOFF PASS" >> $(SIGNOFF_FAILED); fi; \
	done
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff failed:"; cat $(SIGNOFF_FAILED); exit 1; fi
	@echo "make signoff passed"
