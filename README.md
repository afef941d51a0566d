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

The picture is the routed and filled layout of run r14: the M9 straps with
their side straps, the PLL in the southwest corner, the channel-store and
TRS-store macros in rows along the north and south edges.

## Status

Release 1.0 is commit 070a1ac, built by run r14 (`runs/r14_release.rst`):
`make THREADS=14 signoff` in a fresh clone of that commit, from synthesis on
the frozen RTL of commit c68834b to GDS, then the whole `signoff run --record`
and the project's checks, and `make views`. Sign-off ended **SIGNOFF PASS**:
every check passed, among them slack (42 of 42 items, func and shift at SS,
TT and FF), electrical, ir, drc, lvs, routing, rtl and equiv. `make signoff`
ended with only the listed misses of the project's own checks, which stand in
`signoff/pending`: clock insertion at SS (369.0 ps against 350 ps), shift skew
at FF (97.7 ps against 80 ps) and the trunk's planned M6 width. The hand-off
views were built and checked in the same clone (`doc/integration.rst`).
The commits after 070a1ac are documents and records, except commit 603bd4e,
a change to the shift-mode clock balance that is not in the release and has
been judged at the clock stage only.

## Targets and results

Figures are from run r14 (`runs/r14_release.rst`): `make THREADS=14 signoff`
in a fresh clone of commit 070a1ac, on the frozen RTL of commit c68834b, with
its whole `signoff run --record`. Setup is at SS (0.63 V, 100 C), hold at FF,
with the SDC's 5% derates and 40 ps setup and 10 ps hold uncertainty. The die
is 367.200 x 263.520 um.

| Target | Limit | r14 | State |
|---|---|---|---|
| Testbench, coverage, mutants (`signoff`) | all pass; 90%; 26 of 30 and 14 of 20 | pass | closed |
| Cell count | 146,400 planned (limit 150,000) | 147,162 synthesized, 29,349 flops: every RTL register kept (specification, section 9); 182,194 placed and routed | closed, 0.5% over the plan |
| RTL match, equivalence, gate simulation, crossings, structure (`signoff`) | pass | pass; 675 of 92,549 points of rtl rest on 20,000 random cycles | closed |
| Setup and hold, func and shift, SS TT FF (`signoff` slack) | 0 | pass, 42 of 42 items; setup +5.6 ps, hold +1.4 ps (sign-off: +0.005644 ns and +0.001365 ns) | closed |
| Slew (`signoff` electrical) | 320 ps | pass, 13 of 13 items | closed |
| Static IR drop (`signoff` ir) | 2% on each net | VDD 12.9 mV, 1.84%, at a channel-store memory's supply pin; VSS 12.7 mV, 1.81%, at clk_core_1_0_0_2; VDDPLL 0.76%, VSSPLL 0.80%; median cell 1.1 mV | closed (r13: 2.64% and 2.82%) |
| Insertion from the PLL pin, func | 350 ps at SS, TT, FF | 369.0 ps SS, 304.9 ps TT, 273.6 ps FF | open at SS (DR-14) |
| Skew, func | 80 ps at SS, TT, FF | 66.4 ps SS, 61.1 ps TT, 60.1 ps FF | closed |
| Register clock-pin slew | 60 ps at TT | 54.8 ps | closed |
| Shift (test_clk): insertion and skew | 350 ps, 80 ps | insertion 385.8 ps SS, 315.6 ps TT, 281.4 ps FF; skew 66.4 ps SS, 74.4 ps TT, 97.7 ps FF; 11 lockup latches | open at SS and FF (DR-14, DR-18) |
| Reference route | under 25 ps, buffers only | 9.3 ps SS, two BUFx6f | closed |
| Clock trunk on M6 at 0.160 um | every trunk net | on M6 (104.4 um) and M7 (84.1 um) at the default width | open: the grid's stacks leave 0.216 um (DR-15) |
| DRC, LVS, routing (`signoff`) | no class beyond a stock block's; clean | drc, lvs and routing pass; 0 router markers | closed |
| Global routing overflow; detailed routing | none; clean | none, 18.07% of resources; 0 markers (first route 50 min, ECO route 49 min, 26.2 GB peak) | closed |
| Scan shift, four-state reset (project checks) | pass | 64 chains, 29,311 flops, 11 lockups: pass; reset: pass | closed |
| Utilization | at most 70% | 56.8% | closed |
| SLVT share | at most 32% | 2.7% | closed |
| Reserved M7 tracks, PLL keep-out | empty | empty | closed |
| Hand-off views (`make views`, `make check-views`) | built and checked | built in the release run's clone; LEF check and the models at SS, TT, FF (largest difference 0.0 ps) pass | closed |

Open, with the cause of each in `signoff/pending` and the run record:
- Clock insertion at SS: the trunk and four tree levels cost about 300 ps
  before the leaf drivers (DR-14); 363.2 ps (run r09) is the best routed
  figure, and r10, r11, r13 and r14 read 378.4, 424.9, 364.6 and 369.0 ps.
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
- The IR margins are thin: 1.1 mV on VDD and 1.3 mV on VSS under the 14 mV
  limit in run r14, and sign-off reads the clock buffers 1.2 to 2.2 times
  higher than `make ir` does (specification, section 7.4).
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
depend on it, and run r14 used 14. `.ci/run` installs the Debian packages it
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
