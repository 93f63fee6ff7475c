# checks and timing of a layout before routing: D0's trial in C0's outline

.PHONY: check-outline check-outline-case check-clock-trial check-clock-early-case \
	trial-classes trial-classes-place trial-classes-cts trial-classes-groute trial-classes-case

# TRIAL_SOURCE names the folder of the databases that are read, the revision's own by default.
TRIAL_SOURCE ?= $(BUILD)
TRIAL_CPUS ?= $(BACKEND_CPUS)
TRIAL_THREADS ?= 4
TRIAL_RUN = taskset -c $(TRIAL_CPUS) $(PNR_RUN)
TRIAL_INPUTS := $(FLOW_COMMON) constraints/func.sdc

# outline and pins against C0's placed layout

OUTLINE_REFERENCE ?= build/c0/6_place.def
OUTLINE_CASE := tests/cases/outline_bad

# C0's placed layout comes from C0's own rules in a make of its own, which leaves it as it is when
# its inputs are unchanged (CI builds it first, in c0-ci-flow).
check-outline: $(TRIAL_SOURCE)/6_place.odb
ifeq ($(OUTLINE_REFERENCE),build/c0/6_place.def)
	$(MAKE) REVISION=c0 build/c0/6_place.odb
endif
	python3 scripts/check_outline.py --def $(TRIAL_SOURCE)/6_place.def --reference $(OUTLINE_REFERENCE)

check-outline-case:
	mkdir -p $(BUILD)
	python3 scripts/check_outline.py --def $(OUTLINE_CASE)/placed.def --reference $(OUTLINE_CASE)/reference.def \
		> $(BUILD)/check_outline_case.log 2>&1; \
	status=$$?; cat $(BUILD)/check_outline_case.log; failed=$$(grep -c '^FAIL' $(BUILD)/check_outline_case.log); \
	if [ $$status -ne 1 ] || [ $$failed -ne 2 ] || ! grep -q '^FAIL pin pwdata\[3\]: ' $(BUILD)/check_outline_case.log; then \
		echo "the outline check missed the moved pin of $(OUTLINE_CASE) (exit $$status, $$failed FAIL lines)"; exit 1; fi
	@echo "the outline check fails the moved pin, as it must"

# clock arrivals of the tree before routing, judged with the revision's options

TRIAL_CLOCK_PARASITICS ?= global_routing

$(BUILD)/cts/clock.tsv: $(TRIAL_SOURCE)/cts/$(TOP).odb scripts/check_clock.tcl $(TRIAL_INPUTS)
	mkdir -p $(@D)
	CLOCK_DB=$< CLOCK_TABLE=$@ CLOCK_PARASITICS=$(TRIAL_CLOCK_PARASITICS) CLOCK_THREADS=$(TRIAL_THREADS) \
		$(TRIAL_RUN) scripts/check_clock.tcl > $(BUILD)/cts/check_clock.log 2>&1 \
		|| { tail -20 $(BUILD)/cts/check_clock.log; rm -f $@; exit 1; }

check-clock-trial: $(BUILD)/cts/clock.tsv
	python3 scripts/check_clock.py $< $(CLOCK_CHECK_OPTIONS)

# The case holds a histogram memory whose read clock is balanced with its read registers and whose
# write clock comes 0.18 ns early. Both must fail, and the capture memory's early read clock must not.
CLOCK_EARLY_CASE := tests/cases/backend/clock_d0_balanced.tsv

check-clock-early-case:
	@test -n "$(EARLY_READ_WINDOW)" || { echo "$(REVISION_NAME) sets no early read window"; exit 1; }
	mkdir -p $(BUILD)
	python3 scripts/check_clock.py $(CLOCK_EARLY_CASE) --early-read $(EARLY_READ_WINDOW) \
		> $(BUILD)/check_clock_early_case.log 2>&1; \
	status=$$?; cat $(BUILD)/check_clock_early_case.log; failed=$$(grep -c '^FAIL' $(BUILD)/check_clock_early_case.log); \
	if [ $$status -ne 1 ] || [ $$failed -ne 2 ] \
		|| ! grep -q '^FAIL u_hist_s1_l0.u_sram.u_mem/A_CLK leads' $(BUILD)/check_clock_early_case.log \
		|| ! grep -q '^FAIL u_hist_s1_l0.u_sram.u_mem/B_CLK is' $(BUILD)/check_clock_early_case.log; then \
		echo "the clock check missed the balanced read clock or the early write clock (exit $$status)"; exit 1; fi
	@echo "the clock check fails the balanced read clock and the early write clock, as it must"

# slack by path class at the slow corner: after placement with ideal clocks, after the tree and
# hold repair, and on the global routes

# the period that constraints/func.sdc takes where a revision sets none
TRIAL_PERIOD := $(or $(CLK_ADC_PERIOD),7.2727)
TRIAL_GROUTE_DB ?= $(TRIAL_SOURCE)/groute/$(TOP).odb
TRIAL_STAGES ?= place cts groute

# stage, database, parasitics, clocks
define trial_classes
$(BUILD)/reports/classes_$(1).tsv: $(2) scripts/trial_timing.tcl $(TRIAL_INPUTS)
	mkdir -p $$(@D)
	TRIAL_DB=$(2) TRIAL_PARASITICS=$(3) TRIAL_CLOCKS=$(4) TRIAL_TABLE=$$@.new \
		TRIAL_REPORT=$(BUILD)/reports/classes_$(1).rpt TRIAL_THREADS=$(TRIAL_THREADS) \
		$(TRIAL_RUN) scripts/trial_timing.tcl > $(BUILD)/reports/classes_$(1).log 2>&1 \
		|| { tail -20 $(BUILD)/reports/classes_$(1).log; rm -f $$@.new; exit 1; }
	@if grep -E '$(NOT_FOUND)' $(BUILD)/reports/classes_$(1).log; then \
		echo "a constraint matched nothing in the $(1) session"; rm -f $$@.new; exit 1; fi
	mv $$@.new $$@

$(BUILD)/reports/classes_$(1).txt: $(BUILD)/reports/classes_$(1).tsv scripts/trial_summary.py scripts/survey_summary.py
	python3 scripts/trial_summary.py $$< --period $(TRIAL_PERIOD) \
		--label "$(REVISION_NAME), $(2), $(3) estimate, $(4) clocks" > $$@.new; \
		status=$$$$?; cat $$@.new; [ $$$$status -eq 0 ] && mv $$@.new $$@

trial-classes-$(1): $(BUILD)/reports/classes_$(1).txt
endef

$(eval $(call trial_classes,place,$(TRIAL_SOURCE)/6_place.odb,placement,ideal))
$(eval $(call trial_classes,cts,$(TRIAL_SOURCE)/cts/$(TOP).odb,global_routing,propagated))
$(eval $(call trial_classes,groute,$(TRIAL_GROUTE_DB),global_routing,propagated))

trial-classes: $(foreach stage,$(TRIAL_STAGES),$(BUILD)/reports/classes_$(stage).txt)

# The summary must refuse a table cut off in its setup rows and one with a line cut short, each
# with exit code 1 on its own rule.
TRIAL_CASE := tests/cases/trial_bad

trial-classes-case:
	mkdir -p $(BUILD)
	@for fault in cut:'table end' unparsed:'table'; do \
		name=$${fault%%:*}; rule=$${fault#*:}; log=$(BUILD)/trial_classes_$$name.log; \
		python3 scripts/trial_summary.py $(TRIAL_CASE)/$$name.tsv --period 6.25 > $$log 2>&1; \
		status=$$?; cat $$log; \
		if [ $$status -ne 1 ] || ! grep -q "^FAIL $$rule: " $$log; then \
			echo "the class summary passed $(TRIAL_CASE)/$$name.tsv (exit $$status)"; exit 1; fi; \
		echo "the class summary refused $$name.tsv, as it must"; \
	done

# congested gcell edges of global routing by region, the tightest box traced to its nets and cells,
# and the region densities after the repairs

CONGESTION_BOX ?=
CONGESTION_LEFS := $(addprefix --lef ,$(LEF_FILES))

.PHONY: congestion-trace congestion-trace-case

$(BUILD)/reports/congestion.txt: $(TRIAL_SOURCE)/groute/$(TOP).odb scripts/congestion_trace.py scripts/check_floorplan.py
	mkdir -p $(@D)
	python3 scripts/congestion_trace.py --report $(TRIAL_SOURCE)/groute/congestion_initial.rpt \
		--report $(TRIAL_SOURCE)/groute/congestion.rpt --def $(TRIAL_SOURCE)/groute/$(TOP).def \
		--config $(FLOW_SETTINGS) --die $(DIE_SETTINGS) $(CONGESTION_LEFS) \
		$(if $(CONGESTION_BOX),--box $(CONGESTION_BOX)) > $@.new; \
		status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

congestion-trace: $(BUILD)/reports/congestion.txt

# a report cut off inside an entry must stop the trace with exit code 2
congestion-trace-case: $(TRIAL_SOURCE)/groute/$(TOP).odb
	mkdir -p $(BUILD)
	python3 scripts/congestion_trace.py --report tests/cases/congestion_bad/cut.rpt \
		--def $(TRIAL_SOURCE)/groute/$(TOP).def --config $(FLOW_SETTINGS) --die $(DIE_SETTINGS) \
		$(CONGESTION_LEFS) > $(BUILD)/congestion_trace_case.log 2>&1; \
	status=$$?; cat $(BUILD)/congestion_trace_case.log; \
	if [ $$status -ne 2 ] || ! grep -q '^ERROR .*cut.rpt: 2 entries, 1 read' $(BUILD)/congestion_trace_case.log; then \
		echo "the congestion trace read a report cut off inside an entry (exit $$status)"; exit 1; fi
	@echo "the congestion trace stops on the cut report, as it must"
