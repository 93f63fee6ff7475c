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

![Layout of A0](doc/layout.png) ![Layout of C0](doc/layout_c0.png) ![Layout of D0](doc/layout_d0.png)

## Targets and results

Release 1.3 is commit 02ce9a3. One `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of it ran the model tests, rebuilt A0, B1, C0 and
D0, ran the four whole sign-off runs with the release bars (sign-11,
b1-s7, c0-s5, d0-s5), every project check with its bad case, the reset
simulations, the equivalence proofs and the hand-off views of all four
with their read-back, and gave SIGNOFF PASS for `adccal`, `adccal_b1`,
`adccal_c0` and `adccal_d0` (runs/release-1.3.rst). A0's, B1's and C0's
final layouts carry the DEF and GDS content stamps of release 1.1
(commit 46df89d). Project-check figures come from the same run. Later
commits change documents only. runs/README.rst lists every run.

| Target | Limit | A0 | B1 | C0 | D0 | Source |
|---|---|---|---|---|---|---|
| clk_adc, func, setup at slow 1.08 V 125 C, 5% OCV | slack >= 0 at 7.2727 ns (D0: 6.25 ns) | +0.320 ns | +0.321 ns | +0.648 ns | +0.244 ns | sign-11, b1-s7, c0-s5, d0-s5 |
| hold, func, fast 1.32 V -40 C | slack >= 0 | +0.108 ns | +0.108 ns | +0.090 ns | +0.062 ns | sign-11, b1-s7, c0-s5, d0-s5 |
| shift mode, 40 ns, setup (slow) / hold (fast) | slack >= 0 | +1.305 / +0.108 ns | +1.305 / +0.108 ns | +1.127 / +0.090 ns | +1.787 / +0.069 ns | sign-11, b1-s7, c0-s5, d0-s5 |
| clock insertion delay, slow, all clk_adc sinks | <= 3.0 ns | 2.178 ns | same tree | 1.936 ns | 2.158 ns | `make check-clock` in the release run |
| clock skew, slow, all clk_adc sinks | <= 0.6 ns | 0.355 ns | same tree | 0.250 ns | 0.374 ns | `make check-clock` in the release run |
| D0 SRAM read clocks ahead of their read registers / write clocks against the update registers | 0.15 to 0.20 ns / within 0.1 ns | n/a | n/a | n/a | 0.151 to 0.193 ns / -0.036 to -0.009 ns | `make d0-check-clock` in the release run |
| static IR drop per rail | <= 3% | 0.14% (1.7 mV) | 0.14% (1.7 mV) | 0.20% (2.4 mV) | 0.26% (3.1 mV) | sign-11, b1-s7, c0-s5, d0-s5 |
| raw code to corrected sample | <= 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | bench run workload |
| frame evaluation | <= 1,024 cycles | 1,024 cycles | 1,024 cycles | 1,024 cycles | 1,024 cycles | bench run workload |
| die area | A0 frozen; C0 <= 2,300,000 um2; D0 C0's | 2,994,762 um2 (2041.92 x 1466.64 um) | same | 2,284,413 um2 (1782.72 x 1281.42 um), 23.7% less | C0's die, rows and 167 pins; LEF equal to C0's | sign-11, c0-s5, d0-s5, `make d0-check-outline`, LEF match check |
| starting utilization, cells after scan plus memories | A0 53%, C0 and D0 70% | 53.0% (558,200 um2 after scan) | same layout | 69.9% (558,296 um2 after scan) | 70.2% (565,001 um2 after scan) | floorplan check in the release run |
| outline | 1.4:1 rectangle | core 1.400:1 | same | core 1.400:1, 331 rows | C0's | floorplan check |
| cells after synthesis | about 32,000 | 31,751 (4,761 flip-flops) | 31,752 (4,765 flip-flops) | 31,752 (4,765 flip-flops) | 32,374 (4,765 flip-flops) | sign-11, b1-s7, c0-s5, d0-s5 |
| spare groups | about 2% of cell area, every cell within 150 um | 60 groups, 2.46%, farthest 140 um | 19 groups in use | 56 groups, 2.31%, farthest 140.8 um | 57 groups, 2.31%, farthest 139.2 um | `make check-spares` in the release run |
| B1 change | metal only, each change under 30 gates | n/a | 18 spare gates and 6 rewired (saturation), 16 gates and 4 flops (clip) | n/a (all layers) | n/a (all layers) | b1-5, b1-s7 frozen check |
| base layers against A0 | no difference | n/a | none | n/a | n/a | b1-xor in the release run |
| netlist against RTL | equivalent | sign-off equiv and rtl | proof of the layout netlist | proof of the routed netlist against B1's RTL | proof of the routed netlist against B1's RTL | release run |
| DRC, LVS, router markers | none | none | none | none | none | sign-11, b1-s7, c0-s5, d0-s5 |
| coverage, lines and branches | >= 90% | 100% / 100% | 100% / 100% | 100% / 100% | 100% / 100% | sign-11, b1-s7, c0-s5, d0-s5 |
| mutants caught, all / control | >= 85% / 70% | 96.7% / 80% | 96.7% / 85% | 96.7% / 85% | 96.7% / 85% | sign-11, b1-s7, c0-s5, d0-s5 |

Sign-off's own clock figures, the mean arrival at the port registers and
its spread, are 1.97 ns and 0.20 ns for A0, 1.78 ns and 0.19 ns for C0,
and 2.00 ns and 0.17 ns for D0.

## Status

Closed: the specification, the RTL at full size, the reference model and
the testbench, the flow from synthesis through placement, scan, spare
cells, clock tree, routing and GDS, A0's sign-off, B1's layout change,
its sign-off and the proof of its layout netlist against the patched RTL
(runs/b1-equivalence.rst), revision C0 (its outline, two floorplans in
runs/c0-floorplan-1.rst and runs/c0-floorplan-2.rst, its sign-off and
the proof of its routed netlist against B1's RTL), revision D0 (below),
and the hand-off views of all four, each read back by another tool
(`make handoff`). The layout scripts read the settings of the revision
being built (flow/settings.tcl); C0's values and the A0 steps that it
skips stand in flow/c0/config.tcl, D0's in flow/d0/config.tcl, and A0's
settings are unchanged. The review findings DR-1 to DR-26 and the second
review's six cases each have a covering run in doc/design_review.rst;
the RTL fixes of DR-25 and DR-26 are planned and not exercised, since D0
took no RTL change.

Closed in release 1.2, with the RTL and the three layouts unchanged:

- B1's function is in the reference model as a revision option, with a
  model test that fails with the option off. Under B1 the bench runs
  `engine` and both convergence cases (a calm frame set that converges,
  a clipping one that holds the gains) against vectors that the model
  writes (`b1_steps`).
- The discard that starts and ends inside one step is specified (the
  interface document, Gain result) and tested on A0 and B1 (`meet`),
  which also sweeps a host bin write cycle by cycle over the engine's
  reads of that bank. The three former B1 and C0 survivors and A0's
  seed-3 survivor are caught in deterministic runs.
- The four-state reset simulation runs past three frame starts, a gain
  load, a load that B1 blocks and a clear of every bank. B1's broken
  cases without the clip flag reset and without the saturation status
  reset fail.
- The hand-off SDC files (one per mode and corner) stand alone. The
  timer wrote them with the port budgets' clock reference resolved, and
  they read back in a session where sign-off's procedure file cannot be
  read, while the project's SDC fails to read there.
- Run c0-150 timed C0's routed database of release 1.1 with `clk_adc`
  at 6.6667 ns (150 MHz). It meets by 42 ps at the slow corner with no
  failing endpoint (run record c0-150). That is a survey, not a
  target.

Closed in release 1.3, with the RTL unchanged and A0, B1 and C0 on
release 1.1's layouts:

- Revision D0 (runs/d0-trial-1.rst, runs/d0-route-1.rst): B1's RTL
  synthesized at 6.25 ns (32,374 cells) and laid out in C0's die with
  C0's pins; no path class needed its RTL change. The histogram channels
  take 24 rows instead of 23, which relieved the third channel's mouth,
  where the trial's global route overflowed (10 edges over the router's
  adjusted capacity in d0-t1, 1 on the final layout). Each SRAM read clock leads its read
  registers by 0.15 to 0.20 ns on the routed layout: the tree stage aims
  above the window's middle by what routing takes, and the route ECO
  moves a read clock that ends near an edge. The route ECO also repairs
  setup to 0.1 ns and buffers every net slower than 1 ns, which closed
  the one register read path that sign-off timed worse than the flow.
  `make d0-routed-checks` holds the routed layout to the clock, spare,
  scan, floorplan, equivalence and reset targets.
- D0's hand-off views (`make d0-handoff`) with `clk_adc` at 6.25 ns,
  and a check that D0's LEF equals C0's in size and every pin
  (`scripts/check_lef_match.py`, with a bad case of one pin moved by a
  track). The integration notes have a section on D0.
- Slack by path class at every stage from placement to sign-off, in
  functional and shift mode (`make d0-class-table`), and the global
  route's congestion traced to the floorplan's regions
  (`make d0-congestion-trace`). The flow's stage logs name each figure
  by its mode; the timing with the test controls free is printed only
  under that name.

Open for A0, B1, C0 and D0: nothing of the targets. Known limits, stated in
the integration notes and the records:

- The hand-off SPEF comes from the router's extraction, which gives
  about 6.5% more capacitance than sign-off's, so setup in the views
  reads worse than sign-off at the slow corner (0.085 ns for A0 and B1,
  0.140 ns for C0 in the release run). The hand-off SDC's resolved clock
  arrivals come from the same extraction, about 0.05 ns later than
  sign-off's at the slow corner.
- The Liberty check compares the block model with the project's own
  flat timing of the hand-off netlist and SPEF, not with sign-off's.
- No revision carries metal fill; the chip must fill.
- In C0, histogram channels 2 and 3 reach 70.2% and 71.2% of their rows
  after hold repair, above the 70% that the floorplan check holds at
  placement, where every region passes; the layout routes with no
  overflow and no marker left. In D0, histogram channels 1 and 3 and
  capture channel 2 reach 70.4 to 71.7% after the repairs; detailed
  routing leaves markers that the route ECO clears to none.
- D0's hold at the fast corner is +0.062 ns, the thinnest of the four
  revisions, and its read clocks lead by as little as 0.151 ns, 1 ps
  above the window.
- The floorplan check's scan-chain rule is meant for the placed layout;
  on a routed one it cannot trace chains through the added buffers, so
  the chains of the routed layouts rest on the scan shift simulation.
- A lost reset of B1's clip flag or saturation status cannot reach a
  port or register, because a clear comes before each first use. The
  four-state simulation finds it only by reading those flops inside the
  design at the end of reset (Verification, Four-state reset
  simulation).
- The bin write sweep of `meet` covers one bank and was aimed from the
  engine's read cycles in the RTL. Other bench limits are listed in
  Verification, Known misses.

## Documents

- doc/specification.rst: architecture, floorplan, clocking, budgets
- doc/interface.rst: ports, registers and behaviour
- doc/integration.rst: integration notes
- doc/spare_map.rst, doc/spare_map_c0.rst: spare groups and their free
  cells of A0 and C0 (generated)
- doc/b1_bank.png: B1 around one histogram bank, its spare gates in red
- doc/verification.rst: model, testbench runs, mutants, coverage
- doc/design_review.rst: review findings and what covers them
- eco/README.rst: revision B1, its gates and the ECO
- runs/README.rst: the table of runs and their records
- tools/README.rst: the tools, their versions and which one runs each
  step

## Use

The project needs the installed `signoff` command, the team's tools
listed in tools/README.rst (`make check-tools` finds them), the open
tools on the machine (OpenROAD, OpenSTA, KLayout, Verilator) and the IHP
SG13G2 kit in `$PDK_ROOT`. Every result is rebuilt from the committed
files into `build/`.

    make ci            # the test command: model checks, A0, C0 and D0 through
                       # placement with equivalence and early sign-off, the
                       # bench with coverage and mutants, the bench at D0's
                       # 6.25 ns, four-state reset
    make final gds     # A0's layout to GDS
    make b1-eco b1-gds # B1's metal-only change on A0's routed database
    make c0-gds        # C0's layout to GDS (make c0-TARGET, or
                       # make REVISION=c0 TARGET, runs any target for C0)
    make d0-gds        # D0's layout to GDS (make d0-TARGET for D0)
    make signoff       # the four layouts, the project's own checks, the
                       # whole sign-off runs of A0, B1, C0 and D0, the
                       # base-layer comparison, the equivalence proofs, the
                       # reset simulations and the hand-off views
                       # (SIGNOFF_FLAGS=--release for a release)
    make handoff       # views and reports of the four revisions in build/handoff
    make d0-routed-checks  # D0's project checks of its routed layout
    make d0-class-table    # D0's slack by path class at every stage
    make d0-congestion-trace  # global route congestion by floorplan region
    make b1-picture    # doc/b1_bank.png, B1 around one histogram bank
    make spare-map     # doc/spare_map.rst (c0-spare-map: doc/spare_map_c0.rst)
    make d0-groute     # D0 to global routing only (make d0-trial-classes,
                       # make d0-check-clock-trial, make d0-check-outline)
    make survey-c0     # C0's routed database timed with clk_adc at 150 MHz
                       # (run c0-150), after make c0-signoff-full

The hand-off SDC files, one per mode and corner, need no sign-off
procedure file (Integration notes, Hand-off SDC). Hand-off items besides
the views: the B1 ECO script (flow/eco_b1.tcl, run
by `make b1-eco`, which stops if any cell is added, moved, resized or
removed) and the base-layer comparison of A0 and B1 (`make b1-xor`, with
`make b1-xor-case` to see it fail a moved cell).
