# checks and slack by path class of a revision's layout at each stage: D0 in C0's outline

.PHONY: check-outline check-outline-case check-clock-trial check-clock-early-case trial-classes \
	trial-classes-place trial-classes-cts trial-classes-groute trial-classes-route trial-classes-final \
	trial-classes-signoff trial-classes-case class-table class-table-case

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

# slack by path class at every stage, in both modes: setup at the slow corner, and hold at the
# fast corner once the clocks are built. Placement has the placement estimate and ideal clocks, the
# tree and global routing the global-route estimate, the detailed routes and the ECO the flow's
# extraction, and sign-off its own database, SPEF and libraries.

# the period that constraints/func.sdc takes where a revision sets none
TRIAL_PERIOD := $(or $(CLK_ADC_PERIOD),7.2727)
TRIAL_PERIOD_func := $(TRIAL_PERIOD)
TRIAL_PERIOD_shift := 40.0
TRIAL_GROUTE_DB ?= $(TRIAL_SOURCE)/groute/$(TOP).odb
TRIAL_SIGNOFF ?= $(SIGNOFF_OUT)
TRIAL_STAGES ?= place cts groute
# sign-off's database is written by the open timer that sign-off runs, so its sessions run there
TRIAL_STA = taskset -c $(TRIAL_CPUS) openroad -no_splash -no_init -threads $(TRIAL_THREADS) -exit

TRIAL_DB_place := $(TRIAL_SOURCE)/6_place.odb
TRIAL_DB_cts := $(TRIAL_SOURCE)/cts/$(TOP).odb
TRIAL_DB_groute := $(TRIAL_GROUTE_DB)
TRIAL_DB_route := $(TRIAL_SOURCE)/route/$(TOP).odb
TRIAL_DB_final := $(TRIAL_SOURCE)/final/$(TOP).odb
TRIAL_DB_signoff := $(TRIAL_SIGNOFF)/layout/final.odb
TRIAL_PARASITICS_place := placement
TRIAL_PARASITICS_cts := global_routing
TRIAL_PARASITICS_groute := global_routing
TRIAL_PARASITICS_route := extraction
TRIAL_PARASITICS_final := extraction
TRIAL_PARASITICS_signoff := spef
TRIAL_SESSIONS_place := func_slow shift_slow
TRIAL_SESSIONS_ROUTED := func_slow func_fast shift_slow shift_fast
$(foreach stage,cts groute route final signoff,$(eval TRIAL_SESSIONS_$(stage) := $(TRIAL_SESSIONS_ROUTED)))
$(foreach corner,slow fast,$(eval TRIAL_SPEF_signoff_$(corner) := $(TRIAL_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef))
$(foreach corner,slow fast,$(eval TRIAL_LIBS_signoff_$(corner) := $(HANDOFF_LIBS_$(corner))))

# The stamp holds the path and content of a stage's database and SPEF files, so that its tables are
# timed again when TRIAL_SOURCE or TRIAL_SIGNOFF names another layout.
define trial_stamp
$(BUILD)/stamps/classes_$(1): FORCE
	@$(STAMP) $$@ $(TRIAL_DB_$(1)) $(TRIAL_SPEF_$(1)_slow) $(TRIAL_SPEF_$(1)_fast)
endef

# stage, mode, corner
define trial_session
$(BUILD)/reports/classes_$(1)_$(2)_$(3).tsv: $(BUILD)/stamps/classes_$(1) scripts/trial_timing.tcl $(TRIAL_INPUTS) \
		constraints/shift.sdc
	mkdir -p $$(@D)
	TRIAL_DB=$(TRIAL_DB_$(1)) TRIAL_PARASITICS=$(TRIAL_PARASITICS_$(1)) \
		TRIAL_CLOCKS=$(if $(filter place,$(1)),ideal,propagated) TRIAL_MODE=$(2) TRIAL_CORNER=$(3) \
		TRIAL_SPEF=$(TRIAL_SPEF_$(1)_$(3)) TRIAL_LIBS="$(TRIAL_LIBS_$(1)_$(3))" TRIAL_TABLE=$$@.new \
		TRIAL_REPORT=$(BUILD)/reports/classes_$(1)_$(2)_$(3).rpt TRIAL_THREADS=$(TRIAL_THREADS) \
		$(if $(filter signoff,$(1)),$(TRIAL_STA),$(TRIAL_RUN)) scripts/trial_timing.tcl \
		> $(BUILD)/reports/classes_$(1)_$(2)_$(3).log 2>&1 \
		|| { tail -20 $(BUILD)/reports/classes_$(1)_$(2)_$(3).log; rm -f $$@.new; exit 1; }
	@if grep -E '$(NOT_FOUND)' $(BUILD)/reports/classes_$(1)_$(2)_$(3).log; then \
		echo "a constraint matched nothing in the $(1) session, $(2) mode at $(3)"; rm -f $$@.new; exit 1; fi
	mv $$@.new $$@

$(BUILD)/reports/classes_$(1)_$(2)_$(3).txt: $(BUILD)/reports/classes_$(1)_$(2)_$(3).tsv scripts/trial_summary.py \
		scripts/survey_summary.py
	python3 scripts/trial_summary.py $$< --period $(TRIAL_PERIOD_$(2)) --mode $(2) --corner $(3) \
		$(if $(filter route final signoff,$(1)),--annotated) \
		--label "$(REVISION_NAME), $(TRIAL_DB_$(1)), $(TRIAL_PARASITICS_$(1)) parasitics" > $$@.new; \
		status=$$$$?; cat $$@.new; [ $$$$status -eq 0 ] && mv $$@.new $$@
endef

$(foreach stage,place cts groute route final signoff,$(eval $(call trial_stamp,$(stage))))
trial_tables = $(foreach session,$(TRIAL_SESSIONS_$(1)),$(BUILD)/reports/classes_$(1)_$(session).$(2))
$(foreach stage,place cts groute route final signoff,$(foreach session,$(TRIAL_SESSIONS_$(stage)),\
	$(eval $(call trial_session,$(stage),$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session)))))))
$(foreach stage,place cts groute route final signoff,$(eval trial-classes-$(stage): $(call trial_tables,$(stage),txt)))

trial-classes: $(foreach stage,$(TRIAL_STAGES),trial-classes-$(stage))

# One table of every stage. A stage is in it when its database is there, and sign-off when its run
# left a report; the others print as not run, and none of them is built here.
CLASS_STAGES := place cts groute route final signoff
class_ready = $(wildcard $(if $(filter signoff,$(1)),$(TRIAL_SIGNOFF)/report.json,$(TRIAL_DB_$(1))))
CLASS_RUN := $(foreach stage,$(CLASS_STAGES),$(if $(call class_ready,$(stage)),$(stage)))

$(BUILD)/reports/classes.txt: $(foreach stage,$(CLASS_RUN),$(call trial_tables,$(stage),tsv)) \
		scripts/class_table.py scripts/trial_summary.py scripts/survey_summary.py FORCE
	python3 scripts/class_table.py --period $(TRIAL_PERIOD_func) --shift-period $(TRIAL_PERIOD_shift) \
		$(foreach stage,$(CLASS_RUN),$(foreach session,$(TRIAL_SESSIONS_$(stage)),\
			--session $(stage) $(subst _, ,$(session)) $(BUILD)/reports/classes_$(stage)_$(session).tsv)) \
		$(foreach stage,$(filter-out $(CLASS_RUN),$(CLASS_STAGES)),--not-run $(stage)) \
		$(if $(filter signoff,$(CLASS_RUN)),--signoff $(TRIAL_SIGNOFF)/report.json \
			--signoff-layout $(TRIAL_SOURCE)/final/$(TOP).def) \
		--corners $(SIGNOFF_CORNER_slow) $(SIGNOFF_CORNER_fast) --label "$(REVISION_NAME), $(TRIAL_SOURCE)" > $@.new; \
		status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

class-table: $(BUILD)/reports/classes.txt

# The summary must refuse a table cut off in its setup rows, one with a line cut short, one of
# another corner and one of routed wires with loaded drivers left without parasitics, each with
# exit code 1 on its own rule.
TRIAL_CASE := tests/cases/trial_bad

trial-classes-case:
	mkdir -p $(BUILD)
	@for fault in cut:'table end' unparsed:'table' session:'session' unannotated:'annotation'; do \
		name=$${fault%%:*}; rule=$${fault#*:}; log=$(BUILD)/trial_classes_$$name.log; \
		options=; [ $$name = unannotated ] && options=--annotated; \
		python3 scripts/trial_summary.py $(TRIAL_CASE)/$$name.tsv --period 6.25 $$options > $$log 2>&1; \
		status=$$?; cat $$log; \
		if [ $$status -ne 1 ] || ! grep -q "^FAIL $$rule: " $$log; then \
			echo "the class summary passed $(TRIAL_CASE)/$$name.tsv (exit $$status)"; exit 1; fi; \
		echo "the class summary refused $$name.tsv, as it must"; \
	done

# The table of all stages must refuse, with exit code 1, a stage whose table is cut off, one whose
# table is missing, sign-off figures that its session does not give and a sign-off run of another
# layout, and fail nothing else.
CLASS_CASE := tests/cases/class_bad
CLASS_CASE_FAULTS := ^FAIL (table end: $(CLASS_CASE)/cts.tsv:|table: cannot read $(CLASS_CASE)/groute.tsv:|sign-off figure: $(CLASS_CASE)/signoff.tsv: setup |sign-off layout:)

class-table-case:
	mkdir -p $(BUILD)
	python3 scripts/class_table.py --period 6.25 --shift-period $(TRIAL_PERIOD_shift) \
		--session place func slow $(CLASS_CASE)/place.tsv --session cts func slow $(CLASS_CASE)/cts.tsv \
		--session groute func slow $(CLASS_CASE)/groute.tsv --session signoff func slow $(CLASS_CASE)/signoff.tsv \
		--not-run route --not-run final --signoff $(CLASS_CASE)/report.json \
		--signoff-layout $(CLASS_CASE)/layout.def > $(BUILD)/class_table_case.log 2>&1; \
	status=$$?; cat $(BUILD)/class_table_case.log; found=$$(grep -cE '$(CLASS_CASE_FAULTS)' $(BUILD)/class_table_case.log); \
	failed=$$(grep -c '^FAIL' $(BUILD)/class_table_case.log); \
	if [ $$status -ne 1 ] || [ $$found -ne 4 ] || [ $$failed -ne 4 ]; then \
		echo "the class table missed its bad case (exit $$status, $$found of 4 faults, $$failed in all)"; exit 1; fi
	@echo "the class table refused its bad case, as it must"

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

# a report cut off inside an entry, and a net of the last report that the layout does not hold,
# must stop the trace with exit code 2
congestion-trace-case: $(TRIAL_SOURCE)/groute/$(TOP).odb
	mkdir -p $(BUILD)
	python3 scripts/congestion_trace.py --report tests/cases/congestion_bad/cut.rpt \
		--def $(TRIAL_SOURCE)/groute/$(TOP).def --config $(FLOW_SETTINGS) --die $(DIE_SETTINGS) \
		$(CONGESTION_LEFS) > $(BUILD)/congestion_trace_case.log 2>&1; \
	status=$$?; cat $(BUILD)/congestion_trace_case.log; \
	if [ $$status -ne 2 ] || ! grep -q '^ERROR .*cut.rpt: 2 entries, 1 read' $(BUILD)/congestion_trace_case.log; then \
		echo "the congestion trace read a report cut off inside an entry (exit $$status)"; exit 1; fi
	@echo "the congestion trace stops on the cut report, as it must"
	python3 scripts/congestion_trace.py --report tests/cases/congestion_bad/ghost.rpt \
		--def $(TRIAL_SOURCE)/groute/$(TOP).def --config $(FLOW_SETTINGS) --die $(DIE_SETTINGS) \
		$(CONGESTION_LEFS) > $(BUILD)/congestion_trace_ghost_case.log 2>&1; \
	status=$$?; cat $(BUILD)/congestion_trace_ghost_case.log; \
	if [ $$status -ne 2 ] || ! grep -q '^ERROR net ghost_net_not_in_layout of the last report is not in' \
		$(BUILD)/congestion_trace_ghost_case.log; then \
		echo "the congestion trace took a net that the layout does not hold (exit $$status)"; exit 1; fi
	@echo "the congestion trace stops on a net of the last report that the layout does not hold, as it must"
