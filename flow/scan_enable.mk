# The scan-enable tree of a routed layout: its buffers and inverters, their levels from the port,
# the slowest net and the latest arrival at a scan-enable pin in shift mode with scan_en free, from
# one router session (scripts/check_scan_enable.tcl), judged by scripts/check_scan_enable.py.
#
#   make c0-check-scan-enable                      C0's final database on the flow's extraction
#   make c0-check-scan-enable SCAN_ENABLE_SPEF=F   the same on sign-off's SPEF F of that layout
#   make c0-check-scan-enable SCAN_ENABLE_DB=F     any database F
#   make c0-check-scan-enable-signoff              C0's final database on its whole sign-off run's SPEF

.PHONY: check-scan-enable check-scan-enable-signoff check-scan-enable-case

SCAN_ENABLE_DB ?= $(BUILD)/final/$(TOP).odb
SCAN_ENABLE_SPEF ?=
SCAN_ENABLE_OUT ?= $(BUILD)/reports/scan_enable
SCAN_ENABLE_THREADS ?= 4
# Shift mode's 40 ns period and 0.22 ns setup uncertainty (constraints/shift.sdc), and the tester's
# budget for scan_en, the 10 ns that the test inputs take in shift mode.
SCAN_SHIFT_TIMING := --period 40.0 --uncertainty 0.22 --budget 10.0

check-scan-enable:
	@test -n "$(SCAN_ENABLE_LIMITS)" || { echo "$(REVISION_NAME) sets no scan-enable limits"; exit 1; }
	@test -f $(SCAN_ENABLE_DB) || { echo "$(SCAN_ENABLE_DB) does not exist"; exit 1; }
	mkdir -p $(SCAN_ENABLE_OUT)
	SCAN_ENABLE_DB=$(SCAN_ENABLE_DB) SCAN_ENABLE_SPEF=$(SCAN_ENABLE_SPEF) SCAN_ENABLE_TABLE=$(SCAN_ENABLE_OUT)/tree.tsv \
		SCAN_ENABLE_THREADS=$(SCAN_ENABLE_THREADS) $(BACKEND_RUN) scripts/check_scan_enable.tcl \
		> $(SCAN_ENABLE_OUT)/session.log 2>&1 || { tail -20 $(SCAN_ENABLE_OUT)/session.log; exit 1; }
	@if grep -E '$(NOT_FOUND)' $(SCAN_ENABLE_OUT)/session.log; then \
		echo "a constraint matched nothing in the scan-enable session"; exit 1; fi
	python3 scripts/check_scan_enable.py $(SCAN_ENABLE_OUT)/tree.tsv --label "$(REVISION_NAME), $(SCAN_ENABLE_DB)" \
		$(SCAN_ENABLE_LIMITS) $(SCAN_SHIFT_TIMING) > $(SCAN_ENABLE_OUT)/summary.txt; \
		status=$$?; cat $(SCAN_ENABLE_OUT)/summary.txt; exit $$status

check-scan-enable-signoff:
	@test -f $(SIGNOFF_OUT)/parasitics/$(SIGNOFF_CORNER_slow).spef \
		|| { echo "$(SIGNOFF_OUT) holds no sign-off extraction of $(REVISION_NAME)"; exit 1; }
	$(MAKE) --no-print-directory check-scan-enable SCAN_ENABLE_SPEF=$(SIGNOFF_OUT)/parasitics/$(SIGNOFF_CORNER_slow).spef \
		SCAN_ENABLE_OUT=$(BUILD)/reports/scan_enable_signoff

# Each bad table must be refused on its own rule with the limits of C0: too many cells (against a
# limit of four), a pin seven cells from the port, a net at 1.2 ns, a pin arriving too late for the
# shift period, a cell that is not held and a pin that the timer does not reach fail (exit 1); a
# cut table, a line that cannot be read and an end row with the wrong count are refused (exit 2).
SCAN_ENABLE_CASE := tests/cases/scan_enable_bad
SCAN_ENABLE_CASE_LIMITS := --max-levels 6 --max-transition 1.0 --held $(SCAN_SHIFT_TIMING)

check-scan-enable-case:
	mkdir -p $(BUILD)
	@for fault in cells:1:cells:4 levels:1:levels:850 slow:1:transition:850 late:1:arrival:850 \
		unheld:1:held:850 untimed:1:arrival:850 cut:2:REFUSED:850 unparsed:2:REFUSED:850 count:2:REFUSED:850; do \
		name=$${fault%%:*}; rest=$${fault#*:}; code=$${rest%%:*}; rest=$${rest#*:}; \
		rule=$${rest%%:*}; cells=$${rest#*:}; log=$(BUILD)/scan_enable_$$name.log; \
		python3 scripts/check_scan_enable.py $(SCAN_ENABLE_CASE)/$$name.tsv --max-cells $$cells \
			$(SCAN_ENABLE_CASE_LIMITS) > $$log 2>&1; \
		status=$$?; grep -E '^(FAIL|REFUSED)' $$log; \
		if [ $$status -ne $$code ] || ! grep -qE "^(FAIL $$rule:|$$rule )" $$log; then \
			echo "the scan-enable check passed $(SCAN_ENABLE_CASE)/$$name.tsv (exit $$status)"; exit 1; fi; \
		echo "the scan-enable check refused $$name.tsv, as it must"; \
	done
	python3 scripts/check_scan_enable.py $(SCAN_ENABLE_CASE)/good.tsv --max-cells 850 $(SCAN_ENABLE_CASE_LIMITS) \
		> $(BUILD)/scan_enable_good.log 2>&1 || { cat $(BUILD)/scan_enable_good.log; \
		echo "the scan-enable check refused the sound table"; exit 1; }
	@echo "the scan-enable check passes the sound table"
