# four-state reset simulation with the kit's memory and cell models
SIM_BUILD := build/sim

.PHONY: sim-reset sim-reset-broken

sim-reset:
	sh tools/reset_x.sh $(SIM_BUILD)/reset_x

# a copy of the RTL whose STATUS.CODE7 flop has no reset must fail on that register, with
# exit code 1 and not 2 for a run without a verdict
sim-reset-broken:
	@sh tools/reset_x.sh $(SIM_BUILD)/reset_x_broken broken; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'prdata .* unknown at 00c' $(SIM_BUILD)/reset_x_broken/sim.log; then \
		echo "the reset simulation missed the flop without reset (exit $$status)"; exit 1; fi
	@echo "the reset simulation fails the copy without the STATUS.CODE7 reset"
