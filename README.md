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

The picture is the routed and filled layout of run r18: the M9 straps with
their side straps, the PLL in the southwest corner, the channel-store and
TRS-store macros in rows along the north and south edges.

## Status

The design is not signed off. Run r18 ended **SIGNOFF PASS**, but its
project checks failed clock insertion at SS and shift skew at SS, so no run
has yet given SIGNOFF PASS with every project check passing.

The latest full run is r18 (`runs/r18_port_repairs.rst`): `make THREADS=14
signoff` in a fresh clone of commit ec6b680, from synthesis to GDS in 1 h 42
min and 3 h 20 min with the whole `signoff run --record` and the project's
checks. It carries the RTL repairs of commit 4afa68f (listed below), the PLL
enable views and constraints of commit ec6b680, the trunk rows of commits
ab75897 and 38f70a7, and the ECO's slew split of commit 1c82334. Sign-off passed 27 checks, none
failed: slack 42 of 42 (func setup +14.0 ps SS, hold +5.8 ps FF), electrical
13 of 13, IR VDD 1.85% and VSS 1.63%. Its project checks pass scan, reset and
layout, the 0.160 um M6 trunk among them, and fail func insertion at SS
(374.9 ps), shift insertion at SS (416.2 ps) and shift skew at SS (92.2 ps).
The commits after ec6b680 up to 0ab5c36 change documents and records only.

Run r19 (`runs/r19_tree_fanout.rst`) carries the clock-tree and shift-balance
changes of commit 01557b7 and the ECO slew-split repairs of commits cffd775
and f709569. It is not a full run: `make THREADS=14 signoff` in a fresh clone
of 01557b7 stopped in the ECO stage on a fault of the slew split, and the
stages from the ECO on were then run by hand at f709569 on that clone's
routed database. The whole `signoff run` has not been made on its layout;
only `slack`, `clocks` and `electrical` were run on it, and `clocks` had not
ended when these figures were written. The figures it gives:

| Figure at SS unless named | Limit | r18 (full run) | r19 (layout only) |
|---|---|---|---|
| Func insertion, SS and TT | 350 ps | 374.9 ps, 305.7 ps | 362.3 ps, 299.3 ps |
| Func skew | 80 ps | 71.1 ps | 62.6 ps |
| Shift insertion | 350 ps | 416.2 ps | 382.6 ps |
| Shift skew, SS, TT, FF | 80 ps | 92.2, 63.5, 60.3 ps | 62.6, 59.7, 73.7 ps |
| Flow's setup at SS, hold at FF | 0 | +14.0 ps, +5.8 ps | +10.9 ps, +6.6 ps |
| `check-layout` (trunk, tracks, keep-out, SLVT, utilization) | pass | pass | pass |
| Sign-off slack, electrical, clocks (`--only`, own folder) | pass | pass | slack 42 of 42 items, electrical 13 of 13; clocks had not ended |

So r19's layout meets shift skew again and brings shift insertion under
r17's 395.5 ps, but func insertion at SS (362.3 ps) is still later than the
352.6 ps of r17, the most that a listed miss may read. A full `make signoff`
of commit f709569 or later has still to be made.

Release 1.0 is commit 070a1ac, built by run r14 (`runs/r14_release.rst`) on
the RTL frozen at commit c68834b; it ended SIGNOFF PASS with clock insertion
at SS, shift skew at FF and the trunk width open. Its RTL has the five defects
that commit 4afa68f repairs. Run r16 (commit 9db2c5d) also ended SIGNOFF PASS,
and r17 (commit 83d0d13) ended SIGNOFF FAIL on one net's slew, with the best
func insertion of any full run, 352.6 ps at SS.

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

Figures are from run r18 (`runs/r18_port_repairs.rst`): `make THREADS=14
signoff` in a fresh clone of commit ec6b680, with its whole `signoff run
--record`, and beside them from run r17 (`runs/r17_trunk_rows.rst`, a fresh
clone of commit 83d0d13 on the RTL of commit c68834b). The State column is
that of r18. Setup is at SS (0.63 V, 100 C), hold at FF, with the SDC's 5%
derates and 40 ps setup and 10 ps hold uncertainty. The die is 367.200 x
263.520 um.

| Target | Limit | r17 | r18 | State |
|---|---|---|---|---|
| Testbench, coverage, mutants (`signoff`) | all pass; 90%; 26 of 30 and 14 of 20 | pass | pass; mutants 29 of 30 and 20 of 20 | closed |
| Cell count | 146,400 planned (limit 150,000) | 147,162 synthesized, 29,349 flops; 181,299 routed | 148,984 synthesized, 29,941 flops: every RTL register kept (specification, section 9); 183,890 routed | closed, 1.8% over the plan |
| RTL match, equivalence, gate simulation, crossings, structure (`signoff`) | pass | pass; 675 of 92,549 points of rtl rest on 20,000 random cycles | pass; 675 of 94,494 points of rtl rest on 20,000 random cycles | closed |
| Setup and hold, func and shift, SS TT FF (`signoff` slack) | 0 | 42 of 42; func setup +6.8 ps SS, +154.6 ps TT, +212.1 ps FF; func hold +27.0 ps SS, +14.4 ps TT, +6.2 ps FF; shift hold +15.45 ps SS, +14.4 ps TT, +6.2 ps FF; TNS 0 | 42 of 42; func setup +14.0 ps SS, +150.0 ps TT, +208.4 ps FF; func hold +26.8 ps SS, +14.7 ps TT, +5.8 ps FF; shift setup +4,696.6 ps SS; shift hold +15.9 ps SS, +14.7 ps TT, +5.8 ps FF; TNS 0 | closed |
| Slew (`signoff` electrical) | 320 ps | fail at FF: 11 pins of net5673, 323.3 ps | pass, 13 of 13 items | closed |
| Static IR drop (`signoff` ir) | 2% on each net | VDD 12.9 mV, 1.84%; VSS 12.8 mV, 1.82%; VDDPLL 0.76%, VSSPLL 0.80% | VDD 13.0 mV, 1.85%, at a channel-store memory; VSS 11.4 mV, 1.63%, at clk_core_1_0_0_3; VDDPLL 0.76%, VSSPLL 0.80% | closed |
| Insertion from the PLL pin, func | 350 ps at SS, TT, FF | 352.6 ps SS, 288.0 ps TT, 255.9 ps FF | 374.9 ps SS, 305.7 ps TT, 271.2 ps FF | open at SS (DR-14) |
| Skew, func | 80 ps at SS, TT, FF | 50.9 ps SS, 45.7 ps TT, 43.8 ps FF | 71.1 ps SS, 63.5 ps TT, 60.3 ps FF | closed |
| Register clock-pin slew | 60 ps at TT | 52.9 ps | 52.0 ps | closed |
| Shift (test_clk): insertion and skew | 350 ps, 80 ps | insertion 395.5 ps SS, 297.7 ps TT, 262.7 ps FF; skew 77.9 ps SS, 45.7 ps TT, 43.8 ps FF | insertion 416.2 ps SS, 318.5 ps TT, 280.5 ps FF; skew 92.2 ps SS, 63.5 ps TT, 60.3 ps FF; 12 lockup latches | insertion and skew open at SS (DR-14, DR-18) |
| Reference route | under 25 ps, buffers only | 9.3 ps SS | 9.3 ps SS, two BUFx6f | closed |
| Clock trunk on M6 at 0.160 um | every trunk net | default width, 0 of 9 M6 segments wide | 3 nets, 4 M6 segments at 0.160 um, 0 narrower (M6 104.3 um, M7 83.5 um) | closed (DR-15) |
| DRC, LVS, routing (`signoff`) | no class beyond a stock block's; clean | pass | drc, lvs and routing pass; 0 router markers | closed |
| Global routing overflow; detailed routing | none; clean | none, 18.06% of resources; 0 markers (first route 39 min, ECO route 39 min, 26.2 GB peak) | none, 18.23% of resources; 0 markers (first route 29 min, ECO route 29 min, 25.9 GB peak) | closed |
| Scan shift, four-state reset (project checks) | pass | pass, pass | 64 chains, 29,941 flops, 12 lockups: pass; reset: pass | closed |
| Utilization | 52% at RTL freeze (`check-floorplan` holds 0.52 +- 0.025 at global placement) | 51.8% at global placement on the frozen RTL (specification, section 5.1); 56.7% routed | 54.3% at global placement (`check-floorplan` in CI on the same RTL); 57.1% routed | closed |
| SLVT share | at most 32% | 2.8% | 2.5% | closed |
| Reserved M7 tracks, PLL keep-out | empty | empty | empty | closed |
| Hand-off views (`make views`, `make check-views`) | built and checked | built in r17's clone (549 s); check-views passes (426 pins, 1,913 open tracks; 574 slacks a corner within 2.0 ps) | built in r18's clone (324 s), with the PLL views of ec6b680; check-views passes (426 pins, 1,913 open tracks; 576 slacks a corner within 2.0 ps, apb_pready now timed) | closed |

Open, with the cause of each in `signoff/pending` and the run record:
- Clock insertion at SS: 374.9 ps in func and 416.2 ps in shift in r18, at
  `u_rank.u_gram.channel[416]_reg`; the best full run is r17 at 352.6 ps.
  r19's layout reads 362.3 ps and 382.6 ps: the multiplexer beside the trunk
  and the third-level halving took 12.6 ps off, and its latest registers hang
  under a third-level half that still has six loads (r19 record, sections 4
  and 6).
  Earlier full runs read 363.2 (r09), 378.4, 424.9, 364.6, 369.0, 367.7 and
  367.5 ps (r10 to r16). Ten tree shapes at the clock stage, upsizing the
  latest gates on extracted wires (later in every round), the wide trunk (no
  extracted gain, r18) and the lower levels on M6 and M7 (353.4 ps routed)
  did not close it (r17 record, sections 5 to 8; DR-14).
- Shift skew at SS: 92.2 ps in r18 against 80 ps (r16 76.2 ps, r17 77.9 ps).
  The ECO's shift step put the APB tree at the core tree's late end, and the
  core tree's spread grew from 50.9 to 71.1 ps in r18 (r18 record, section 4;
  DR-18). Commit 01557b7 centres the APB tree on the core tree with an
  allowance for the chain's routed wires; r19's layout reads 62.6 ps, but no
  full run has passed it yet.
- The slew split of the ECO stopped r19 (r19 record, section 5); it is
  mended in commits cffd775 and f709569 and ran once, by hand, on r19.

Known weaknesses:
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
depend on it, and runs r14 to r18 used 14. `.ci/run` installs the Debian packages it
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
