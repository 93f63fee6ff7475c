# hand-off views of A0, B1, C0 and D0, each read back by a tool other than the router that wrote it

HANDOFF := build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_RUN = taskset -c $(BACKEND_CPUS)
STA_RUN = $(HANDOFF_RUN) sta -no_splash -threads $(HANDOFF_THREADS) -exit
# The hand-off SDC is read back where sign-off's procedure file, which the project's SDC sources,
# cannot be read: a mount namespace of the session's own lays an empty, read-only folder over its
# folder.
SIGNOFF_PROCS := $(shell sed -n 's/^source //p' constraints/func.sdc)
HIDE_SIGNOFF_PROCS = unshare --user --map-root-user --mount \
	sh -c 'mount -t tmpfs -o ro hidden $(dir $(SIGNOFF_PROCS)) && exec "$$@"' hidden
STA_HIDDEN_RUN = $(HANDOFF_RUN) $(HIDE_SIGNOFF_PROCS) sta -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
SIGNAL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5
HANDOFF_RAILS := VDD VSS
# The chip may mirror the block about either axis or turn it by 180 degrees, because each of these
# keeps the Metal2 pins on horizontal edges, the Metal3 pins on vertical edges and the TopMetal1
# straps across the chip's TopMetal2 grid. A quarter turn would set all of them against their
# layers' directions, so R90 is not declared.
HANDOFF_SYMMETRY := X Y
LEF_RULES = --map $(PLATFORM)/sg13g2.map --signal-layers $(SIGNAL_LAYERS) --supply-layer TopMetal1 \
	--free-layers TopMetal1 TopMetal2 --symmetry $(HANDOFF_SYMMETRY)

# Timing views take the cell Liberty that sign-off reads, the flow platform's. The kit's newer
# release, which the layout steps time with, is about 5% slower.
HANDOFF_LIBS_slow := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
HANDOFF_LIBS_fast := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
# extracted capacitance of each corner against the nominal rules, as sign-off takes it
HANDOFF_CAP_slow := 1.12
HANDOFF_CAP_fast := 0.88

.PHONY: handoff handoff-a0 handoff-b1 handoff-c0 handoff-d0 d0-handoff handoff-cases handoff-sdc-case views

# A mode's SDC at one corner that stands alone: the project's constraints read with the routed
# netlist and its parasitics at that corner, and each port budget's reference register replaced by
# its clock arrival there. Arguments: revision, mode, corner, the revision's clk_adc period where it
# has its own, and the constraint files that the revision reads after the mode's own, whose rules
# the check then requires of the file and of its read-back.
define handoff_sdc
$(HANDOFF)/$(1)/$(2)_$(3).sdc: $(HANDOFF)/$(1)/$(TOP).v $(HANDOFF)/$(1)/$(TOP)_$(3).spef constraints/$(2).sdc $(5) \
		scripts/write_handoff_sdc.tcl
	mkdir -p $(HANDOFF)/$(1)/work
	SDC_CORNER=$(3) SDC_LIBS="$(HANDOFF_LIBS_$(3))" SDC_NETLIST=$(HANDOFF)/$(1)/$(TOP).v SDC_TOP=$(TOP) \
		SDC_CLK_ADC_PERIOD=$(4) SDC_SPEF=$(HANDOFF)/$(1)/$(TOP)_$(3).spef SDC_CONSTRAINTS=constraints/$(2).sdc \
		SDC_REVISION="$(5)" SDC_OUT=$$@ \
		SDC_TABLE=$(HANDOFF)/$(1)/work/references_$(2)_$(3).tsv \
		$(STA_RUN) scripts/write_handoff_sdc.tcl > $(HANDOFF)/$(1)/work/sdc_$(2)_$(3).log 2>&1 \
		|| { tail -20 $(HANDOFF)/$(1)/work/sdc_$(2)_$(3).log; rm -f $$@ $$@.raw; exit 1; }
	@if grep -E '$(NOT_FOUND)' $(HANDOFF)/$(1)/work/sdc_$(2)_$(3).log; then \
		echo "a constraint matched nothing in the $(2) SDC at the $(3) corner"; rm -f $$@; exit 1; fi

$(HANDOFF)/$(1)/checks/sdc_$(2)_$(3).txt: $(HANDOFF)/$(1)/work/sta_$(2)_$(3).tsv scripts/check_handoff_sdc.py $(5)
	mkdir -p $(HANDOFF)/$(1)/checks
	python3 scripts/check_handoff_sdc.py --sdc $(HANDOFF)/$(1)/$(2)_$(3).sdc \
		--read $(HANDOFF)/$(1)/work/read_$(2)_$(3).sdc --table $$< $(if $(5),--rules $(5)) > $$@.new; \
		status=$$$$?; cat $$@.new; [ $$$$status -eq 0 ] && mv $$@.new $$@
endef

# Static timing of the netlist with its SPEF and a mode's hand-off SDC at one corner, in a session
# that cannot read sign-off's procedure file, which also writes back the constraints that it holds.
# Arguments: revision, mode, corner, and the revision's clk_adc period where it has its own, which
# the functional mode's check then requires.
define handoff_timing
$(HANDOFF)/$(1)/work/sta_$(2)_$(3).tsv: $(HANDOFF)/$(1)/$(TOP).v $(HANDOFF)/$(1)/$(TOP)_$(3).spef \
		$(HANDOFF)/$(1)/$(2)_$(3).sdc scripts/handoff_sta.tcl
	mkdir -p $(HANDOFF)/$(1)/reports
	STA_LIBS="$(HANDOFF_LIBS_$(3))" STA_NETLIST=$(HANDOFF)/$(1)/$(TOP).v STA_TOP=$(TOP) \
		STA_SPEF=$(HANDOFF)/$(1)/$(TOP)_$(3).spef STA_SDC=$(HANDOFF)/$(1)/$(2)_$(3).sdc STA_TABLE=$$@ \
		STA_REPORTS=$(HANDOFF)/$(1)/reports/views_$(2)_$(3) STA_HIDDEN=$(SIGNOFF_PROCS) \
		STA_SDC_READ=$(HANDOFF)/$(1)/work/read_$(2)_$(3).sdc \
		$$(STA_HIDDEN_RUN) scripts/handoff_sta.tcl > $(HANDOFF)/$(1)/work/sta_$(2)_$(3).log 2>&1 \
		|| { tail -20 $(HANDOFF)/$(1)/work/sta_$(2)_$(3).log; rm -f $$@; exit 1; }

$(HANDOFF)/$(1)/checks/sta_$(2)_$(3).txt: $(HANDOFF)/$(1)/work/sta_$(2)_$(3).tsv scripts/check_sta.py
	mkdir -p $(HANDOFF)/$(1)/checks
	python3 scripts/check_sta.py --table $$< --log $(HANDOFF)/$(1)/work/sta_$(2)_$(3).log \
		$(if $(and $(4),$(filter func,$(2))),--period clk_adc $(4)) > $$@.new; \
		status=$$$$?; cat $$@.new; [ $$$$status -eq 0 ] && mv $$@.new $$@
endef

# the block model against the flat netlist at one corner, both from the SDC without driving cells;
# a revision's own clk_adc period is required of the flat run
define handoff_model
$(HANDOFF)/$(1)/work/flat_$(2).tsv: $(HANDOFF)/$(1)/$(TOP).v $(HANDOFF)/$(1)/$(TOP)_$(2).spef \
		$(HANDOFF)/$(1)/work/views.sdc scripts/handoff_sta.tcl
	STA_LIBS="$(HANDOFF_LIBS_$(2))" STA_NETLIST=$(HANDOFF)/$(1)/$(TOP).v STA_TOP=$(TOP) \
		STA_SPEF=$(HANDOFF)/$(1)/$(TOP)_$(2).spef STA_SDC=$(HANDOFF)/$(1)/work/views.sdc STA_TABLE=$$@ \
		$(STA_RUN) scripts/handoff_sta.tcl > $(HANDOFF)/$(1)/work/flat_$(2).log 2>&1 \
		|| { tail -20 $(HANDOFF)/$(1)/work/flat_$(2).log; rm -f $$@; exit 1; }

$(HANDOFF)/$(1)/checks/liberty_$(2).txt: $(HANDOFF)/$(1)/$(TOP)_$(2).lib $(HANDOFF)/$(1)/work/flat_$(2).tsv \
		scripts/check_liberty.py
	mkdir -p $(HANDOFF)/$(1)/checks
	python3 scripts/check_liberty.py --liberty $(HANDOFF)/$(1)/$(TOP)_$(2).lib \
		--flat $(HANDOFF)/$(1)/work/flat_$(2).tsv --sdc $(HANDOFF)/$(1)/work/views.sdc \
		$(if $(3),--period clk_adc $(3)) > $$@.new; \
		status=$$$$?; cat $$@.new; [ $$$$status -eq 0 ] && mv $$@.new $$@
endef

# One revision: its name, the folder of its routed database, its last whole sign-off run, its
# settings file, its clk_adc period where it has its own and the constraint files that it reads
# after each mode's own. The databases and runs are named by absolute path, so that make takes them
# as they stand and never rebuilds the layout or runs sign-off for the hand-off. The router sessions
# read the revision's own settings, whichever revision the make call builds.
define handoff_revision
$(1)_FINAL := $(abspath $(2))
$(1)_SIGNOFF := $(abspath $(3))
$(1)_SETTINGS := flow/handoff.tcl flow/settings.tcl flow/config.tcl $(4)
$(1)_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/work/sta_$(mode)_$(corner).tsv))
$(1)_INTERFACES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(foreach check,setup hold,$(HANDOFF)/$(1)/reports/views_$(mode)_$(corner).interfaces.$(check).rpt)))

$(HANDOFF)/$(1)/$(TOP).gds: $$($(1)_FINAL)/$(TOP).gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(TOP).v: $$($(1)_FINAL)/$(TOP).v
	mkdir -p $$(@D)
	cp $$< $$@

# A revision with its own clk_adc period names it at the top, so that every session that reads this
# file takes it. The revision's own rules follow the functional constraints.
$(HANDOFF)/$(1)/work/views.sdc: constraints/func.sdc $(6)
	mkdir -p $$(@D)
	$(if $(5),echo 'set ::clk_adc_period $(5)' > $$@,rm -f $$@)
	grep -v set_driving_cell $$< >> $$@
	$(if $(6),cat $(6) >> $$@)

$(HANDOFF)/$(1)/$(TOP)_%.lib $(HANDOFF)/$(1)/$(TOP)_%.spef: $$($(1)_FINAL)/$(TOP).odb $(HANDOFF)/$(1)/work/views.sdc \
		$$($(1)_SETTINGS)
	FLOW_SETTINGS=$(4) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_VIEW=$$* HANDOFF_DB=$$($(1)_FINAL)/$(TOP).odb \
		HANDOFF_SDC=$(HANDOFF)/$(1)/work/views.sdc HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_LIBS="$$(HANDOFF_LIBS_$$*)" \
		HANDOFF_CAP_SCALE=$$(HANDOFF_CAP_$$*) $(BACKEND_RUN) flow/handoff.tcl > $(HANDOFF)/$(1)/work/views_$$*.log 2>&1 \
		|| { tail -20 $(HANDOFF)/$(1)/work/views_$$*.log; rm -f $(HANDOFF)/$(1)/$(TOP)_$$*.*; exit 1; }
	@if grep -E '$(NOT_FOUND)' $(HANDOFF)/$(1)/work/views_$$*.log; then \
		echo "a constraint matched nothing in the $$* views"; rm -f $(HANDOFF)/$(1)/$(TOP)_$$*.*; exit 1; fi

$(HANDOFF)/$(1)/$(TOP).lef: $$($(1)_FINAL)/$(TOP).odb $$($(1)_SETTINGS)
	mkdir -p $(HANDOFF)/$(1)/work
	FLOW_SETTINGS=$(4) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_VIEW=abstract HANDOFF_DB=$$($(1)_FINAL)/$(TOP).odb \
		HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_LIBS= HANDOFF_SYMMETRY="$(HANDOFF_SYMMETRY)" \
		$(BACKEND_RUN) flow/handoff.tcl > $(HANDOFF)/$(1)/work/abstract.log 2>&1 \
		|| { tail -20 $(HANDOFF)/$(1)/work/abstract.log; rm -f $$@; exit 1; }

$(HANDOFF)/$(1)/checks/lef.txt: $(HANDOFF)/$(1)/$(TOP).lef $(HANDOFF)/$(1)/$(TOP).gds $$($(1)_FINAL)/$(TOP).def \
		scripts/check_lef.py
	mkdir -p $$(@D)
	$(HANDOFF_RUN) $(PYTHON_KLAYOUT) scripts/check_lef.py --lef $(HANDOFF)/$(1)/$(TOP).lef \
		--def $$($(1)_FINAL)/$(TOP).def --gds $(HANDOFF)/$(1)/$(TOP).gds $(LEF_RULES) > $$@.new; \
		status=$$$$?; cat $$@.new; [ $$$$status -eq 0 ] && mv $$@.new $$@

$(HANDOFF)/$(1)/reports/index.txt: $$($(1)_SIGNOFF)/report.json $$($(1)_FINAL)/$(TOP).def $$($(1)_FINAL)/$(TOP).gds \
		$$($(1)_TIMING) scripts/collect_reports.py
	mkdir -p $$(@D)
	$(HANDOFF_RUN) python3 scripts/collect_reports.py --run $$($(1)_SIGNOFF) --def $$($(1)_FINAL)/$(TOP).def \
		--gds $$($(1)_FINAL)/$(TOP).gds --modes $(HANDOFF_MODES) \
		--corners $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_CORNER_$(corner))) --rails $(HANDOFF_RAILS) \
		--sdc $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc) \
		$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
			--views-timing $(mode) $(SIGNOFF_CORNER_$(corner)) $(HANDOFF)/$(1)/work/sta_$(mode)_$(corner).tsv)) \
		--views $$($(1)_INTERFACES) --out $$(@D)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(1),$(mode),$(corner),$(5),$(6)))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,$(1),$(mode),$(corner),$(5)))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(1),$(corner),$(5))))

$(1)_VIEWS := $(addprefix $(HANDOFF)/$(1)/,$(TOP).gds $(TOP).lef $(TOP).v \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner).sdc)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef))
$(1)_CHECKS := $(addprefix $(HANDOFF)/$(1)/checks/,lef.txt $(addprefix liberty_,$(addsuffix .txt,$(HANDOFF_CORNERS))) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),sta_$(mode)_$(corner).txt sdc_$(mode)_$(corner).txt)))
endef

# Each revision's constraints after the mode's own, as its sign-off configuration lists them.
# REVISION_SDC holds those of the make call's revision only, and this call builds all four.
REVISION_SDC_a0 :=
REVISION_SDC_b1 :=
REVISION_SDC_c0 := constraints/transition.sdc
REVISION_SDC_d0 := constraints/transition.sdc

# A0's build folder is named as it stands, since BUILD follows the revision of the make call.
$(eval $(call handoff_revision,a0,build/flow/final,build/signoff-full,flow/config.tcl,,$(REVISION_SDC_a0)))
$(eval $(call handoff_revision,b1,$(B1)/final,build/signoff-b1-full,flow/config.tcl,,$(REVISION_SDC_b1)))
$(eval $(call handoff_revision,c0,build/c0/final,build/signoff-c0-full,flow/c0/config.tcl,,$(REVISION_SDC_c0)))
$(eval $(call handoff_revision,d0,build/d0/final,build/signoff-d0-full,flow/d0/config.tcl,$(D0_CLK_ADC_PERIOD),$(REVISION_SDC_d0)))

# D0 takes C0's place in the receiver's floorplan, so its abstract must have C0's outline and pins.
$(HANDOFF)/d0/checks/lef_match.txt: $(HANDOFF)/d0/$(TOP).lef $(HANDOFF)/c0/$(TOP).lef scripts/check_lef_match.py
	mkdir -p $(@D)
	python3 scripts/check_lef_match.py --lef $(HANDOFF)/d0/$(TOP).lef --reference $(HANDOFF)/c0/$(TOP).lef > $@.new; \
		status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

views: $(a0_VIEWS) $(a0_CHECKS)

handoff-a0: $(a0_VIEWS) $(a0_CHECKS) $(HANDOFF)/a0/reports/index.txt

handoff-b1: $(b1_VIEWS) $(b1_CHECKS) $(HANDOFF)/b1/reports/index.txt

handoff-c0: $(c0_VIEWS) $(c0_CHECKS) $(HANDOFF)/c0/reports/index.txt

handoff-d0: $(d0_VIEWS) $(d0_CHECKS) $(HANDOFF)/d0/checks/lef_match.txt $(HANDOFF)/d0/reports/index.txt

# D0's hand-off alone; the pattern rule d0-% would run the whole hand-off with REVISION=d0
d0-handoff: handoff-d0

handoff: handoff-a0 handoff-b1 handoff-c0 handoff-d0 handoff-sdc-case

# The project's own SDC must fail to read where sign-off's procedure file is hidden, on the line
# that sources it, with A0's hand-off netlist and parasitics.
handoff-sdc-case: $(HANDOFF)/a0/$(TOP).v $(HANDOFF)/a0/$(TOP)_slow.spef
	mkdir -p $(HANDOFF)/cases
	@log=$(HANDOFF)/cases/project_sdc.log; \
	STA_LIBS="$(HANDOFF_LIBS_slow)" STA_NETLIST=$(HANDOFF)/a0/$(TOP).v STA_TOP=$(TOP) \
		STA_SPEF=$(HANDOFF)/a0/$(TOP)_slow.spef STA_SDC=constraints/func.sdc STA_HIDDEN=$(SIGNOFF_PROCS) \
		STA_TABLE=$(HANDOFF)/cases/project_sdc.tsv $(STA_HIDDEN_RUN) scripts/handoff_sta.tcl > $$log 2>&1; \
	status=$$?; grep -E '^(Error|$(SIGNOFF_PROCS) )' $$log; \
	if [ $$status -ne 1 ] || ! grep -q '^hidden' $(HANDOFF)/cases/project_sdc.tsv \
		|| ! grep '^Error' $$log | grep -qF 'couldn'"'"'t read file "$(SIGNOFF_PROCS)"'; then \
		echo "the project's SDC did not fail on the hidden procedure file (exit $$status)"; exit 1; fi; \
	echo "the project's SDC fails to read without sign-off's procedure file, as it must"

# Each check must fail its bad case in tests/cases/handoff on the faults named, with exit code 1
# and not 2 for a file that it cannot read. The timing and Liberty cases run clk at 5 ns, and their
# checks are told to expect CASE_PERIOD.
HANDOFF_CASES := tests/cases/handoff
CASE_PERIOD := 4.0
EXPECT_FAILURE = status=$$?; cat $$log; found=$$(grep -cE "$$faults" $$log); \
	if [ $$status -ne 1 ] || [ $$found -ne $$count ]; then \
		echo "$$check missed its bad case (exit $$status, $$found of $$count faults)"; exit 1; fi; \
	echo "$$check failed its bad case, as it must"

handoff-cases:
	mkdir -p $(HANDOFF)/cases
	@log=$(HANDOFF)/cases/lef.txt; check="the LEF check"; count=4; \
	faults='^FAIL (outline|pin shapes|pins in GDS|obstructions):'; \
	$(PYTHON_KLAYOUT) scripts/check_lef.py --lef $(HANDOFF_CASES)/lef_bad/tiny.lef --def $(HANDOFF_CASES)/lef_bad/tiny.def \
		--gds $(HANDOFF_CASES)/lef_bad/tiny.gds $(LEF_RULES) > $$log 2>&1; $(EXPECT_FAILURE)
	@log=$(HANDOFF)/cases/lef_symmetry.txt; check="the LEF check"; count=1; faults='^FAIL symmetry:'; \
	$(PYTHON_KLAYOUT) scripts/check_lef.py --lef $(HANDOFF_CASES)/lef_no_symmetry/tiny.lef \
		--def $(HANDOFF_CASES)/lef_bad/tiny.def --gds $(HANDOFF_CASES)/lef_no_symmetry/tiny.gds $(LEF_RULES) \
		> $$log 2>&1; $(EXPECT_FAILURE)
	@log=$(HANDOFF)/cases/lef_symmetry_added.txt; \
	sed 's/^  SIZE .*;$$/&\n  SYMMETRY $(HANDOFF_SYMMETRY) ;/' $(HANDOFF_CASES)/lef_no_symmetry/tiny.lef \
		> $(HANDOFF)/cases/symmetry_added.lef; \
	$(PYTHON_KLAYOUT) scripts/check_lef.py --lef $(HANDOFF)/cases/symmetry_added.lef \
		--def $(HANDOFF_CASES)/lef_bad/tiny.def --gds $(HANDOFF_CASES)/lef_no_symmetry/tiny.gds $(LEF_RULES) \
		> $$log 2>&1 || { cat $$log; echo "the LEF check failed the case with its SYMMETRY line added"; exit 1; }; \
	grep '^PASS symmetry:' $$log; echo "the LEF check passed the case with its SYMMETRY line added"
	@log=$(HANDOFF)/cases/lef_match.txt; check="the LEF match check"; count=1; faults='^FAIL pin shapes:.* moved by'; \
	python3 scripts/check_lef_match.py --lef $(HANDOFF_CASES)/lef_match/d0.lef --reference $(HANDOFF_CASES)/lef_match/c0.lef \
		> $$log 2>&1; $(EXPECT_FAILURE)
	@log=$(HANDOFF)/cases/lef_match_same.txt; \
	python3 scripts/check_lef_match.py --lef $(HANDOFF_CASES)/lef_match/c0.lef --reference $(HANDOFF_CASES)/lef_match/c0.lef \
		> $$log 2>&1 || { cat $$log; echo "the LEF match check failed a LEF against itself"; exit 1; }; \
	echo "the LEF match check passed a LEF against itself"
	@log=$(HANDOFF)/cases/liberty.txt; check="the Liberty check"; count=3; \
	faults='^FAIL (arcs|slack at the ports|clock period):'; \
	python3 scripts/check_liberty.py --liberty $(HANDOFF_CASES)/liberty_bad/model.lib \
		--flat $(HANDOFF_CASES)/liberty_bad/flat.tsv --sdc $(HANDOFF_CASES)/liberty_bad/views.sdc \
		--period clk $(CASE_PERIOD) > $$log 2>&1; $(EXPECT_FAILURE)
	STA_LIBS="$(firstword $(HANDOFF_LIBS_slow))" STA_NETLIST=$(HANDOFF_CASES)/sta_bad/tiny.v STA_TOP=tiny \
		STA_SPEF=$(HANDOFF_CASES)/sta_bad/tiny.spef STA_SDC=$(HANDOFF_CASES)/sta_bad/tiny.sdc \
		STA_TABLE=$(HANDOFF)/cases/sta.tsv $(STA_RUN) scripts/handoff_sta.tcl > $(HANDOFF)/cases/sta.log 2>&1 || true
	@log=$(HANDOFF)/cases/sta.txt; check="the timing check"; count=3; \
	faults='^FAIL (warnings|parasitics|clock period):'; \
	python3 scripts/check_sta.py --table $(HANDOFF)/cases/sta.tsv --log $(HANDOFF)/cases/sta.log \
		--period clk $(CASE_PERIOD) > $$log 2>&1; $(EXPECT_FAILURE)
	STA_LIBS="$(firstword $(HANDOFF_LIBS_slow))" STA_NETLIST=$(HANDOFF_CASES)/sta_bad/tiny.v STA_TOP=tiny \
		STA_SPEF=$(HANDOFF_CASES)/sta_bad/tiny.spef STA_SDC=$(HANDOFF_CASES)/sdc_bad/tiny.sdc \
		STA_HIDDEN=$(SIGNOFF_PROCS) STA_SDC_READ=$(HANDOFF)/cases/sdc_read.sdc STA_TABLE=$(HANDOFF)/cases/sdc.tsv \
		$(STA_HIDDEN_RUN) scripts/handoff_sta.tcl > $(HANDOFF)/cases/sdc.log 2>&1 || true
	@log=$(HANDOFF)/cases/sdc.txt; check="the hand-off SDC check"; count=2; faults='^FAIL (resolved|budgets):'; \
	python3 scripts/check_handoff_sdc.py --sdc $(HANDOFF_CASES)/sdc_bad/tiny.sdc --read $(HANDOFF)/cases/sdc_read.sdc \
		--table $(HANDOFF)/cases/sdc.tsv > $$log 2>&1; $(EXPECT_FAILURE)
	STA_LIBS="$(firstword $(HANDOFF_LIBS_slow))" STA_NETLIST=$(HANDOFF_CASES)/sta_bad/tiny.v STA_TOP=tiny \
		STA_SPEF=$(HANDOFF_CASES)/sta_bad/tiny.spef STA_SDC=$(HANDOFF_CASES)/sdc_no_transition/tiny.sdc \
		STA_HIDDEN=$(SIGNOFF_PROCS) STA_SDC_READ=$(HANDOFF)/cases/sdc_no_transition_read.sdc \
		STA_TABLE=$(HANDOFF)/cases/sdc_no_transition.tsv \
		$(STA_HIDDEN_RUN) scripts/handoff_sta.tcl > $(HANDOFF)/cases/sdc_no_transition.log 2>&1 || true
	@log=$(HANDOFF)/cases/sdc_no_transition.txt; check="the hand-off SDC check"; count=1; faults='^FAIL design rules:'; \
	python3 scripts/check_handoff_sdc.py --sdc $(HANDOFF_CASES)/sdc_no_transition/tiny.sdc \
		--read $(HANDOFF)/cases/sdc_no_transition_read.sdc --table $(HANDOFF)/cases/sdc_no_transition.tsv \
		--rules $(REVISION_SDC_c0) > $$log 2>&1; $(EXPECT_FAILURE)
	cat $(HANDOFF_CASES)/sdc_no_transition/tiny.sdc $(REVISION_SDC_c0) > $(HANDOFF)/cases/sdc_transition_added.sdc
	STA_LIBS="$(firstword $(HANDOFF_LIBS_slow))" STA_NETLIST=$(HANDOFF_CASES)/sta_bad/tiny.v STA_TOP=tiny \
		STA_SPEF=$(HANDOFF_CASES)/sta_bad/tiny.spef STA_SDC=$(HANDOFF)/cases/sdc_transition_added.sdc \
		STA_HIDDEN=$(SIGNOFF_PROCS) STA_SDC_READ=$(HANDOFF)/cases/sdc_transition_added_read.sdc \
		STA_TABLE=$(HANDOFF)/cases/sdc_transition_added.tsv \
		$(STA_HIDDEN_RUN) scripts/handoff_sta.tcl > $(HANDOFF)/cases/sdc_transition_added.log 2>&1 || true
	@log=$(HANDOFF)/cases/sdc_transition_added.txt; \
	python3 scripts/check_handoff_sdc.py --sdc $(HANDOFF)/cases/sdc_transition_added.sdc \
		--read $(HANDOFF)/cases/sdc_transition_added_read.sdc --table $(HANDOFF)/cases/sdc_transition_added.tsv \
		--rules $(REVISION_SDC_c0) > $$log 2>&1 \
		|| { cat $$log; echo "the hand-off SDC check failed the case with its transition rule added"; exit 1; }; \
	grep '^PASS design rules:' $$log; echo "the hand-off SDC check passed the case with its transition rule added"
	@log=$(HANDOFF)/cases/reports.txt; check="the report collection"; count=3; \
	faults='^MISSING .*(another version of .*tiny.def|no hold report for func|no static IR report for VSS)'; \
	python3 scripts/collect_reports.py --run $(HANDOFF_CASES)/signoff_partial --def $(HANDOFF_CASES)/lef_bad/tiny.def \
		--gds $(HANDOFF_CASES)/lef_bad/tiny.gds --modes func --corners $(SIGNOFF_CORNER_slow) --rails $(HANDOFF_RAILS) \
		--sdc $(HANDOFF_CASES)/liberty_bad/views.sdc --out $(HANDOFF)/cases/reports > $$log 2>&1; $(EXPECT_FAILURE)
