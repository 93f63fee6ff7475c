# Ponteland-ADCCAL

Ponteland-ADCCAL is the background gain calibrator of one 275 MS/s
pipelined ADC in the dual-channel IF receiver. It corrects every raw
sample pair with the current stage-gain words and sends 14-bit samples
to the down-converter, while in the background it captures frames of
raw samples, evaluates trial gains on them through a high-pass filter
and a lag correlator, keeps residue histograms of every stage, and steps
the three gain words. It is built in IHP SG13G2 at 137.5 MHz, about
32,000 cells and fourteen SRAMs, as revision A0 and as the metal-only
revision B1.

The layout picture and the table of targets against measured results
follow once the first layout exists.

## Status

Open: the first placement, scan, clock tree, routing and sign-off.

## Documents

- doc/specification.rst: architecture, floorplan, clocking, budgets
- doc/interface.rst: ports, registers and behaviour
- doc/integration.rst: integration notes
- doc/design_review.rst: review findings and what covers them
- tools/README.rst: the tools and which one runs each step

## Use

The project needs the installed `signoff` command, the tools listed in
tools/README.rst and the IHP SG13G2 kit in `$PDK_ROOT`.

    make ci         # the test command: bench, flow to placement, checks
    make signoff    # clean rebuild to GDS of both revisions and sign-off
