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

All figures come from release 1.4, commit d8cadf9: one
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout, with the
whole sign-off runs sign-12 (A0), b1-s8 (B1), c0-s8 (C0) and d0-s9 (D0)
and the project's checks in the same run. A0's and B1's layouts are
release 1.3's, byte for byte.

| Target | Limit | A0 | B1 | C0 | D0 | Source |
|---|---|---|---|---|---|---|
| clk_adc, func, setup at slow 1.08 V 125 C, 5% OCV | slack >= 0 at 7.2727 ns (D0: 6.25 ns) | +0.320 ns | +0.321 ns | +0.589 ns | +0.145 ns | sign-12, b1-s8, c0-s8, d0-s9 |
| hold, func, fast 1.32 V -40 C | slack >= 0 | +0.108 ns | +0.108 ns | +0.077 ns | +0.070 ns | sign-12, b1-s8, c0-s8, d0-s9 |
| shift mode, 40 ns, setup (slow) / hold (fast) | slack >= 0 | +1.305 / +0.108 ns | +1.305 / +0.108 ns | +1.214 / +0.077 ns | +1.892 / +0.070 ns | sign-12, b1-s8, c0-s8, d0-s9 |
| clock insertion delay, slow, all clk_adc sinks | <= 3.0 ns | 2.178 ns | same tree | 1.906 ns | 2.061 ns | `make check-clock` in the release run |
| clock skew, slow, all clk_adc sinks | <= 0.6 ns | 0.355 ns | same tree | 0.255 ns | 0.450 ns | `make check-clock` in the release run |
| D0 SRAM read clocks ahead of their read registers / write clocks against the update registers | 0.15 to 0.20 ns / within 0.1 ns | n/a | n/a | n/a | 0.155 to 0.191 ns / -0.067 to -0.020 ns | `make d0-check-clock` in the release run |
| static IR drop per rail | <= 3% | 0.14% (1.7 mV) | 0.14% (1.7 mV) | 0.17% (2.1 mV) | 0.23% (2.7 mV) | sign-12, b1-s8, c0-s8, d0-s9 |
| raw code to corrected sample | <= 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | bench run workload |
| frame evaluation | <= 1,024 cycles | 1,024 cycles | 1,024 cycles | 1,024 cycles | 1,024 cycles | bench run workload |
| die area | A0 frozen; C0 <= 2,300,000 um2; D0 C0's | 2,994,762 um2 (2041.92 x 1466.64 um) | same | 2,284,413 um2 (1782.72 x 1281.42 um), 23.7% less | C0's die, rows and 167 pins; LEF equal to C0's | sign-12, c0-s8, d0-s9, `make d0-check-outline`, LEF match check |
| starting utilization, cells after scan plus memories | A0 53%, C0 and D0 70% | 53.0% (558,200 um2 after scan) | same layout | 69.9% (558,296 um2 after scan) | 70.2% (565,001 um2 after scan) | floorplan check in the release run |
| outline | 1.4:1 rectangle | core 1.400:1 | same | core 1.400:1, 331 rows | C0's | floorplan check |
| cells after synthesis | about 32,000 | 31,751 (4,761 flip-flops) | 31,752 (4,765 flip-flops) | 31,752 (4,765 flip-flops) | 32,374 (4,765 flip-flops) | sign-12, b1-s8, c0-s8, d0-s9 |
| spare groups | about 2% of cell area, every cell within 150 um | 60 groups, 2.46%, farthest 140 um | 19 groups in use | 57 groups, 2.33%, farthest 140.8 um | 56 groups, 2.27%, farthest 141.0 um | `make check-spares` in the release run |
| B1 change | metal only, each change under 30 gates | n/a | 18 spare gates and 6 rewired (saturation), 16 gates and 4 flops (clip) | n/a (all layers) | n/a (all layers) | b1-5, b1-s7 frozen check |
| base layers against A0 | no difference | n/a | none | n/a | n/a | b1-xor in the release run |
| netlist against RTL | equivalent | sign-off equiv and rtl | proof of the layout netlist | proof of the routed netlist against B1's RTL | proof of the routed netlist against B1's RTL | release run |
| DRC, LVS, router markers | none | none | none | none | none | sign-12, b1-s8, c0-s8, d0-s9 |
| coverage, lines and branches | >= 90% | 100% / 100% | 100% / 100% | 100% / 100% | 100% / 100% | sign-12, b1-s8, c0-s8, d0-s9 |
| mutants caught, all / control | >= 85% / 70% | 96.7% / 80% | 96.7% / 85% | 96.7% / 85% | 96.7% / 85% | sign-12, b1-s8, c0-s8, d0-s9 |
| transitions, every net, sign-off's extraction at slow | C0 and D0 <= 1.0 ns; A0 and B1 the library's 2.507 ns | 2.199 ns | 2.199 ns | 0.700 ns | 0.749 ns | `make transitions-all` in the release run |
| buffers or inverters on constant nets | C0 and D0 none | 828 | not counted | 0 | 0 | `make constants`, `c0-constants`, `d0-constants` in the release run |

Sign-off's own clock figures, the mean arrival at the port registers and
its spread, are 1.97 and 0.20 ns for A0, 1.74 and 0.18 ns for C0, and
1.86 and 0.20 ns for D0.

## Status

All four revisions signed off at release 1.4 (commit d8cadf9) with
SIGNOFF PASS, and the table above is that release's.

Release 1.5, the area and power recovery of C0 and D0 (specification,
Area and power recovery), is not made yet. On main, C0 and D0 are rebuilt
with the flow's parasitic model corrected against sign-off's extraction
(repair margin 13% instead of 39%) and a scan-enable tree of their own.
Their whole sign-off runs c0-s9 and d0-s10 (commit a28c685) passed:

| Figure | C0, release 1.4 | C0, c0-s9 | D0, release 1.4 | D0, d0-s10 |
|---|---|---|---|---|
| cells after routing (target: 1,500 fewer) | 42,893 | 41,155 | 43,345 | 41,946 (101 over) |
| cell area | 675,282 um2 | 665,752 um2 | 679,526 um2 | 671,450 um2 |
| typical power at the workload (target: no higher) | 91.97 mW | 92.66 mW | 107.54 mW | 107.79 mW |
| setup, func, slow / hold, func, fast | +0.589 / +0.077 ns | +0.496 / +0.090 ns | +0.145 / +0.070 ns | +0.268 / +0.074 ns |
| scan-enable tree (at most 850 cells, six levels) | 1,244 cells | 721 cells, 6 levels | 1,045 cells | 720 cells, 6 levels |
| worst transition, sign-off's extraction | 0.700 ns | 0.691 ns | 0.749 ns | 0.899 ns |

Open before release 1.5:

- The project's constant-pin check (`make c0-constants`, `d0-constants`)
  fails on these layouts: legalizing after the clock tree moved some tie
  cells and their loads 52 to 186 um apart, against 50 um. The tree stage
  now gives loads beyond 40 um a tie cell of their own
  (`repair_tie_reach` in `flow/ties.tcl`). With it (runs c0-a9 and
  d0-a9) both layouts pass the constant-pin check, farthest tie 39.7 um
  in D0, but C0 then has 41,559 cells and D0 42,034, D0's clock check
  finds one read clock 0.201 ns early (window 0.15 to 0.20 ns) and the
  flow reads D0's hold at -0.03 ns after the route ECO's read clock trim.
  Neither layout has a sign-off run.
- D0's cell count and both revisions' typical power miss their targets
  after four attempts; the corrected model sizes C0's clock tree and D0's
  setup repair for the wires' real resistance (specification, Area and
  power recovery, Result; run record recovery-1).
- D0's global route ends with an overflow of 328 tracks on 185 edges
  against release 1.4's 18; detailed routing leaves no marker.
- The release run itself (`make signoff SIGNOFF_FLAGS=--release` from a
  clean checkout) has not been made for release 1.5.

Release 1.4 rebuilt C0 and D0 to the all-layer revisions' 1.0 ns
transition rule with tie cells beside their loads (specification,
Transition rule and constant pins); A0 and B1 are unchanged. The run
records release-1.4, rules-1 and recovery-1 say what was closed, and the
runs table lists every run. Known limits of release 1.4, each with the
section that states it (the integration notes unless another document is
named):

- No step of the flow or sign-off analyses crosstalk; the chip's analysis
  must include the block (Signal transitions and crosstalk).
- A0 and B1 keep the library's 2.507 ns transition limit (worst
  2.199 ns); C0 and D0 are held to 1.0 ns (same section).
- No metal fill; the chip fills over the block and times it again
  (Metal density).
- D0's margins are the thinnest: setup +0.145 ns (the histogram update
  loop), hold +0.070 ns, and SRAM read clocks that lead by 0.155 ns, 5 ps
  inside their window (specification, Transition rule and constant pins).
- The hand-off SPEF has about 6.5% more capacitance than sign-off's, and
  the views are checked against the project's own timing (Hand-off views,
  Hand-off SDC).
- Two of C0's channels and three of D0's end at 70.2 to 71.7% of their
  rows after repair, above the 70% that the floorplan check holds at
  placement; they route with no marker left (Specification, Figures of
  the C0 layout; record d0-route-1).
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
