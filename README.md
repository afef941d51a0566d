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

The picture is the routed and filled layout of run r20: the M9 straps with
their side straps, the PLL in the southwest corner, the channel-store and
TRS-store macros in rows along the north and south edges.

## Status

The design is not signed off as a whole. Runs r20 and r21 ended **SIGNOFF
PASS**, but their project checks fail clock insertion at SS (func 355.0 ps,
shift 374.8 ps, limit 350 ps), so no run has yet given SIGNOFF PASS with
every project check passing.

The latest full run is r21 (`runs/r21_no_swap.rst`): `make THREADS=14
signoff` in a fresh clone of commit fa31a17, with an empty HOME, on a
machine with 47 GB of memory and no swap. Commit fa31a17 changes only the
memory that the flow asks for before detailed routing and the ECO (32 GB),
so r21 ran r20's stages; it took 12,302 s, peaked at 26.1 GB, and gave r20's
figures in every stage report, in sign-off and in the project checks. The
figures below are therefore those of both runs.

Run r20 (`runs/r20_memory_walls.rst`) is `make THREADS=14 signoff` in a
fresh clone of commit e350092, with an empty HOME. It carries
the RTL repairs of commit 4afa68f (listed below), the PLL enable views and
constraints of commit ec6b680, the trunk rows, the clock multiplexer beside
the trunk and the region rules of commit 01557b7, the centred shift balance,
the ECO slew-split repairs of commits cffd775 and f709569, and commit
e350092's tree regions cut at a memory that stands across them, with
last-level regions over the even share of leaf drivers halved. From
synthesis to GDS the stages took about 1 h 43 min, and the whole `signoff
run --record` 5,127 s. Sign-off passed 27 checks, none failed: slack 42 of
42 (func setup +6.4 ps SS, hold +5.4 ps FF), electrical 13 of 13, IR VDD
1.85% and VSS 1.81%, drc, lvs and routing. Its project checks pass scan,
reset, layout (the 0.160 um M6 trunk among it) and clock skew in both modes at every
corner, and fail func and shift insertion at SS. After e350092 the flow's
stages and the RTL are unchanged: commit fa31a17 changes the memory guard,
commit bf5cbe4 adds the bench runs with two rotation units (below), and the
other commits change comments, documents and records.

| Figure at SS unless named | Limit | r18 | r19 (layout only) | r20 |
|---|---|---|---|---|
| Func insertion, SS, TT, FF | 350 ps | 374.9, 305.7, 271.2 ps | 362.3, 299.3, 267.8 ps | 355.0, 287.4, 254.9 ps |
| Func skew | 80 ps | 71.1 ps | 62.6 ps | 54.5 ps |
| Shift insertion | 350 ps | 416.2 ps | 382.6 ps | 374.8 ps |
| Shift skew, SS, TT, FF | 80 ps | 92.2, 63.5, 60.3 ps | 62.6, 59.7, 73.7 ps | 54.5, 47.6, 60.8 ps |
| Flow's setup at SS, hold at FF | 0 | +14.0 ps, +5.8 ps | +10.9 ps, +6.6 ps | +6.4 ps, +5.4 ps |
| Whole sign-off run | SIGNOFF PASS | pass | not run whole | pass |

So r20 meets shift skew at every corner and keeps shift insertion at SS
under the 395.5 ps stated for run r17, but func insertion at SS (355.0 ps)
is 2.4 ps later than the 352.6 ps of r17, the most that a listed miss may
read. r19 was not a full run: its `make signoff` stopped in the ECO stage
on a fault of the slew split, mended in commits cffd775 and f709569
(`runs/r19_tree_fanout.rst`).

Release 1.0 is commit 070a1ac, built by run r14 (`runs/r14_release.rst`) on
the RTL frozen at commit c68834b; it ended SIGNOFF PASS with clock insertion
at SS, shift skew at FF and the trunk width open. Its RTL has the five defects
that commit 4afa68f repairs. Run r16 (commit 9db2c5d) also ended SIGNOFF PASS,
r17 (commit 83d0d13) ended SIGNOFF FAIL on one net's slew, with the best
func insertion of any full run, 352.6 ps at SS, and r18 (commit ec6b680)
ended SIGNOFF PASS with func insertion 374.9 ps and shift skew 92.2 ps at
SS.

The RTL changes since the freeze at commit c68834b are those of commit
4afa68f. Each mends a defect seen at the ports, and each has a testbench case
that fails on the earlier RTL:
- ROW 4 took its REs on k0, k0 + 1, k0 + 3 and k0 + 4 and refused K0 8
  (TS 38.211 Table 7.4.1.5.3-1 gives k0 to k0 + 3); `patterns` run.
- An APB write in the first cycle after a reset completed and was lost;
  PREADY now stays low while the APB side is in reset; `reset_apb` and
  `reset_chip` runs.
- HOLD_SLOTS set below the active candidate's miss count never expired its
  score; `detect` run.
- A TRS occasion that started while the previous TRS record was built gave no
  record; `slots` run.
- The last RB of a slot was averaged with the next slot's pattern when that
  slot started in the next cycle; `config` run.

## Targets and results

Figures are from run r20 (`runs/r20_memory_walls.rst`): `make THREADS=14
signoff` in a fresh clone of commit e350092, with its whole `signoff run
--record`, and beside them from run r18 (`runs/r18_port_repairs.rst`, a
fresh clone of commit ec6b680 on the same RTL). Run r21 (commit fa31a17)
gave every r20 figure again. The State column is that of r20 and r21. Setup is at SS (0.63 V, 100 C), hold at FF, with the SDC's 5% derates
and 40 ps setup and 10 ps hold uncertainty. The die is 367.200 x 263.520 um.

| Target | Limit | r18 | r20 | State |
|---|---|---|---|---|
| Testbench, coverage, mutants (`signoff`) | all pass; 90%; 26 of 30 and 14 of 20 | pass; mutants 29 of 30 and 20 of 20 | bench 15 of 15, coverage 3 of 3, mutants 2 of 2 items pass | closed |
| Bench runs with two rotation units (`make rotation-units`) | every run BENCH PASS; RB within 320 cycles | not run | 10 of 10 runs pass, rb_cycles 277 (commit bf5cbe4, RTL of commit 4afa68f; `runs/r21_no_swap.rst`, section 3) | closed |
| Cell count | 146,400 planned (limit 150,000) | 148,984 synthesized, 29,941 flops; 183,890 routed | 148,984 synthesized (`runs/signoff.csv`), 29,941 scan flops: every RTL register kept (specification, section 9); 182,945 routed | closed, 1.8% over the plan |
| RTL match, equivalence, gate simulation, crossings, structure (`signoff`) | pass | pass; 675 of 94,494 points of rtl rest on 20,000 random cycles | pass | closed |
| Setup and hold, func and shift, SS TT FF (`signoff` slack) | 0 | 42 of 42; func setup +14.0 ps SS; func hold +5.8 ps FF; TNS 0 | 42 of 42; setup +6.4 ps, hold +5.4 ps (`runs/signoff.csv`); flow's shift setup +4,758.1 ps SS, shift hold +5.4 ps FF; TNS 0 | closed |
| Slew (`signoff` electrical) | 320 ps | pass, 13 of 13 items | pass, 13 of 13 items | closed |
| Static IR drop (`signoff` ir) | 2% on each net | VDD 1.85%; VSS 1.63%; VDDPLL 0.76%, VSSPLL 0.80% | VDD 13.0 mV, 1.85%, at a channel-store memory; VSS 12.7 mV, 1.81%, at clk_core_1_0_2_0; VDDPLL 0.76%, VSSPLL 0.80% | closed |
| Insertion from the PLL pin, func | 350 ps at SS, TT, FF | 374.9 ps SS, 305.7 ps TT, 271.2 ps FF | 355.0 ps SS, 287.4 ps TT, 254.9 ps FF | open at SS (DR-14) |
| Skew, func | 80 ps at SS, TT, FF | 71.1 ps SS, 63.5 ps TT, 60.3 ps FF | 54.5 ps SS, 47.6 ps TT, 46.0 ps FF | closed |
| Register clock-pin slew | 60 ps at TT | 52.0 ps | 46.3 ps | closed |
| Shift (test_clk): insertion and skew | 350 ps, 80 ps | insertion 416.2 ps SS; skew 92.2 ps SS, 63.5 ps TT, 60.3 ps FF | insertion 374.8 ps SS, 299.6 ps TT, 263.5 ps FF; skew 54.5 ps SS, 47.6 ps TT, 60.8 ps FF; 12 lockup latches | insertion open at SS (DR-14); skew closed (DR-18) |
| Reference route | under 25 ps, buffers only | 9.3 ps SS, two BUFx6f | 9.3 ps SS, two BUFx6f | closed |
| Clock trunk on M6 at 0.160 um | every trunk net | 3 nets, 4 M6 segments at 0.160 um, 0 narrower | 3 nets, 3 M6 segments at 0.160 um, 0 narrower (M6 103.0 um, M7 82.7 um) | closed (DR-15) |
| DRC, LVS, routing (`signoff`) | no class beyond a stock block's; clean | drc, lvs and routing pass; 0 router markers | drc, lvs and routing pass; 0 router violations in both detailed routings | closed |
| Global routing overflow; detailed routing | none; clean | none, 18.23% of resources; first route 29 min, ECO route 29 min, 25.9 GB peak | none; first route 29 min, ECO route 30 min, 26.3 GB peak | closed |
| Scan shift, four-state reset (project checks) | pass | pass, pass | 64 chains, 29,941 flops, 12 lockups: pass; reset: pass on RTL and gates | closed |
| Utilization | 52% at RTL freeze (`check-floorplan` holds 0.52 +- 0.025 at global placement) | 54.3% at global placement; 57.1% routed | 57.0% routed | closed |
| SLVT share | at most 32% | 2.5% | 2.6% | closed |
| Reserved M7 tracks, PLL keep-out | empty | empty | empty: 1,913 of 5,738 M7 tracks blocked, 0 shapes on them; 0 instances in the keep-out | closed |
| Hand-off views (`make views`, `make check-views`) | built and checked | built in r18's clone (324 s); check-views passes (426 pins, 1,913 open tracks; 576 slacks a corner within 2.0 ps) | built in r20's clone (about 5 min) and in r21's (with check-views, 571 s); check-views passes in both (426 pins, 1,913 open tracks; 576 slacks a corner within 2.0 ps) | closed |

Open, with the cause of each in `signoff/pending` and the run record:
- Clock insertion at SS: 355.0 ps in func and 374.8 ps in shift in r20, at
  `u_despreader.wr_data[348]_reg`; the best full run is r17 at 352.6 ps.
  The memory cuts of commit e350092 removed the branches that crossed a
  channel-store memory (r19's layout read 362.3 ps there); the top of r20's
  tree is flat within 4 ps, and the right first-level half starts 6 ps after
  the left (r20 record, sections 2 to 5). A routed trial with the third-level
  nets on M6 and M7 read 351.7 ps on r19's tree and 358.6 ps on r20's, and
  was not a full run. Earlier full runs read 363.2 (r09), 378.4, 424.9,
  364.6, 369.0, 367.7, 367.5, 352.6 and 374.9 ps (r10 to r18). Ten tree
  shapes at the clock stage, upsizing the latest gates on extracted wires,
  the wide trunk (no extracted gain) and the lower levels on M6 and M7 on
  r17's tree (353.4 ps routed) did not close it (r17 record, sections 5 to 8;
  DR-14).

Known weaknesses:
- The sign-off bench, coverage and mutants simulate only the top's default
  of one rotation unit. The two-unit branches of the rank engine are held by
  the ten bench runs of `make rotation-units` and one planted fault
  (`doc/verification.rst`, section 7), with no coverage or mutant measure.
- Mutant 8, the CORDIC normalization constant, survives: it changes no output
  for any input (`doc/verification.rst`, section 6).
- The two PLL supply bumps overlap where the flow places them (DR-19), and the
  stacks' M7 islands are under the kit's minimum area (DR-21).
- Sign-off's DRC samples 206 of the die's 1,026 windows in each run.
- The flow's OpenSTA sessions take no pin without a timing check as an
  endpoint, so they warn (STA-1551) and leave the PLL enable's maximum delay
  untimed; sign-off times it, +0.996 ns at SS in r18 (r18 record, section 6).
- A write to a committed register is decided one APB edge before it takes
  effect, so if COMMIT.BUSY rises on that edge (the automatic copy when the
  core leaves reset), the write lands while BUSY is high. It was found by
  reading `rtl/csi_regs.v` and no test covers it.
- The IR margins are thin: 1.0 to 1.1 mV on VDD under the 14 mV limit in
  runs r14 to r18, and sign-off reads the clock buffers 1.2 to 2.2 times
  higher than `make ir` does (specification, section 7.4).
- The flow's and the clock check's extraction (OpenRCX) read a wire under a
  non-default width rule at the layer's default width: the wide trunk's
  resistance is not credited (r17 record, section 7). Sign-off's extraction
  was not examined for it.
- Synthesis of the same commit in two clones named the nets on 12 tie-cell
  pins differently (r17 record, section 1); the function and the placement's
  timing were the same.
- 675 of rtl's 94,494 compare points rest on 20,000 random cycles (r18), not
  a proof.
- `runs/trials/` holds the clock-gate upsizing trial of the r17 record,
  section 6, which runs with `make tcl` on r17's routed database and the flow
  of commit e6707de, and the latency measurement of the r18 record, section
  9 (`r18_latency/run.sh WORKDIR`), which runs on the RTL of commit 4afa68f and
  later. Neither the flow nor CI uses them.
- `make ir` left out every cell added after the power grid until commit
  db48c1d (18,920 supply pins on r13's placement), so its earlier figures for
  the grid variants read low; sign-off's `ir` was not affected.

## Use

The tools the project needs are the machine's `signoff` command, Yosys,
OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with NumPy, GNU make,
GNU time and, for the pictures only, ImageMagick; the ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7`. Detailed routing needs up to 27 GB; the Makefile
asks for 32 GB of memory and swap before it starts that stage, so a machine
of 48 GiB needs no swap.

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
| `make rotation-units` | the bench's runs on the RTL with two rotation units (`doc/verification.rst`, section 7) |

`THREADS` sets the cores of every stage (default 4); the router's results
depend on it, and runs r14 to r21 used 14. `.ci/run` installs the Debian packages it
uses and runs the model check, the bench's runs with two rotation units, the
test command (beside synthesis and placement), the RTL view of the reset check, `make place`, `make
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
