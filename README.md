# Pinedale-CSI

Pinedale-CSI is the NR CSI-RS and TRS channel-sounding engine of a network test
scanner ASIC. It takes resource elements of four receive antennas from the OFDM
demodulator on a 128-bit AXI4-Stream, detects which of eight configured CSI-RS
candidates is present in each slot, averages the active candidate's channel per
resource block into twelve channel-store macros, and computes each RB's
eigenvalues, rank and condition number with a Jacobi rotation engine. A second
path estimates delay and Doppler from the TRS, using five TRS-store macros.
Results leave as records on a 64-bit AXI4-Stream; software configures the block
over APB. The block is one flat level, `pinedale_csi`, in ASAP7 at 800 MHz, with
its own PLL.

![Routed layout](runs/layout.png)

The picture is the routed and filled layout of run r13: the M9 straps with
their side straps, the PLL in the southwest corner, the channel-store and
TRS-store macros in rows along the north and south edges.

## Status

The design is **not signed off**, and release 1.0 has not been made. Run r13
(`runs/r13_release.rst`) is the release run: `make THREADS=14 signoff` in a
fresh clone of commit e155f94, from synthesis on the frozen RTL of commit
c68834b to GDS, then the whole `signoff run --record` and the project's
checks. Sign-off ended SIGNOFF FAIL on one check, `ir`: VDD 2.64% and VSS
2.82% against 2%, each at a level-4 clock tree buffer in a channel between the
south memories. Every other sign-off check passed: slack (42 of 42 items,
func and shift at SS, TT and FF), electrical, drc, lvs, routing, rtl, equiv
and the rest. The project's clock check fails insertion at SS (364.6 ps
against 350 ps) and shift skew at FF (92.1 ps against 80 ps), and its layout
check fails the trunk's planned M6 width; these three stand in
`signoff/pending`; `ir` was not listed there, since the memory clock buffers'
change was expected to pass it, and is listed now. The hand-off views were built and checked in the same clone.

## Targets and results

Figures are from run r13 (`runs/r13_release.rst`): `make THREADS=14 signoff`
in a fresh clone of commit e155f94, on the frozen RTL of commit c68834b, with
its whole `signoff run --record`. Setup is at SS (0.63 V, 100 C), hold at FF,
with the SDC's 5% derates and 40 ps setup and 10 ps hold uncertainty. The die
is 367.200 x 263.520 um.

| Target | Limit | r13 | State |
|---|---|---|---|
| Testbench, coverage, mutants (`signoff`) | all pass; 90%; 26 of 30 and 14 of 20 | pass | closed |
| Cell count | 146,400 planned (limit 150,000) | 147,162 synthesized, 29,349 flops: every RTL register kept (specification, section 9); 182,037 placed and routed | closed, 0.5% over the plan |
| RTL match, equivalence, gate simulation, crossings, structure (`signoff`) | pass | pass; 675 of 92,549 points of rtl rest on 20,000 random cycles | closed |
| Setup and hold, func and shift, SS TT FF (`signoff` slack) | 0 | pass, 42 of 42 items; setup +8.6 ps, hold +6.9 ps (sign-off: +0.008581 ns and +0.006858 ns) | closed |
| Slew (`signoff` electrical) | 320 ps | pass, 13 of 13 items | closed |
| Static IR drop (`signoff` ir) | 2% on each net | VDD 18.5 mV, 2.64%, at clk_core_1_0_0_1; VSS 19.8 mV, 2.82%, at clk_core_1_1_0_0; VDDPLL 0.76%, VSSPLL 0.80%; median cell 1.1 mV | open on VDD and VSS |
| Insertion from the PLL pin, func | 350 ps at SS, TT, FF | 364.6 ps SS, 299.8 ps TT, 268.0 ps FF | open at SS (DR-14) |
| Skew, func | 80 ps at SS, TT, FF | 61.4 ps SS, 56.1 ps TT, 54.7 ps FF | closed |
| Register clock-pin slew | 60 ps at TT | 52.2 ps | closed |
| Shift (test_clk): insertion and skew | 350 ps, 80 ps | insertion 381.3 ps SS, 310.4 ps TT, 275.7 ps FF; skew 61.4 ps SS, 69.3 ps TT, 92.1 ps FF; 11 lockup latches | open at SS and FF (DR-14, DR-18) |
| Reference route | under 25 ps, buffers only | 9.3 ps SS, two BUFx6f | closed |
| Clock trunk on M6 at 0.160 um | every trunk net | on M6 (104.5 um) and M7 (84.3 um) at the default width | open: the grid's stacks leave 0.216 um (DR-15) |
| DRC, LVS, routing (`signoff`) | no class beyond a stock block's; clean | drc, lvs and routing pass; 0 router markers | closed |
| Global routing overflow; detailed routing | none; clean | none, 18.07% of resources; 0 markers (first route 48 min, ECO route 53 min, 26.6 GB peak) | closed |
| Scan shift, four-state reset (project checks) | pass | 64 chains, 29,311 flops, 11 lockups: pass; reset: pass | closed |
| Utilization | at most 70% | 56.8% | closed |
| SLVT share | at most 32% | 2.8% | closed |
| Reserved M7 tracks, PLL keep-out | empty | empty | closed |
| Hand-off views (`make views`, `make check-views`) | built and checked | built in the release run's clone; LEF check and the models at SS, TT, FF (largest difference 0.0 ps) pass | closed |

Open, with the cause of each in `signoff/pending` and the run record:
- Static IR drop on VDD and VSS: the clock stage puts a tree buffer that has
  no spot fed by both nets' stacks within 12 um on a column between straps of
  its own row, and in the 11 um channels between the south memories that row
  segment ends at a macro's halo, so its rail is fed from one side only.
  Commit 694e07b takes a strap pair inside the segment instead, and commit
  070a1ac gives each of the eight buffers centred over a memory, which the
  legalizer had moved up to 20 um, the nearest free strap-pair spot; both are
  judged at the clock stage only (latest flop 425.7 ps, spread 82.2 ps, on
  r13's placement). The memory clock buffers, which failed run r11, now read
  10.2 mV at most.
- Clock insertion at SS: the trunk and four tree levels cost about 300 ps
  before the leaf drivers (DR-14); 364.6 ps is the best routed figure since
  run r09's 363.2 ps.
- Shift skew at FF: the test clock's RVT delay chain is balanced at SS and
  leaves the APB tree early at FF (DR-18). Commit 603bd4e sizes the chain on
  both corners with SLVT delay cells; at the clock stage on r13's placement it
  reads 83.1, 75.9 and 79.2 ps at SS, TT and FF (82.2, 94.9 and 124.2 ps
  before), not yet routed.
- Trunk width: the grid's stacks leave no room for the planned 0.160 um M6
  trunk (DR-15).

Known weaknesses:
- Mutant 8, the CORDIC normalization constant, survives: it changes no output
  for any input (`doc/verification.rst`, section 6).
- The two PLL supply bumps overlap where the flow places them (DR-19), and the
  stacks' M7 islands are under the kit's minimum area (DR-21).
- Sign-off's DRC samples 206 of the die's 1,026 windows in each run.
- 675 of rtl's 92,549 compare points rest on 20,000 random cycles, not a proof.
- `make ir` left out every cell added after the power grid until commit
  db48c1d (18,920 supply pins on r13's placement), so its earlier figures for
  the grid variants read low; sign-off's `ir` was not affected.

## Use

The tools the project needs are the machine's `signoff` command, Yosys,
OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with NumPy, GNU make,
GNU time and, for the pictures only, ImageMagick; the ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7`. Detailed routing needs up to 27 GB; the Makefile
asks for 64 GB of memory and swap before it starts that stage.

The test command, which CI runs, is:

    signoff run signoff/pinedale_csi.toml --only lock,design,bench,coverage,mutants

| Command | Result |
|---|---|
| `make` | synthesis, scan, floorplan, power grid and placement in `build/flow/` |
| `make cts`, `grt`, `route`, `eco`, `eco_vt`, `final`, `gds` | the later stages: clock tree with shift balance and repair, global routing with repair, detailed routing, the timing ECO routed again whole, the threshold swap, fill and extraction, GDS |
| `make signoff` | every stage, then the whole `signoff run --record` and the project's checks |
| `make views` | the hand-off views into `build/views/` (`doc/integration.rst`) |
| `make check-scan`, `check-reset`, `check-clocks`, `check-layout` | the project's own checks of the final database (`doc/verification.rst`, section 5) |
| `make check-floorplan`, `make early`, `make ir` | checks of the placed database |
| `make sources` | the bump feed points, written to `signoff/pinedale_csi.sources.toml` |
| `make model`, `make cases` | the reference model's self-checks and the test cases it generates |

`THREADS` sets the cores of every stage (default 4); the router's results
depend on it, and run r13 used 14. `.ci/run` installs the Debian packages it
uses and runs the model check, the test command, the RTL view of the reset
check, `make place`, `make check-floorplan` and `make early`.

## Documents

- `doc/specification.rst`: the block specification, budgets, floorplan, clocks and power.
- `doc/interface.rst`: ports, registers, records and the arithmetic of every result.
- `doc/microarchitecture.rst`: units, internal buses and pipelines.
- `doc/verification.rst`: test plan, case files, mutants and the project checks.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `runs/`: the run table and the record of each run, with the history of the
  earlier runs.
