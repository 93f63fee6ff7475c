# Every cell of a layout by class (synthesis logic, clock tree, scan enable, ties, spares, the
# repairs, port buffers, physical-only), with its area and, for the final layout, its typical power
# at the workload from sign-off's table. One router session writes the table of each stage's
# database (scripts/cell_census.tcl), and scripts/cell_census.py classifies the layout's cells by
# the stage that made them and the pins their outputs reach. It builds nothing.
#
#   make census                          A0's final layout and its sign-off power (c0-census, d0-census)
#   make census CENSUS_STAGE=cts         the clock tree stage's database, cells and area only
#   make census CENSUS_BUILD=D           the stage databases kept in folder D
#   make census CENSUS_DB=F CENSUS_POWER=P   any database and power table

.PHONY: census census-case

CENSUS_STAGES := synthesis 6_place spares stitch cts route eco_route final
CENSUS_STAGE ?= final
CENSUS_BUILD ?= $(BUILD)
census_db = $(CENSUS_BUILD)/$(if $(filter synthesis,$(1)),5_pdn.odb,$(if $(filter 6_place,$(1)),6_place.odb,$(1)/$(TOP).odb))
census_log = $(CENSUS_BUILD)/$(if $(filter 6_place,$(1)),6_place.log,$(if $(filter final,$(1)),final/finish.log,$(1)/$(1).log))
CENSUS_EARLIER := $(shell stages="$(CENSUS_STAGES)"; for stage in $$stages; do \
	[ "$$stage" = "$(CENSUS_STAGE)" ] && break; echo $$stage; done)
CENSUS_DB ?= $(call census_db,$(CENSUS_STAGE))
CENSUS_POWER ?= $(if $(filter final,$(CENSUS_STAGE)),$(SIGNOFF_ROOT)/$(notdir $(SIGNOFF_OUT))/power/instances.tsv)
CENSUS_OUT ?= $(BUILD)/reports/census$(if $(filter final,$(CENSUS_STAGE)),,/$(CENSUS_STAGE))
CENSUS_CPUS ?= $(BACKEND_CPUS)
CENSUS_THREADS ?= 2

census:
	@if [ "$(filter $(CENSUS_STAGE),$(CENSUS_STAGES))" = "" ]; then \
		echo "CENSUS_STAGE is one of $(CENSUS_STAGES)"; exit 1; fi
	@for db in $(CENSUS_DB) $(foreach stage,$(CENSUS_EARLIER),$(call census_db,$(stage))) $(CENSUS_POWER); do \
		test -f $$db || { echo "$$db does not exist"; exit 1; }; done
	mkdir -p $(CENSUS_OUT)/stages
	@for pair in $(foreach stage,$(CENSUS_EARLIER),$(stage)=$(call census_db,$(stage))); do \
		stage=$${pair%%=*}; db=$${pair#*=}; \
		CENSUS_DB=$$db CENSUS_TABLE=$(CENSUS_OUT)/stages/$$stage.tsv CENSUS_THREADS=$(CENSUS_THREADS) \
			taskset -c $(CENSUS_CPUS) $(PNR_RUN) scripts/cell_census.tcl > $(CENSUS_OUT)/stages/$$stage.log 2>&1 \
			|| { tail -20 $(CENSUS_OUT)/stages/$$stage.log; exit 1; }; \
	done
	CENSUS_DB=$(CENSUS_DB) CENSUS_TABLE=$(CENSUS_OUT)/cells.tsv CENSUS_THREADS=$(CENSUS_THREADS) \
		taskset -c $(CENSUS_CPUS) $(PNR_RUN) scripts/cell_census.tcl > $(CENSUS_OUT)/session.log 2>&1 \
		|| { tail -20 $(CENSUS_OUT)/session.log; exit 1; }
	python3 scripts/cell_census.py $(CENSUS_OUT)/cells.tsv --layout-stage $(CENSUS_STAGE) \
		$(foreach stage,$(CENSUS_EARLIER),--stage $(stage)=$(CENSUS_OUT)/stages/$(stage).tsv) \
		$(foreach stage,$(filter-out synthesis,$(CENSUS_EARLIER) $(CENSUS_STAGE)),--log $(stage)=$(call census_log,$(stage))) \
		$(if $(CENSUS_POWER),--power $(CENSUS_POWER)) --label "$(REVISION_NAME), $(CENSUS_DB)" \
		--cells $(CENSUS_OUT)/classes.tsv > $(CENSUS_OUT)/summary.txt; \
		status=$$?; cat $(CENSUS_OUT)/summary.txt; exit $$status

# The sound tables must be read, and each bad one refused (exit 2): a table cut before its end
# row, a line that cannot be read, a cell that fits no class and a power table cut short of
# sign-off's total.
CENSUS_CASE := tests/cases/census_bad

census-case:
	mkdir -p $(BUILD)
	python3 scripts/cell_census.py $(CENSUS_CASE)/good.tsv --stage synthesis=$(CENSUS_CASE)/synthesis.tsv --log final=$(CENSUS_CASE)/final.log \
		--power $(CENSUS_CASE)/power.tsv --power-report $(CENSUS_CASE)/report.json \
		> $(BUILD)/census_good.log 2>&1 \
		|| { cat $(BUILD)/census_good.log; echo "the census refused the sound tables"; exit 1; }
	@echo "the census reads the sound tables"
	@for fault in cut:cut.tsv:power.tsv unparsed:unparsed.tsv:power.tsv unknown:unknown.tsv:power.tsv \
		power:good.tsv:power_cut.tsv; do \
		name=$${fault%%:*}; rest=$${fault#*:}; table=$${rest%%:*}; power=$${rest#*:}; \
		log=$(BUILD)/census_$$name.log; \
		python3 scripts/cell_census.py $(CENSUS_CASE)/$$table --stage synthesis=$(CENSUS_CASE)/synthesis.tsv --log final=$(CENSUS_CASE)/final.log \
			--power $(CENSUS_CASE)/$$power --power-report $(CENSUS_CASE)/report.json > $$log 2>&1; \
		status=$$?; grep '^REFUSED' $$log; \
		if [ $$status -ne 2 ] || ! grep -q '^REFUSED' $$log; then \
			echo "the census passed the $$name case (exit $$status)"; exit 1; fi; \
		echo "the census refused the $$name case, as it must"; \
	done
