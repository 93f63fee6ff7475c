# Ponteland-ADCCAL

Ponteland-ADCCAL is the background gain calibrator of one 275 MS/s
pipelined ADC in the dual-channel IF receiver. It corrects every raw
sample pair with the current stage-gain words and sends 14-bit samples
to the down-converter. In the background it captures frames of raw
samples in eight SRAMs, evaluates trial gains on them through a
high-pass filter and a 16-lag correlator, keeps residue histograms of
every stage in six two-port SRAMs, and steps the three gain words. It is
built in IHP SG13G2 at 137.5 MHz as one flat block, `adccal`, with
31,544 cells and fourteen SRAMs. Revision A0 is the base; revision B1 is
a metal-only respin with spare cells.

![Layout of A0](doc/layout.png)

## Targets and results

Figures of A0 from the whole sign-off run sign-5 (runs/sign-5.rst) at
commit de53082, which ended SIGNOFF PASS, unless the row names another
run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_adc, func, setup at slow 1.08 V 125 C, 5% OCV | slack >= 0 at 7.2727 ns | +0.521 ns | sign-5 |
| hold, func, fast 1.32 V -40 C | slack >= 0 | +0.087 ns | sign-5 |
| shift mode, 40 ns, setup (slow) / hold (fast) | slack >= 0 | +1.429 / +0.087 ns | sign-5 |
| clock insertion delay, slow | <= 3.0 ns | 2.04 ns | sign-5 |
| clock skew, slow | <= 0.6 ns | 0.18 ns | sign-5 |
| static IR drop per rail | <= 3% | 0.13% (1.5 mV) | sign-5 |
| raw code to corrected sample | <= 5 cycles | 5 cycles | bench run workload |
| frame evaluation | <= 1,024 cycles | 1,024 cycles | bench run workload |
| starting utilization, standard cells after scan plus memories | 53% | 53.0% | place-5 |
| outline | 1.4:1 rectangle | 2041.92 x 1466.64 um die, core 1.400:1 | freeze |
| cells | about 32,000 | 31,544 (4,761 flip-flops) | sign-5 |
| spare groups | about 2% of cell area, every cell within 150 um | 62 groups, 2.56%, farthest cell 138 um | sign-4 |
| DRC, LVS, router markers | none | none | sign-5 |
| coverage, lines and branches | >= 90% | 100% / 100% | sign-5 |
| mutants caught, all / control | >= 85% / 70% | 96.7% / 80% | sign-5 |

## Status

Closed: the specification, the RTL at full size, the reference model and
the testbench, the flow from synthesis through placement, scan, spare
cells, clock tree, routing and GDS, and A0's sign-off (SIGNOFF PASS in
run sign-5). The RTL and the outline are frozen (runs/freeze.rst).

Open: revision B1 is not signed off. Its RTL patch, bench runs and
spare-cell ECO exist (eco/README.rst, runs/b1-eco.rst), its bench passes,
and the comparison of the active, poly, implant and contact layers with
A0, fill included, is empty. Its whole sign-off run ended SIGNOFF OPEN on
one item: setup at the slow corner misses by 1.97 ns on the saturating
counts, whose carry now gates the memories' write enables and reaches
the status flops over spare cells up to 1.6 mm away. The equivalence run
of the B1 netlist against the patched RTL (`make b1-eqcheck`) has not
finished yet. signoff/pending lists the open item with its figure. The
hand-off views are built by `make views` but have not been read back by
another tool.

## Documents

- doc/specification.rst: architecture, floorplan, clocking, budgets
- doc/interface.rst: ports, registers and behaviour
- doc/integration.rst: integration notes
- doc/verification.rst: model, testbench runs, mutants, coverage
- doc/design_review.rst: review findings and what covers them
- eco/README.rst: revision B1, its gates and the ECO
- runs/README.rst: the table of runs and their records
- tools/README.rst: the tools, their versions and which one runs each
  step

## Use

The project needs the installed `signoff` command, the four tools
listed in tools/README.rst, the open tools on the machine (OpenROAD,
KLayout, Verilator) and the IHP SG13G2 kit in `$PDK_ROOT`.

    make ci          # the test command: model checks, flow to placement,
                     # equivalence, early sign-off, bench with coverage and
                     # mutants, four-state reset simulation
    make final gds   # the layout to GDS
    make signoff     # clean rebuild to GDS and the whole sign-off run
