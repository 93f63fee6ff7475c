# Ponteland-ADCCAL

Ponteland-ADCCAL is the background gain calibrator of one 275 MS/s
pipelined ADC in the dual-channel IF receiver. It corrects every raw
sample pair with the current stage-gain words and sends 14-bit samples
to the down-converter. In the background it captures frames of raw
samples in eight SRAMs, evaluates trial gains on them through a
high-pass filter and a 16-lag correlator, keeps residue histograms of
every stage in six two-port SRAMs, and steps the three gain words. It is
built in IHP SG13G2 at 137.5 MHz as one flat block, `adccal`, with
31,751 cells and fourteen SRAMs. Revision A0 is the base. Revision B1,
configuration `adccal_b1`, is a metal-only respin with spare cells that
adds clip blocking and saturating histogram counts. Revision C0,
configuration `adccal_c0`, is an all-layer derivative with B1's function
in an outline 24% smaller, for a receiver die with less room. Revision
D0, configuration `adccal_d0`, is C0's 160 MHz speed grade (`clk_adc` at
6.25 ns) with B1's function in C0's outline and pins.

![A0's routed layout (run route-9)](doc/layout.png)

## Targets and results

All figures come from release 1.5, commit e8e3f39: one
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout, with the
whole sign-off runs sign-13 (A0), b1-s9 (B1), c0-s11 (C0) and d0-s12 (D0)
and the project's checks in the same run (run record release-1.5). A0's
and B1's layouts are release 1.4's, byte for byte.

| Target | Limit | A0 | B1 | C0 | D0 | Source |
|---|---|---|---|---|---|---|
| clk_adc, func, setup at slow 1.08 V 125 C, 5% OCV | slack >= 0 at 7.2727 ns (D0: 6.25 ns, at least release 1.4's +0.145 ns) | +0.320 ns | +0.321 ns | +0.448 ns | +0.271 ns | sign-13, b1-s9, c0-s11, d0-s12 |
| hold, func, fast 1.32 V -40 C | slack >= 0 | +0.108 ns | +0.108 ns | +0.094 ns | +0.084 ns | sign-13, b1-s9, c0-s11, d0-s12 |
| shift mode, 40 ns, setup (slow) / hold (fast) | slack >= 0 | +1.305 / +0.108 ns | +1.305 / +0.108 ns | +0.998 / +0.094 ns | +2.084 / +0.098 ns | sign-13, b1-s9, c0-s11, d0-s12 |
| clock insertion delay, slow, all clk_adc sinks | <= 3.0 ns | 2.178 ns | same tree | 2.004 ns | 2.006 ns | `make check-clock` in the release run |
| clock skew, slow, all clk_adc sinks | <= 0.6 ns | 0.355 ns | same tree | 0.197 ns | 0.333 ns | `make check-clock` in the release run |
| D0 SRAM read clocks ahead of their read registers / write clocks against the update registers | 0.15 to 0.20 ns / within 0.1 ns | n/a | n/a | n/a | 0.152 to 0.193 ns / -0.037 to -0.019 ns | `make d0-check-clock` in the release run |
| static IR drop per rail | <= 3% | 0.14% (1.7 mV) | 0.14% (1.7 mV) | 0.17% (2.1 mV) | 0.19% (2.3 mV) | sign-13, b1-s9, c0-s11, d0-s12 |
| raw code to corrected sample | <= 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | bench run workload |
| frame evaluation | <= 1,024 cycles | 1,024 cycles | 1,024 cycles | 1,024 cycles | 1,024 cycles | bench run workload |
| die area | A0 frozen; C0 <= 2,300,000 um2; D0 C0's | 2,994,762 um2 (2041.92 x 1466.64 um) | same | 2,284,413 um2 (1782.72 x 1281.42 um), 23.7% less | C0's die, rows and 167 pins; LEF equal to C0's | sign-13, c0-s11, d0-s12, `make d0-check-outline`, LEF match check |
| starting utilization, cells after scan plus memories | A0 53%, C0 and D0 70% | 53.0% (558,200 um2 after scan) | same layout | 69.9% (558,296 um2 after scan) | 70.2% (565,001 um2 after scan) | floorplan check in the release run |
| outline | 1.4:1 rectangle | core 1.400:1 | same | core 1.400:1, 331 rows | C0's | floorplan check |
| cells after synthesis | about 32,000 | 31,751 (4,761 flip-flops) | 31,752 (4,765 flip-flops) | 31,752 (4,765 flip-flops) | 32,374 (4,765 flip-flops) | sign-13, b1-s9, c0-s11, d0-s12 |
| cells after routing | C0 <= 41,393, D0 <= 41,845 (1,500 under release 1.4) | 42,696 | not counted | 41,166 (release 1.4: 42,893) | 42,040, 195 over (release 1.4: 43,345) | `make census`, `c0-census`, `d0-census` in the release run |
| cell area after routing | C0 and D0 under release 1.4 | 672,453 um2 | not counted | 663,782 um2 (675,282) | 671,700 um2 (679,526) | census in the release run |
| typical power at the workload | C0 and D0 no higher than release 1.4 | 91.8 mW | not counted | 93.03 mW, 1.06 mW over (91.97) | 107.79 mW, 0.25 mW over (107.54) | census from sign-13, c0-s11, d0-s12 |
| scan-enable tree | C0 and D0 at most 850 cells, six levels, 1.0 ns | 846 cells | same | 721 cells, 6 levels, 0.542 ns | 720 cells, 6 levels, 0.575 ns | `make c0-check-scan-enable-signoff`, `d0-` in the release run |
| spare groups | about 2% of cell area, every cell within 150 um | 60 groups, 2.46%, farthest 140 um | 19 groups in use | 57 groups, 2.37%, farthest 136.9 um | 57 groups, 2.34%, farthest 140.1 um | `make check-spares` in the release run |
| B1 change | metal only, each change under 30 gates | n/a | 18 spare gates and 6 rewired (saturation), 16 gates and 4 flops (clip) | n/a (all layers) | n/a (all layers) | b1-5, b1-s7 frozen check |
| base layers against A0 | no difference | n/a | none | n/a | n/a | b1-xor in the release run |
| netlist against RTL | equivalent | sign-off equiv and rtl | proof of the layout netlist | proof of the routed netlist against B1's RTL | proof of the routed netlist against B1's RTL | release run |
| DRC, LVS, router markers | none | none | none | none | none | sign-13, b1-s9, c0-s11, d0-s12 |
| coverage, lines and branches | >= 90% | 100% / 100% | 100% / 100% | 100% / 100% | 100% / 100% | sign-13, b1-s9, c0-s11, d0-s12 |
| mutants caught, all / control | >= 85% / 70% | 96.7% / 80% | 96.7% / 85% | 96.7% / 85% | 96.7% / 85% | sign-13, b1-s9, c0-s11, d0-s12 |
| transitions, every net, sign-off's extraction at slow | C0 and D0 <= 1.0 ns; A0 and B1 the library's 2.507 ns | 2.199 ns | 2.199 ns | 0.884 ns | 0.900 ns | `make transitions-all` in the release run |
| buffers or inverters on constant nets, farthest tie cell | C0 and D0 none, ties within 50 um | 828 | not counted | 0, 40.7 um | 0, 39.7 um | `make constants`, `c0-constants`, `d0-constants` in the release run |

Sign-off's own clock figures, the mean arrival at the port registers and
its spread, are 1.97 and 0.20 ns for A0, 1.81 and 0.19 ns for C0, and
1.79 and 0.19 ns for D0.

## Status

All four revisions signed off at release 1.5 (commit e8e3f39) with
SIGNOFF PASS. Release 1.5 rebuilt C0 and D0 for area and power
(specification, Area and power recovery): the flow's parasitic model now
matches sign-off's extraction, so every repair aims 13% under the 1.0 ns
rule instead of 39%, the scan enable has a tree of its own, held from
repair, and C0's setup repairs leave the test-mode paths to the shift
clock, as D0's do. C0 has 1,727 fewer cells and D0 1,305 fewer, and both
less cell area; A0 and B1 are unchanged. Open against release 1.5's
targets:

- D0 has 42,040 cells after routing, 195 over its target of 41,845. Its
  setup repairs at 6.25 ns are real: the tree stage starts from -1.869 ns
  over 137 endpoints and leaves 752 setup cells.
- Typical power at the workload is 1.06 mW (C0) and 0.25 mW (D0) above
  release 1.4's. The corrected model sizes C0's clock tree (+0.65 mW) and
  D0's setup repair (+0.63 mW) for the wires' real resistance, and the
  classes that release 1.5 removed switch only in shift mode. Five
  different attempts did not close these targets (specification, Area and
  power recovery, Result; run record recovery-1).

The run records release-1.5 and recovery-1 say what the release closed,
and the runs table lists every run. Known limits, each with the section
that states it (the integration notes unless another document is named):

- No step of the flow or sign-off analyses crosstalk; the chip's analysis
  must include the block (Signal transitions and crosstalk).
- A0 and B1 keep the library's 2.507 ns transition limit (worst
  2.199 ns); C0 and D0 are held to 1.0 ns (same section).
- No metal fill; the chip fills over the block and times it again
  (Metal density).
- D0's margins are the thinnest: setup +0.271 ns, hold +0.084 ns, and the
  read clock of `u_sram_f1_0` leads by 0.152 ns, 2 ps inside its window,
  since its clock tap offers no measured choice between 0.146 and
  0.197 ns (specification, Area and power recovery; record recovery-1).
- D0's first global route has an overflow of 232 tracks on 152 edges
  (release 1.4: 18), 91 on 74 edges after the stage's repairs, tightest at
  the east core margin beside the histogram column; detailed routing
  leaves no marker (run record recovery-1).
- The hand-off SPEF has about 6.5% more capacitance than sign-off's, and
  the views are checked against the project's own timing (Hand-off views,
  Hand-off SDC).
- On a routed layout the floorplan check cannot trace the scan chains
  through the added buffers, so the routed chains rest on the scan shift
  simulation (Verification, Checks of the routed layouts).
- A lost reset of B1's clip flag or saturation status shows only inside
  the design, and the bench's other limits, among them the bin write
  sweep of one bank, are listed (Verification, Known misses).

## Use

The project needs the installed `signoff` command, the team's tools
listed in tools/README.rst (`make check-tools` finds them), the open
tools on the machine (OpenROAD, OpenSTA, KLayout, Verilator) and the IHP
SG13G2 kit in `$PDK_ROOT`. Every result is rebuilt from the committed
files into `build/`.

    make ci            # the test command (model, A0, C0 and D0 to placement,
                       # proofs, early sign-off, bench, reset simulation)
    make final gds     # A0's layout to GDS
    make b1-eco b1-gds # B1's metal-only change on A0's routed database
    make c0-gds        # C0's layout to GDS
    make d0-gds        # D0's layout to GDS
    make signoff       # the four layouts, the project's checks, the four whole sign-off
                       # runs and the hand-off views (SIGNOFF_FLAGS=--release)
    make handoff       # the four revisions' views in build/handoff, after make signoff
    make help          # every other target (doc/targets.rst)

## Documents

- doc/specification.rst: architecture, floorplan, clocking, budgets
- doc/interface.rst: ports, registers and behaviour
- doc/integration.rst: integration notes
- doc/verification.rst: model, testbench runs, mutants, coverage
- doc/design_review.rst: review findings and what covers them
- doc/spare_map.rst, doc/spare_map_c0.rst: spare groups of A0 and C0 (generated)
- doc/b1_bank.png: B1 around one histogram bank, its spare gates in red
- doc/targets.rst: the make targets
- eco/README.rst: revision B1, its gates and the ECO
- runs/README.rst: the table of runs and their records
- tools/README.rst: the tools, their versions and which one runs each step
