# Transitions and crosstalk exposure of each signed-off layout: one session of the open timer on
# sign-off's own database and SPEF at the slow corner, functional mode (scripts/transitions.tcl),
# summed up by scripts/transition_summary.py. It reads what a whole sign-off run left and builds
# nothing; make signoff (or the revision's sign-off target) comes first.
#
#   make transitions-all                 A0, B1, C0 and D0 from the sign-off runs in build/
#   make transitions-all SIGNOFF_ROOT=D  the same from the sign-off runs kept in folder D
#   make transitions                     one revision (b1-transitions, c0-transitions, d0-transitions)

.PHONY: transitions b1-transitions transitions-all transitions-case

SIGNOFF_ROOT ?= build
TRANSITION_SIGNOFF ?= $(SIGNOFF_ROOT)/$(notdir $(SIGNOFF_OUT))
TRANSITION_OUT ?= $(BUILD)/reports/transitions
TRANSITION_LABEL ?= $(REVISION_NAME)
TRANSITION_CPUS ?= $(BACKEND_CPUS)
TRANSITION_THREADS ?= 4
TRANSITION_LIBERTY := $(firstword $(HANDOFF_LIBS_slow))
# D0's register read path that sign-off timed 0.084 ns short in run d0-s2, named in the released
# layout: the sg13g2_nand3_1's output toward u_regs.data_q[26], and the long wire behind the buffer
# that repair put after it (release 1.3 net13078, release 1.4 net12464, release 1.5 net12747)
TRANSITION_NETS_D0 := _05100_ net12747
TRANSITION_NETS ?= $(TRANSITION_NETS_$(REVISION_NAME))

transitions:
	@test -f $(TRANSITION_SIGNOFF)/report.json && test -f $(TRANSITION_SIGNOFF)/layout/final.odb \
		&& test -f $(TRANSITION_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_slow).spef \
		|| { echo "$(TRANSITION_SIGNOFF) holds no whole sign-off run of $(TRANSITION_LABEL)"; exit 1; }
	mkdir -p $(TRANSITION_OUT)
	TRANSITION_DB=$(TRANSITION_SIGNOFF)/layout/final.odb \
		TRANSITION_SPEF=$(TRANSITION_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_slow).spef \
		TRANSITION_LIBS="$(HANDOFF_LIBS_slow)" TRANSITION_TABLE=$(TRANSITION_OUT)/nets.tsv \
		TRANSITION_LENGTHS=$(TRANSITION_OUT)/lengths.txt TRANSITION_THREADS=$(TRANSITION_THREADS) \
		taskset -c $(TRANSITION_CPUS) openroad -no_splash -no_init -threads $(TRANSITION_THREADS) -exit \
		scripts/transitions.tcl > $(TRANSITION_OUT)/session.log 2>&1 \
		|| { tail -20 $(TRANSITION_OUT)/session.log; exit 1; }
	@if grep -E '$(NOT_FOUND)' $(TRANSITION_OUT)/session.log; then \
		echo "a constraint matched nothing in the transition session"; exit 1; fi
	python3 scripts/transition_summary.py $(TRANSITION_OUT)/nets.tsv --lengths $(TRANSITION_OUT)/lengths.txt \
		--spef $(TRANSITION_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_slow).spef --liberty $(TRANSITION_LIBERTY) \
		--label "$(TRANSITION_LABEL), $(TRANSITION_SIGNOFF)" $(addprefix --net ,$(TRANSITION_NETS)) \
		$(if $(TRANSITION_LIMIT),--limit $(TRANSITION_LIMIT)) \
		> $(TRANSITION_OUT)/summary.txt.new; \
		status=$$?; cat $(TRANSITION_OUT)/summary.txt.new; [ $$status -eq 0 ] \
		&& mv $(TRANSITION_OUT)/summary.txt.new $(TRANSITION_OUT)/summary.txt

# B1 is A0's layout changed in metal: its own sign-off run, its own folder
b1-transitions:
	$(MAKE) REVISION=a0 transitions TRANSITION_SIGNOFF=$(SIGNOFF_ROOT)/signoff-b1-full \
		TRANSITION_OUT=build/b1/reports/transitions TRANSITION_LABEL=B1

transitions-all: transitions b1-transitions c0-transitions d0-transitions

# The summary must refuse a table without its end row, one with a line cut short, one whose end
# row counts other nets, and one with a loaded driver left without parasitics, each with exit
# code 1 on its own rule.
TRANSITION_CASE := tests/cases/transitions_bad

transitions-case:
	mkdir -p $(BUILD)
	@for fault in cut:'table end' unparsed:'table' count:'table end' unannotated:'annotation'; do \
		name=$${fault%%:*}; rule=$${fault#*:}; log=$(BUILD)/transitions_$$name.log; \
		python3 scripts/transition_summary.py $(TRANSITION_CASE)/$$name.tsv \
			--lengths $(TRANSITION_CASE)/lengths.txt --spef $(TRANSITION_CASE)/tiny.spef \
			--liberty $(TRANSITION_LIBERTY) --label case > $$log 2>&1; \
		status=$$?; cat $$log; \
		if [ $$status -ne 1 ] || ! grep -q "^FAIL $$rule: " $$log; then \
			echo "the transition summary passed $(TRANSITION_CASE)/$$name.tsv (exit $$status)"; exit 1; fi; \
		echo "the transition summary refused $$name.tsv, as it must"; \
	done
	python3 scripts/transition_summary.py $(TRANSITION_CASE)/good.tsv \
		--lengths $(TRANSITION_CASE)/lengths.txt --spef $(TRANSITION_CASE)/tiny.spef \
		--liberty $(TRANSITION_LIBERTY) --label case > $(BUILD)/transitions_good.log 2>&1 \
		|| { cat $(BUILD)/transitions_good.log; echo "the transition summary refused the sound table"; exit 1; }
	@echo "the transition summary reads the sound table"
	@python3 scripts/transition_summary.py $(TRANSITION_CASE)/good.tsv \
		--lengths $(TRANSITION_CASE)/lengths.txt --spef $(TRANSITION_CASE)/tiny.spef \
		--liberty $(TRANSITION_LIBERTY) --label case --limit 0.001 > $(BUILD)/transitions_rule.log 2>&1; \
		status=$$?; grep '^FAIL' $(BUILD)/transitions_rule.log; \
		if [ $$status -ne 1 ] || ! grep -q '^FAIL rule: ' $(BUILD)/transitions_rule.log; then \
			echo "the transition summary passed nets above a 0.001 ns rule (exit $$status)"; exit 1; fi
	@echo "the transition summary fails the nets above a 0.001 ns rule, as it must"
