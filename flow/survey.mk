# timing survey of C0's routed database with clk_adc at 150 MHz (a 300 MS/s ADC)

SURVEY := build/survey
SURVEY_DB ?= build/c0/final
SURVEY_SIGNOFF ?= build/signoff-c0-full
SURVEY_PERIOD := 6.6667
SURVEY_CPUS ?= $(BACKEND_CPUS)
SURVEY_THREADS ?= 2
SURVEY_PATHS := 10
SURVEY_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	$(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
SURVEY_STA = taskset -c $(SURVEY_CPUS) openroad -no_splash -no_init -threads $(SURVEY_THREADS) -exit

.PHONY: survey-c0 survey-case

$(SURVEY)/func_survey.sdc: constraints/func.sdc
	mkdir -p $(@D)
	sed 's/^create_clock -name clk_adc -period [^ ]* /create_clock -name clk_adc -period $(SURVEY_PERIOD) /' $< > $@

# one session of the timer: run (signed or survey), corner, SDC
define survey_session
$(SURVEY)/$(1)_$(2).tsv: $(3) $(abspath $(SURVEY_DB))/$(TOP).def \
		$(abspath $(SURVEY_SIGNOFF))/parasitics/$(SIGNOFF_CORNER_$(2)).spef scripts/survey_timing.tcl
	mkdir -p $(SURVEY)
	SURVEY_LEFS="$(SURVEY_LEFS)" SURVEY_LIBS="$(HANDOFF_LIBS_$(2))" SURVEY_DEF=$(abspath $(SURVEY_DB))/$(TOP).def \
		SURVEY_SPEF=$(abspath $(SURVEY_SIGNOFF))/parasitics/$(SIGNOFF_CORNER_$(2)).spef SURVEY_SDC=$(3) \
		SURVEY_TABLE=$$@ SURVEY_PATHS=$(SURVEY_PATHS) SURVEY_REPORTS=$(SURVEY)/$(1)_$(2) \
		$(SURVEY_STA) scripts/survey_timing.tcl > $(SURVEY)/$(1)_$(2).log 2>&1 \
		|| { tail -20 $(SURVEY)/$(1)_$(2).log; rm -f $$@; exit 1; }
	@if grep -E '$(NOT_FOUND)' $(SURVEY)/$(1)_$(2).log; then \
		echo "a constraint matched nothing in the $(1) session at $(2)"; rm -f $$@; exit 1; fi
endef

$(foreach corner,slow fast,$(eval $(call survey_session,signed,$(corner),constraints/func.sdc)))
$(foreach corner,slow fast,$(eval $(call survey_session,survey,$(corner),$(SURVEY)/func_survey.sdc)))

# The sessions at the signed-off period must give sign-off's figures before the survey counts.
$(SURVEY)/summary.txt: $(foreach run,signed survey,$(foreach corner,slow fast,$(SURVEY)/$(run)_$(corner).tsv)) \
		$(abspath $(SURVEY_SIGNOFF))/report.json constraints/func.sdc $(SURVEY)/func_survey.sdc scripts/survey_summary.py
	python3 scripts/survey_summary.py --signoff $(abspath $(SURVEY_SIGNOFF))/report.json \
		--signed $(SURVEY)/signed_slow.tsv $(SURVEY)/signed_fast.tsv \
		--survey $(SURVEY)/survey_slow.tsv $(SURVEY)/survey_fast.tsv --period $(SURVEY_PERIOD) \
		--sdc constraints/func.sdc $(SURVEY)/func_survey.sdc > $@.new; \
		status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

survey-c0: $(SURVEY)/summary.txt

# The summary must refuse the bad case with exit code 1 on each listed fault: a signed-off run that
# misses sign-off's setup figure, a survey table cut off before its end, one at the wrong period and
# a survey SDC that changes the setup uncertainty as well.
SURVEY_CASE := tests/cases/survey_bad
SURVEY_CASE_FAULTS := ^FAIL (reference setup|table end|survey period|survey SDC):

survey-case:
	mkdir -p $(SURVEY)
	python3 scripts/survey_summary.py --signoff $(SURVEY_CASE)/report.json \
		--signed $(SURVEY_CASE)/signed_slow.tsv $(SURVEY_CASE)/signed_fast.tsv \
		--survey $(SURVEY_CASE)/survey_slow.tsv $(SURVEY_CASE)/survey_fast.tsv --period $(SURVEY_PERIOD) \
		--sdc $(SURVEY_CASE)/func.sdc $(SURVEY_CASE)/func_survey.sdc > $(SURVEY)/case.txt 2>&1; \
	status=$$?; cat $(SURVEY)/case.txt; found=$$(grep -cE '$(SURVEY_CASE_FAULTS)' $(SURVEY)/case.txt); \
	if [ $$status -ne 1 ] || [ $$found -ne 4 ]; then \
		echo "the survey summary missed its bad case (exit $$status, $$found of 4 faults)"; exit 1; fi; \
	echo "the survey summary failed its bad case, as it must"
