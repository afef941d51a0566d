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

The picture is the routed and filled layout of run r17: the M9 straps with
their side straps, the PLL in the southwest corner, the channel-store and
TRS-store macros in rows along the north and south edges.

## Status

The design is not signed off. No run has yet given SIGNOFF PASS with every
project check passing: clock insertion at SS and the trunk's planned M6 width
are open in every full run, and r17 also failed electrical (see Open below).

Release 1.0 is commit 070a1ac, built by run r14 (`runs/r14_release.rst`):
`make THREADS=14 signoff` in a fresh clone of that commit, from synthesis on
the frozen RTL of commit c68834b to GDS, then the whole `signoff run --record`
and the project's checks, and `make views`. Sign-off ended **SIGNOFF PASS**,
and the project's checks failed only clock insertion at SS, shift skew at FF
and the trunk's planned M6 width. Its hand-off views are described in
`doc/integration.rst`.

Run r16 (`runs/r16_shift_allowance.rst`), `make THREADS=14 signoff` in a
fresh clone of commit 9db2c5d, is the latest run that ended **SIGNOFF PASS**
(27 checks passed, none failed); its project checks failed only clock
insertion at SS (367.5 ps in func, 393.7 ps in shift) and the trunk's planned
M6 width. The table below gives r16 and r17 side by side.

The latest full run is r17 (`runs/r17_trunk_rows.rst`): `make THREADS=14
signoff` in a fresh clone of commit 83d0d13, r16's flow with the tree's
halved last-level regions over the memories (f26dd9f), from synthesis to GDS
in 2 h 8 min. It ended **SIGNOFF FAIL** on `electrical` alone: one net of 50
loads, `net5673`, reads 323.3 ps of slew at FF against 320 ps, after the
ECO's routing of the whole block moved its wires; 26 checks passed, slack 42
of 42 (func setup +6.8 ps SS, hold +6.2 ps FF; shift hold +15.45 ps SS), IR
VDD 1.84% and VSS 1.82%. Its project checks read func insertion 352.6 ps at
SS (288.0 TT, 255.9 FF), skew 50.9, 45.7 and 43.8 ps, and failed insertion at
SS (func and shift) and the trunk width. r17 is not declared a release.

The commits after 83d0d13, none yet through a full run:
- ab75897, 38f70a7: the trunk's stages at fixed points on VDD rails, their
  nets on M6 at the planned 0.160 um, and the grid moving those rails' stack
  middles half a row up along each run. A trial build from r17's floorplan
  keeps `make ir` as it was (9.46 mV at placement, 10.50 and 9.96 mV at
  global routing), and its trunk nets, routed alone, pass the trunk check
  (r17 record, section 7). The extraction reads the wide wire at the narrow
  width, so it gains no insertion there.
- 75f2c88 routed the last two tree levels on M6 and M7; a trial build of it
  with the trunk rows, routed in detail with no violation, read func
  insertion 353.4 ps at SS (no gain), and 601e26a took the change out.
  That build passes every `check-layout` item, the 0.160 um trunk among them
  (5 M6 segments, 0 narrower; r17 record, section 8).
- 1c82334: the ECO splits every net within 10% of its slew limit on the
  extracted wires, for r17's electrical miss (r17 record, section 3).

## Targets and results

Figures are from run r16 (`runs/r16_shift_allowance.rst`): `make THREADS=14
signoff` in a fresh clone of commit 9db2c5d, on the frozen RTL of commit
c68834b, with its whole `signoff run --record`, and beside them from run r17
(`runs/r17_trunk_rows.rst`, a fresh clone of commit 83d0d13). The State
column is that of r16, the latest run that ended SIGNOFF PASS. Setup is at SS (0.63 V,
100 C), hold at FF, with the SDC's 5% derates and 40 ps setup and 10 ps hold
uncertainty. The die is 367.200 x 263.520 um.

| Target | Limit | r16 | r17 | State |
|---|---|---|---|---|
| Testbench, coverage, mutants (`signoff`) | all pass; 90%; 26 of 30 and 14 of 20 | pass | pass | closed |
| Cell count | 146,400 planned (limit 150,000) | 147,162 synthesized, 29,349 flops: every RTL register kept (specification, section 9); 181,597 placed and routed | 147,162 synthesized; 181,299 routed | closed, 0.5% over the plan |
| RTL match, equivalence, gate simulation, crossings, structure (`signoff`) | pass | pass; 675 of 92,549 points of rtl rest on 20,000 random cycles | pass | closed |
| Setup and hold, func and shift, SS TT FF (`signoff` slack) | 0 | 42 of 42 items; func setup +6.8 ps SS, +161.7 ps TT, +218.0 ps FF; func hold +28.0 ps SS, +14.8 ps TT, +3.6 ps FF; shift setup +4,714.4 ps SS; shift hold +18.0 ps SS, +14.8 ps TT, +3.6 ps FF; TNS 0 | 42 of 42; func setup +6.8 ps SS, +154.6 ps TT, +212.1 ps FF; func hold +27.0 ps SS, +14.4 ps TT, +6.2 ps FF; shift hold +15.45 ps SS, +14.4 ps TT, +6.2 ps FF; TNS 0 | closed |
| Slew (`signoff` electrical) | 320 ps | pass, 13 of 13 items | fail at FF: 11 pins of net5673, 323.3 ps | closed |
| Static IR drop (`signoff` ir) | 2% on each net | VDD 12.9 mV, 1.84%, at a channel-store memory's supply pin; VSS 12.7 mV, 1.81%, at clk_core_1_0_0_2; VDDPLL 0.76%, VSSPLL 0.80% | VDD 12.9 mV, 1.84%; VSS 12.8 mV, 1.82%; VDDPLL 0.76%, VSSPLL 0.80% | closed |
| Insertion from the PLL pin, func | 350 ps at SS, TT, FF | 367.5 ps SS, 303.6 ps TT, 272.5 ps FF | 352.6 ps SS, 288.0 ps TT, 255.9 ps FF | open at SS (DR-14) |
| Skew, func | 80 ps at SS, TT, FF | 65.6 ps SS, 61.1 ps TT, 60.1 ps FF | 50.9 ps SS, 45.7 ps TT, 43.8 ps FF | closed |
| Register clock-pin slew | 60 ps at TT | 52.8 ps | 52.9 ps | closed |
| Shift (test_clk): insertion and skew | 350 ps, 80 ps | insertion 393.7 ps SS, 313.1 ps TT, 279.1 ps FF; skew 76.2 ps SS, 61.1 ps TT, 60.1 ps FF; 11 lockup latches | insertion 395.5 ps SS, 297.7 ps TT, 262.7 ps FF; skew 77.9 ps SS, 45.7 ps TT, 43.8 ps FF | skew closed (DR-18); insertion open at SS (DR-14) |
| Reference route | under 25 ps, buffers only | 9.3 ps SS, two BUFx6f | 9.3 ps SS | closed |
| Clock trunk on M6 at 0.160 um | every trunk net | on M6 (104.4 um) and M7 (84.5 um) at the default width | default width, 0 of 9 M6 segments wide | open: the grid and flow for it are in commits ab75897 and 38f70a7, in no full run yet (DR-15) |
| DRC, LVS, routing (`signoff`) | no class beyond a stock block's; clean | drc, lvs and routing pass; 0 router markers | pass | closed |
| Global routing overflow; detailed routing | none; clean | none, 18.07% of resources; 0 markers (first route 60 min, ECO route 55 min, 26.1 GB peak) | none, 18.06% of resources; 0 markers (first route 39 min, ECO route 39 min, 26.2 GB peak) | closed |
| Scan shift, four-state reset (project checks) | pass | 64 chains, 29,311 flops, 11 lockups: pass; reset: pass | pass, pass | closed |
| Utilization | 52% at RTL freeze (`check-floorplan` holds 0.52 +- 0.025 at global placement) | 51.8% at global placement (specification, section 5.1); 56.7% routed | 56.7% routed | closed |
| SLVT share | at most 32% | 2.8% | 2.8% | closed |
| Reserved M7 tracks, PLL keep-out | empty | empty | empty | closed |
| Hand-off views (`make views`, `make check-views`) | built and checked | built in r16's clone; LEF check and the models at SS, TT, FF (largest difference 0.0 ps) pass; release 1.0's views are r14's | built in r17's clone (549 s); check-views passes (426 pins, 1,913 open tracks; 574 slacks a corner within 2.0 ps) | closed |

Open, with the cause of each in `signoff/pending` and the run record:
- Electrical (r17): slew at FF on net5673, 3.3 ps over; r16 passed. Commit
  1c82334 splits such nets in the ECO, not yet in a full run.
- Clock insertion at SS: 352.6 ps in func in r17, 2.6 ps over, at the rank
  engine's clock gates under one last-level buffer, whose net takes 15.6 ps
  and the gate 44.2 ps (r17 record, section 5). Earlier full runs read 363.2
  (r09), 378.4, 424.9, 364.6, 369.0, 367.7 and 367.5 ps (r10 to r16); ten
  tree shapes at the clock stage, upsizing the latest gates on extracted
  wires (later in every round) and the wide trunk (no extracted gain) did not
  close it, nor did the lower levels on M6 and M7 (353.4 ps routed). In shift
  the APB tree arrives last at SS (395.5 ps in r17).
- Trunk width: no full run has the 0.160 um M6 trunk yet (DR-15); the grid
  and the flow for it are in commits ab75897 and 38f70a7, and a routed trial
  build passes the trunk check.

Known weaknesses:
- Mutant 8, the CORDIC normalization constant, survives: it changes no output
  for any input (`doc/verification.rst`, section 6).
- The two PLL supply bumps overlap where the flow places them (DR-19), and the
  stacks' M7 islands are under the kit's minimum area (DR-21).
- Sign-off's DRC samples 206 of the die's 1,026 windows in each run.
- The IR margins are thin: 1.1 mV on VDD and 1.2 to 1.3 mV on VSS under the
  14 mV limit in runs r14 to r17, and sign-off reads the clock buffers 1.2 to
  2.2 times higher than `make ir` does (specification, section 7.4).
- The flow's and the clock check's extraction (OpenRCX) read a wire under a
  non-default width rule at the layer's default width: the wide trunk's
  resistance is not credited (r17 record, section 7). Sign-off's extraction
  was not examined for it.
- Synthesis of the same commit in two clones named the nets on 12 tie-cell
  pins differently (r17 record, section 1); the function and the placement's
  timing were the same.
- 675 of rtl's 92,549 compare points rest on 20,000 random cycles, not a proof.
- `runs/trials/` holds the clock-gate upsizing trial of the r17 record,
  section 6, which runs with `make tcl` on r17's routed database and the flow
  of commit e6707de; neither the flow nor CI uses it.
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
| `make cts`, `grt`, `route`, `eco`, `eco_vt`, `final`, `gds` | the later stages: clock tree with shift balance and repair, global routing with repair, detailed routing, the timing ECO routed again whole, the threshold swap, fill and extraction with a shift-mode timing report, GDS |
| `make signoff` | every stage, then the whole `signoff run --record` and the project's checks |
| `make views` | the hand-off views into `build/views/` (`doc/integration.rst`) |
| `make check-scan`, `check-reset`, `check-clocks`, `check-layout` | the project's own checks of the final database (`doc/verification.rst`, section 5) |
| `make check-floorplan`, `make early`, `make ir` | checks of the placed database |
| `make sources` | the bump feed points, written to `signoff/pinedale_csi.sources.toml` |
| `make model`, `make cases` | the reference model's self-checks and the test cases it generates |

`THREADS` sets the cores of every stage (default 4); the router's results
depend on it, and runs r14 to r17 used 14. `.ci/run` installs the Debian packages it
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
