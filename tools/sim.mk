# four-state reset simulation with the kit's memory and cell models
SIM_BUILD := build/sim
SIM_B1_RTL := build/b1/rtl/files.txt

.PHONY: sim-reset sim-reset-broken b1-sim-reset b1-sim-reset-broken c0-sim-reset c0-sim-reset-broken

# A copy of the RTL whose STATUS.CODE7 flop has no reset (case code7) must fail on that register,
# with exit code 1 and not 2 for a run without a verdict.
define reset_broken
	@sh tools/reset_x.sh $(1) $(2) $(3) code7; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'prdata .* unknown at 00c' $(1)/sim.log; then \
		echo "the reset simulation missed the flop without reset in $(4) (exit $$status)"; exit 1; fi
	@echo "the reset simulation fails the $(4) copy without the STATUS.CODE7 reset"
endef

# A0

sim-reset:
	sh tools/reset_x.sh $(SIM_BUILD)/reset_x rtl a0

sim-reset-broken:
	$(call reset_broken,$(SIM_BUILD)/reset_x_broken,rtl,a0,A0)

# B1, whose patched RTL is also C0's

b1-sim-reset: $(SIM_B1_RTL)
	sh tools/reset_x.sh $(SIM_BUILD)/b1_reset_x $(SIM_B1_RTL) b1

b1-sim-reset-broken: $(SIM_B1_RTL)
	$(call reset_broken,$(SIM_BUILD)/b1_reset_x_broken,$(SIM_B1_RTL),b1,B1)

c0-sim-reset: b1-sim-reset
c0-sim-reset-broken: b1-sim-reset-broken
