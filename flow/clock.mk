# clock tree report of a stage's database
# The database is taken as it is and never rebuilt from here, so that the
# trees of earlier releases can be measured too.
CLOCK_REPORT_ODB ?= $(BUILD)/4_cts.odb
CLOCK_REPORT_OUT ?= $(BUILD)/clock_report
CLOCK_REPORT_THREADS := 4
CLOCK_REPORT_OPENROAD = openroad -no_init -threads $(CLOCK_REPORT_THREADS) -exit
CLOCK_REPORT_SECTIONS = structure latency_slow latency_typical latency_fast power

.PHONY: clock-report

# One corner a session. The first session extracts a routed database's
# wires for the other two.
clock-report:
	@test -f "$(CLOCK_REPORT_ODB)" || { echo "clock report: $(CLOCK_REPORT_ODB) is missing"; exit 1; }
	@mkdir -p $(CLOCK_REPORT_OUT)
	rm -f $(CLOCK_REPORT_OUT)/*.txt $(CLOCK_REPORT_OUT)/*.log $(CLOCK_REPORT_OUT)/parasitics.spef
	CLOCK_REPORT_ODB=$(CLOCK_REPORT_ODB) CLOCK_ACTIVITY_DIR=$(CLOCK_REPORT_OUT)/activity \
	  CLOCK_ACTIVITY_JOBS=$(CLOCK_REPORT_THREADS) flow/clock_activity.sh
	$(call clock_session,slow,structure latency)
	$(call clock_session,typical,latency power)
	$(call clock_session,fast,latency)
	for section in $(CLOCK_REPORT_SECTIONS); do cat $(CLOCK_REPORT_OUT)/$$section.txt; echo; done \
	  > $(CLOCK_REPORT_OUT)/clock_report.txt.new
	mv $(CLOCK_REPORT_OUT)/clock_report.txt.new $(CLOCK_REPORT_OUT)/clock_report.txt
	@echo "clock report in $(CLOCK_REPORT_OUT)/clock_report.txt"

define clock_session
	CLOCK_REPORT_ODB=$(CLOCK_REPORT_ODB) CLOCK_REPORT_OUT=$(CLOCK_REPORT_OUT) CLOCK_REPORT_CORNER=$(1) \
	  CLOCK_REPORT_PARTS='$(2)' CLOCK_ACTIVITY=$(CLOCK_REPORT_OUT)/activity/activity.tsv \
	  $(CLOCK_REPORT_OPENROAD) flow/clock_report.tcl > $(CLOCK_REPORT_OUT)/$(1).log 2>&1 \
	  || { tail -20 $(CLOCK_REPORT_OUT)/$(1).log; exit 1; }
endef
