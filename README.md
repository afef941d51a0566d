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

The picture is the routed and filled layout of run r15: the M9 straps with
their side straps, the PLL in the southwest corner, the channel-store and
TRS-store macros in rows along the north and south edges.

## Status

Release 1.0 is commit 070a1ac, built by run r14 (`runs/r14_release.rst`):
`make THREADS=14 signoff` in a fresh clone of that commit, from synthesis on
the frozen RTL of commit c68834b to GDS, then the whole `signoff run --record`
and the project's checks, and `make views`. Sign-off ended **SIGNOFF PASS**,
and the project's checks failed only clock insertion at SS, shift skew at FF
and the trunk's planned M6 width. Its hand-off views are described in
`doc/integration.rst`.

The latest full run is r15 (`runs/r15_shift_balance.rst`): `make
THREADS=14 signoff` in a fresh clone of commit 459903b, which is release
1.0's flow with commit 603bd4e, the shift-mode delay chain sized on both
corners with SLVT delay cells. Its sign-off ended **SIGNOFF FAIL** after 8,795 s, on `slack` alone: hold in shift at SS misses by 4.4 ps on 6 of 63,674 endpoints, from u_cfg_sync.snapshot_q to status_q (record, section 3), an item that now stands in `signoff/pending`; release 1.0 passes it. The project's own checks failed
only items listed in `signoff/pending`:
clock insertion at SS (367.7 ps in func and 392.4 ps in shift, against
350 ps) and the trunk's planned M6 width. Shift skew now passes at every
corner (74.5, 61.1 and 60.2 ps at SS, TT and FF; 97.7 ps at FF in r14). Run
r15 is not a release.

Run r16 (`runs/r16_shift_allowance.rst`) is `make THREADS=14 signoff` in a
fresh clone of commit 9db2c5d, r15's flow with the shift step's hold
allowance (r15 record, section 8). Its final stage reads func setup +6.8 ps
at SS and hold +3.6 ps at FF, and the shift report of commit b76decc reads
shift hold +18.0 ps at SS and +3.6 ps at FF on its final database; its
sign-off had not ended when this was written. The commits after 9db2c5d add
the tree's halved last-level regions over the memories (commit f26dd9f,
judged at the clock stage and global routing only; r16 record, section 6),
the shift report after the final stage (b76decc) and documents.

## Targets and results

Figures are from run r15 (`runs/r15_shift_balance.rst`): `make THREADS=14
signoff` in a fresh clone of commit 459903b, on the frozen RTL of commit
c68834b, with its whole `signoff run --record`. Setup is at SS (0.63 V,
100 C), hold at FF, with the SDC's 5% derates and 40 ps setup and 10 ps hold
uncertainty. The die is 367.200 x 263.520 um.

| Target | Limit | r15 | State |
|---|---|---|---|
| Testbench, coverage, mutants (`signoff`) | all pass; 90%; 26 of 30 and 14 of 20 | pass | closed |
| Cell count | 146,400 planned (limit 150,000) | 147,162 synthesized, 29,349 flops: every RTL register kept (specification, section 9); 181,177 placed and routed | closed, 0.5% over the plan |
| RTL match, equivalence, gate simulation, crossings, structure (`signoff`) | pass | pass; 675 of 92,549 points of rtl rest on 20,000 random cycles | closed |
| Setup and hold, func and shift, SS TT FF (`signoff` slack) | 0 | 41 of 42 items; func setup +10.0 ps SS, func hold +6.3 ps FF; shift hold -4.4 ps at SS on 6 endpoints, +5.9 ps TT, +6.3 ps FF (sign-off: setup +0.010036 ns, hold -0.004433 ns) | open: shift hold at SS (record, section 3); release 1.0 passes |
| Slew (`signoff` electrical) | 320 ps | pass, 13 of 13 items | closed |
| Static IR drop (`signoff` ir) | 2% on each net | VDD 12.9 mV, 1.84%, at a channel-store memory's supply pin; VSS 12.7 mV, 1.82%, at clk_core_1_0_0_2; VDDPLL 0.76%, VSSPLL 0.80% | closed |
| Insertion from the PLL pin, func | 350 ps at SS, TT, FF | 367.7 ps SS, 303.9 ps TT, 272.8 ps FF | open at SS (DR-14) |
| Skew, func | 80 ps at SS, TT, FF | 65.5 ps SS, 61.1 ps TT, 60.2 ps FF | closed |
| Register clock-pin slew | 60 ps at TT | 54.6 ps | closed |
| Shift (test_clk): insertion and skew | 350 ps, 80 ps | insertion 392.4 ps SS, 313.4 ps TT, 279.4 ps FF; skew 74.5 ps SS, 61.1 ps TT, 60.2 ps FF; 11 lockup latches | skew closed (DR-18); insertion open at SS (DR-14) |
| Reference route | under 25 ps, buffers only | 9.3 ps SS, two BUFx6f | closed |
| Clock trunk on M6 at 0.160 um | every trunk net | on M6 (104.4 um) and M7 (84.5 um) at the default width | open: the grid's stacks leave 0.216 um (DR-15) |
| DRC, LVS, routing (`signoff`) | no class beyond a stock block's; clean | drc, lvs and routing pass; 0 router markers | closed |
| Global routing overflow; detailed routing | none; clean | none, 18.07% of resources; 0 markers (first route 61 min, ECO route 59 min, 26.1 GB peak) | closed |
| Scan shift, four-state reset (project checks) | pass | 64 chains, 29,311 flops, 11 lockups: pass; reset: pass | closed |
| Utilization | at most 70% | 56.7% | closed |
| SLVT share | at most 32% | 2.8% | closed |
| Reserved M7 tracks, PLL keep-out | empty | empty | closed |
| Hand-off views (`make views`, `make check-views`) | built and checked | built in r15's clone; LEF check and the models at SS, TT, FF (largest difference 0.0 ps) pass; release 1.0's views are r14's | closed |

Open, with the cause of each in `signoff/pending` and the run record:
- Hold in shift at SS (`slack`, run r15): -4.4 ps on 6 endpoints. The ECO's
  shift step repaired hold with the new delay chain's nets unextracted, the
  routed chain clocks the APB registers 14.6 ps later, and no later flow stage
  times the shift mode (r15 record, section 3); release 1.0 (run r14) passes
  it. The shift step now gives the APB registers a 30 ps hold allowance;
  on r15's routed database that step then meets hold at the three of the
  six paths read (status_q[17], [59], [14]) by 32.9 ps or more, but no full
  run has built it yet (r15 record, section 8).
- Clock insertion at SS: the trunk and four tree levels cost about 300 ps
  before the leaf drivers, about 64 ps of it in the trunk's and upper levels'
  wires at M6's default width (DR-14). 363.2 ps (run r09) is the best routed
  figure; r10, r11, r13, r14 and r15 read 378.4, 424.9, 364.6, 369.0 and
  367.7 ps, and ten tree shapes tried at the clock stage on r14's placement
  gained at most 10.6 ps (r15 record, section 6). In shift the APB tree,
  now balanced on both corners, arrives last at SS (392.4 ps).
- Trunk width: the grid's stacks leave no room for the planned 0.160 um M6
  trunk (DR-15).

Known weaknesses:
- Mutant 8, the CORDIC normalization constant, survives: it changes no output
  for any input (`doc/verification.rst`, section 6).
- The two PLL supply bumps overlap where the flow places them (DR-19), and the
  stacks' M7 islands are under the kit's minimum area (DR-21).
- Sign-off's DRC samples 206 of the die's 1,026 windows in each run.
- The IR margins are thin: 1.1 mV on VDD and 1.3 mV on VSS under the 14 mV
  limit in runs r14 and r15, and sign-off reads the clock buffers 1.2 to 2.2 times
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
uses and runs the model check, the test command (beside synthesis and
placement), the RTL view of the reset check, `make place`, `make
check-floorplan` and `make early`.

## Documents

- `doc/specification.rst`: the block specification, budgets, floorplan, clocks and power.
- `doc/interface.rst`: ports, registers, records and the arithmetic of every result.
- `doc/microarchitecture.rst`: units, internal buses and pipelines.
- `doc/verification.rst`: test plan, case files, mutants and the project checks.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `runs/`: the run table and the record of each run, with the history of the
  earlier runs.
