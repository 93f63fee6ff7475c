# Ponteland-ADCCAL

Ponteland-ADCCAL is the background gain calibrator of one 275 MS/s
pipelined ADC in the dual-channel IF receiver. It corrects every raw
sample pair with the current stage-gain words and sends 14-bit samples
to the down-converter. In the background it captures frames of raw
samples in eight SRAMs, evaluates trial gains on them through a
high-pass filter and a 16-lag correlator, keeps residue histograms of
every stage in six two-port SRAMs, and steps the three gain words. It is
built in IHP SG13G2 at 137.5 MHz as one flat block, `adccal`, with
31,713 cells and fourteen SRAMs. Revision A0 is the base. Revision B1,
configuration `adccal_b1`, is a metal-only respin with spare cells that
adds clip blocking and saturating histogram counts. Revision C0,
configuration `adccal_c0`, is an all-layer derivative with B1's function
in an outline 24% smaller, for a receiver die with less room. Revision
D0, configuration `adccal_d0`, is C0's 160 MHz speed grade (`clk_adc` at
6.25 ns) with B1's function in C0's outline and pins.

![A0's routed layout (releases 1.6 and 1.7, one layout; run sign-16)](doc/layout.png)

## Targets and results

All figures come from release 1.7, commit d6cc5ba (run record
release-1.7). One `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of that commit (run rel17-1) built the four layouts, gave SIGNOFF
PASS for A0 (sign-16), B1 (b1-s11), C0 (c0-s13) and D0 (d0-s14), and ran
the project's checks of all four, the base-layer comparison, the layout
proofs and the hand-off views. Release 1.7 has the RTL, constraints,
flow and layouts of release 1.6 (commit 7beb19b): the eight layout
stamps are equal. Figures not from a sign-off run name the make target
that gave them in the same run.

| Target | Limit | A0 | B1 | C0 | D0 | Source |
|---|---|---|---|---|---|---|
| clk_adc, func, setup at slow 1.08 V 125 C, 5% OCV | slack >= 0 at 7.2727 ns (D0: 6.25 ns, at least release 1.4's +0.145 ns) | +0.461 ns | +0.461 ns | +0.328 ns | +0.135 ns, 0.010 ns under release 1.4's | sign-16, b1-s11, c0-s13, d0-s14 |
| hold, func, fast 1.32 V -40 C | slack >= 0 | +0.085 ns | +0.085 ns | +0.063 ns | +0.072 ns | sign-16, b1-s11, c0-s13, d0-s14 |
| shift mode, 40 ns, setup (slow) / hold (fast) | slack >= 0 | +1.283 / +0.085 ns | +1.282 / +0.085 ns | +1.302 / +0.102 ns | +2.290 / +0.109 ns | sign-16, b1-s11, c0-s13, d0-s14 |
| clock insertion delay, slow, all clk_adc sinks | <= 3.0 ns | 2.071 ns | same tree | 1.959 ns | 2.118 ns | `make check-clock`, `c0-`, `d0-check-clock` |
| clock skew, slow, all clk_adc sinks | <= 0.6 ns | 0.328 ns | same tree | 0.170 ns | 0.309 ns | `make check-clock`, `c0-`, `d0-check-clock` |
| D0 SRAM read clocks ahead of their read registers / write clocks against the update registers | 0.15 to 0.20 ns / within 0.1 ns | n/a | n/a | n/a | 0.157 to 0.188 ns / -0.055 to +0.003 ns | `make d0-check-clock` |
| static IR drop per rail | <= 3% | 0.15% (1.8 mV) | 0.15% (1.8 mV) | 0.15% (1.9 mV) | 0.26% (3.1 mV) | sign-16, b1-s11, c0-s13, d0-s14 |
| raw code to corrected sample | <= 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | bench run workload |
| frame evaluation | <= 1,024 cycles | 1,024 cycles | 1,024 cycles | 1,024 cycles | 1,024 cycles | bench run workload |
| die area | A0 frozen; C0 <= 2,300,000 um2; D0 C0's | 2,994,762 um2 (2041.92 x 1466.64 um) | same | 2,284,413 um2 (1782.72 x 1281.42 um), 23.7% less | C0's die, rows and 167 pins; LEF equal to C0's | sign-16, c0-s13, d0-s14, `make d0-check-outline` |
| starting utilization, cells after scan plus memories | A0 53%, C0 and D0 70% | 53.0% (558,133 um2 after scan) | same layout | 69.9% (559,240 um2 after scan) | 70.2% (564,572 um2 after scan) | floorplan checks of A0, C0 and D0 |
| outline | 1.4:1 rectangle | core 1.400:1 | same | core 1.400:1, 331 rows | C0's | floorplan check |
| cells after synthesis | about 32,000 | 31,713 (4,762 flip-flops) | 31,774 (4,766 flip-flops) | 31,774 (4,766 flip-flops) | 32,312 (4,766 flip-flops) | sign-16, b1-s11, c0-s13, d0-s14 |
| cells after routing | C0 <= 41,393, D0 <= 41,845 (1,500 under release 1.4) | 42,012 | not counted | 41,281 (release 1.4: 42,893) | 42,507, 662 over (release 1.4: 43,345) | `make census`, `c0-census`, `d0-census` (run xt-6) |
| cell area after routing | C0 and D0 under release 1.4 | 671,909 um2 | not counted | 666,894 um2 (675,282) | 677,602 um2 (679,526) | census (run xt-6) |
| typical power at the workload | C0 and D0 no higher than release 1.4 | 91.94 mW | not counted | 92.69 mW, 0.72 mW over (91.97) | 108.56 mW, 1.02 mW over (107.54) | census (run xt-6), the same as sign-off's power of sign-16, c0-s13, d0-s14 |
| scan-enable tree | C0 and D0 at most 850 cells, six levels, 1.0 ns | 932 cells (census) | same | 725 cells, 6 levels, 0.536 ns | 723 cells, 6 levels, 0.790 ns | census; `make c0-check-scan-enable-signoff`, `d0-` on sign-off's extraction (run xt-6) |
| spare groups | about 2% of cell area, every cell within 150 um | 63 groups, 2.59%, farthest 140.1 um | 38 spare cells in 17 groups in use | 56 groups, 2.32%, farthest 138.5 um | 56 groups, 2.28%, farthest 138.1 um | `make check-spares`, `c0-`, `d0-check-spares`; B1's ECO |
| B1 change | metal only, each change under 30 gates | n/a | 18 spare gates and 6 rewired (saturation), 16 gates and 4 flops (clip) | n/a (all layers) | n/a (all layers) | b1-12, b1-s11 frozen check |
| base layers against A0 | no difference | n/a | none | n/a | n/a | `make b1-xor` |
| netlist against RTL | equivalent | sign-off equiv and rtl | proof of the layout netlist | proof of the routed netlist against B1's RTL | proof of the routed netlist against B1's RTL | sign-off equiv and rtl; `make b1-equivalence`, `c0-`, `d0-final-equivalence` |
| DRC, LVS, router markers | none | none | none | none | none | sign-16, b1-s11, c0-s13, d0-s14 |
| coverage, lines and branches | >= 90% | 100% / 100% | 100% / 100% | 100% / 100% | 100% / 100% | sign-16, b1-s11, c0-s13, d0-s14 |
| mutants caught, all / control | >= 85% / 70% | 96.7% / 80% | 96.7% / 85% | 96.7% / 85% | 96.7% / 85% | sign-16, b1-s11, c0-s13, d0-s14 |
| transitions, every net, sign-off's extraction at slow | C0 and D0 <= 1.0 ns; A0 and B1 the library's 2.507 ns | 2.243 ns | 2.243 ns | 0.816 ns | 0.898 ns | `make transitions-all` (run xt-6) |
| buffers or inverters on constant nets, farthest tie cell | none, ties within 50 um | 0, 36.4 um | 0, 36.4 um | 0, 39.5 um | 0, 39.7 um | `make constants`, `b1-`, `c0-`, `d0-constants` (run xt-6) |

Sign-off's own clock figures at the slow corner: the mean arrival of
clk_adc over its registers is 1.90 ns in A0 and B1, 1.79 ns in C0 and
1.89 ns in D0, with 0.20, 0.17 and 0.18 ns of skew, and the port
registers lie within 0.12, 0.09 and 0.07 ns of it (sign-16, b1-s11,
c0-s13, d0-s14).

## Status

A0, B1, C0 and D0 are signed off at release 1.7 (commit d6cc5ba) with
SIGNOFF PASS, all four in one run from a clean checkout, with every
project check passing and every bad case failing as it must. Its
layouts are those of release 1.6, which mends two reset cases of the APB bridge that every revision shares. A
transfer that `presetn` interrupts while it waits for the previous
acknowledge, and a refused access whose answer crosses back while
`rst_adc_n` is asserted, end with `pslverr` as the interface document's
Errors rules require (bench runs `reset_apb_wait` and
`reset_adc_refused`). A0, and so B1, drive their constant pins from tie
cells beside them, as C0 and D0 do, so no buffer or inverter is left on a
constant net in any revision. All four revisions were laid out again for
release 1.6; A0 and B1 keep the pins of release 1.0, and C0 and D0 those of release 1.5.
Open against the targets:

- D0's setup slack is +0.135 ns, 0.010 ns under release 1.4's +0.145 ns.
  Its worst path is a capture read from `u_sram_f1_1` whose read register
  hangs on another clock tap, 0.12 ns earlier than the memory's clock
  (sign-off timing report of run d0-s14).
- D0 has 42,507 cells after routing, 662 over its target of 41,845, and
  typical power at the workload is 0.72 mW (C0) and 1.02 mW (D0) above
  release 1.4's. Release 1.5 missed the same targets for the causes that
  the specification gives (Area and power recovery, Result); the tie cells
  of separate neighbouring memory pins add about 70 cells to each layout.

The run record apb-resets-1 says what the layouts of release 1.6 and 1.7
closed, release-1.7 what the release run did, and the runs table lists
every run. Known limits, each with the section
that states it (the integration notes unless another document is named):

- No step of the flow or sign-off analyses crosstalk; the chip's analysis
  must include the block (Signal transitions and crosstalk).
- A0 and B1 keep the library's 2.507 ns transition limit (worst
  2.243 ns); C0 and D0 are held to 1.0 ns (same section).
- No metal fill; the chip fills over the block and times it again
  (Metal density).
- D0's setup margin is the thinnest, +0.135 ns, and C0's hold margin,
  +0.063 ns (runs d0-s14, c0-s13).
- D0's first global route has 57 gcell edges over capacity, 86 after the
  stage's repairs, 79 of them in the placement blockage at x 432 to
  447 um, y 645 to 1,266 um; detailed routing leaves no marker (`make
  d0-congestion-trace` in run rel17-1).
- The hand-off views are timed with the router's extraction, not with
  sign-off's, so their worst slacks differ from sign-off's: functional
  setup at the slow corner reads +0.369 ns in A0's views against
  +0.461 ns in sign-off, +0.345 against +0.328 ns in C0's and +0.145
  against +0.135 ns in D0's (run record release-1.7; Hand-off views,
  Hand-off SDC).
- A0, and so B1, hold 958 buffers and inverters that reach no pin
  (census class other, run xt-6), and A0's scan enable has no tree of
  its own: its buffer chains from `scan_en` are up to 31 deep (constant
  pin report, run xt-6). Shift mode meets with +1.283 ns at 40 ns.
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
