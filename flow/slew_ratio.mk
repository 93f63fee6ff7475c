# Ratio of sign-off's transitions to the flow's, net by net, on one revision's final layout. The
# flow's timer times the layout (scripts/flow_slews.tcl) on its own extraction and estimates, and
# scripts/slew_ratio.py joins that table with sign-off's per-net table of make transitions.
#
#   make slew-ratio                       A0 (c0-slew-ratio, d0-slew-ratio)
#   make slew-ratio SIGNOFF_ROOT=D        sign-off's table made from the sign-off runs kept in D
#   make slew-ratio SLEW_DB=F SLEW_TRANSITIONS=T   another database and sign-off table

.PHONY: slew-ratio slew-ratio-case

SLEW_DB ?= $(BUILD)/final/$(TOP).odb
SLEW_TRANSITIONS ?= $(TRANSITION_OUT)/nets.tsv
SLEW_OUT ?= $(BUILD)/reports/slew_ratio
SLEW_CPUS ?= $(BACKEND_CPUS)
SLEW_THREADS ?= 4
# nets that may stand in one table only, and data nets left out of the ratio R
SLEW_UNMATCHED ?=
SLEW_EXCLUDE ?=

slew-ratio:
	@test -f $(SLEW_DB) || { echo "no final layout of $(REVISION_NAME): $(SLEW_DB)"; exit 1; }
	@test -f $(SLEW_TRANSITIONS) || $(MAKE) transitions SIGNOFF_ROOT=$(SIGNOFF_ROOT)
	mkdir -p $(SLEW_OUT)
	SLEW_DB=$(SLEW_DB) SLEW_TABLE=$(SLEW_OUT)/flow.tsv SLEW_THREADS=$(SLEW_THREADS) \
		taskset -c $(SLEW_CPUS) $(PNR_RUN) scripts/flow_slews.tcl > $(SLEW_OUT)/session.log 2>&1 \
		|| { tail -20 $(SLEW_OUT)/session.log; exit 1; }
	@if grep -E '$(NOT_FOUND)' $(SLEW_OUT)/session.log; then \
		echo "a constraint matched nothing in the flow's timing session"; exit 1; fi
	python3 scripts/slew_ratio.py $(SLEW_OUT)/flow.tsv $(SLEW_TRANSITIONS) \
		--label $(REVISION_NAME) $(addprefix --unmatched ,$(SLEW_UNMATCHED)) \
		$(addprefix --exclude ,$(SLEW_EXCLUDE)) > $(SLEW_OUT)/summary.txt.new; \
		status=$$?; cat $(SLEW_OUT)/summary.txt.new; [ $$status -eq 0 ] \
		&& mv $(SLEW_OUT)/summary.txt.new $(SLEW_OUT)/summary.txt

# The ratio must refuse a sign-off table without its end row, one with a line it cannot read, and
# a flow table with two nets that sign-off's lacks when only one is named, each with exit code 1
# on its own rule.
SLEW_CASE := tests/cases/slew_ratio_bad

slew-ratio-case:
	mkdir -p $(BUILD)
	@for fault in cut:'table end' unparsed:'table' unmatched:'unmatched'; do \
		name=$${fault%%:*}; rule=$${fault#*:}; log=$(BUILD)/slew_ratio_$$name.log; \
		flow=$(SLEW_CASE)/flow.tsv; signoff=$(SLEW_CASE)/$$name.tsv; \
		if [ $$name = unmatched ]; then flow=$(SLEW_CASE)/unmatched.tsv; signoff=$(SLEW_CASE)/signoff.tsv; fi; \
		python3 scripts/slew_ratio.py $$flow $$signoff --label case --unmatched n4 > $$log 2>&1; \
		status=$$?; cat $$log; \
		if [ $$status -ne 1 ] || ! grep -q "^FAIL $$rule: " $$log; then \
			echo "the slew ratio passed $(SLEW_CASE)/$$name.tsv (exit $$status)"; exit 1; fi; \
		echo "the slew ratio refused $$name.tsv, as it must"; \
	done
	python3 scripts/slew_ratio.py $(SLEW_CASE)/flow.tsv $(SLEW_CASE)/signoff.tsv --label case \
		> $(BUILD)/slew_ratio_good.log 2>&1 \
		|| { cat $(BUILD)/slew_ratio_good.log; echo "the slew ratio refused the sound tables"; exit 1; }
	@grep -q "the flow's extraction .* 1.125 .* 0.889 .* 12  n1" $(BUILD)/slew_ratio_good.log \
		|| { cat $(BUILD)/slew_ratio_good.log; echo "the slew ratio gave the wrong target"; exit 1; }
	@echo "the slew ratio reads the sound tables and gives 12% on the extraction"

# The values of flow/rc.tcl: sign-off's slow-corner SPEF of the revision's final layout, fitted per
# layer and per via to the routed DEF, and per um to the flow's placement estimate.
#
#   make c0-rc-fit                        from the sign-off run in build/
#   make c0-rc-fit SIGNOFF_ROOT=D         from the sign-off run kept in folder D
RC_OUT ?= $(BUILD)/reports/rc_fit

.PHONY: rc-fit

rc-fit:
	@test -f $(TRANSITION_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_slow).spef \
		|| { echo "$(TRANSITION_SIGNOFF) holds no sign-off extraction of $(REVISION_NAME)"; exit 1; }
	@test -f $(BUILD)/final/$(TOP).odb || { echo "no final layout of $(REVISION_NAME)"; exit 1; }
	mkdir -p $(RC_OUT)
	RC_DB=$(BUILD)/final/$(TOP).odb RC_SPEF=$(RC_OUT)/placement.spef RC_THREADS=$(SLEW_THREADS) \
		taskset -c $(SLEW_CPUS) $(PNR_RUN) scripts/rc_estimate.tcl > $(RC_OUT)/session.log 2>&1 \
		|| { tail -20 $(RC_OUT)/session.log; exit 1; }
	python3 scripts/rc_fit.py $(TRANSITION_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_slow).spef \
		$(BUILD)/final/$(TOP).def $(RC_OUT)/placement.spef --platform $(PLATFORM)/setRC.tcl \
		> $(RC_OUT)/fit.txt; status=$$?; cat $(RC_OUT)/fit.txt; exit $$status
