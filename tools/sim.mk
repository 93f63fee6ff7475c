# four-state reset simulation with the kit's memory and cell models
SIM_BUILD := build/sim
SIM_B1_RTL := build/b1/rtl/files.txt

.PHONY: sim-reset sim-reset-broken b1-sim-reset b1-sim-reset-broken c0-sim-reset c0-sim-reset-broken \
	d0-sim-reset d0-sim-reset-broken

# clk_adc's period where the revision sets its own
SIM_PERIOD = $(if $(CLK_ADC_PERIOD),-p $(CLK_ADC_PERIOD))

# A copy of the RTL that lost one reset (a case folder of tests/cases/reset_x) must fail for that
# reason, with exit code 1 and not 2 for a run without a verdict: work folder, RTL, revision,
# case, the failure text and the copy's name.
define reset_broken
	@sh tools/reset_x.sh $(SIM_PERIOD) $(1) $(2) $(3) $(4); status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '$(5)' $(1)/sim.log; then \
		echo "the reset simulation missed the lost reset in $(6) (exit $$status)"; exit 1; fi
	@echo "the reset simulation fails $(6)"
endef

# A0

sim-reset:
	sh tools/reset_x.sh $(SIM_PERIOD) $(SIM_BUILD)/reset_x rtl a0

sim-reset-broken:
	$(call reset_broken,$(SIM_BUILD)/reset_x_broken,rtl,a0,code7,prdata .* unknown at 00c,the A0 copy without the STATUS.CODE7 reset)

# B1, whose patched RTL is also C0's

b1-sim-reset: $(SIM_B1_RTL)
	sh tools/reset_x.sh $(SIM_PERIOD) $(SIM_BUILD)/b1_reset_x $(SIM_B1_RTL) b1

b1-sim-reset-broken: $(SIM_B1_RTL)
	$(call reset_broken,$(SIM_BUILD)/b1_reset_x_broken,$(SIM_B1_RTL),b1,code7,prdata .* unknown at 00c,the B1 copy without the STATUS.CODE7 reset)
	$(call reset_broken,$(SIM_BUILD)/b1_reset_x_clip,$(SIM_B1_RTL),b1,clip_seen,clip flag u_gains.clip_seen_q unknown at the end of reset,the B1 copy without the clip flag reset)
	$(call reset_broken,$(SIM_BUILD)/b1_reset_x_sat,$(SIM_B1_RTL),b1,sat_status,saturation status of bank 0 unknown at the end of reset,the B1 copy without the saturation status reset)

c0-sim-reset: b1-sim-reset
c0-sim-reset-broken: b1-sim-reset-broken

# D0, B1's RTL at D0's clk_adc period
d0-sim-reset d0-sim-reset-broken: d0-%:
	$(MAKE) REVISION=d0 SIM_BUILD=$(SIM_BUILD)/d0 b1-$*
