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

The picture is the routed and filled layout of run r22: the M9 straps with
their side straps, the PLL in the southwest corner, the channel-store and
TRS-store macros in rows along the north and south edges.

## Status

The design is not signed off. The latest run, r22, ended **SIGNOFF FAIL**
on `routing` alone: one M4 marker (end-of-line keep-out and spacing) between
VDD and signal net `_125716_` at (185.822, 99.645) um, left by the ECO's
detailed routing of the whole block, whose own report read no violation; it
is not yet repaired. The other 27 checks passed. Its project checks pass
everything but clock insertion at SS in shift mode (368.5 ps from test_clk
against 350 ps, listed as open).

Run r22 (`runs/r22_clock_eco.rst`) is `make THREADS=14 signoff` in a fresh
clone of commit 47e3316, with an empty HOME, whose `build/flow` started as a
copy of run r21's (commit fa31a17). The content stamps of commit 47e3316
equal r21's up to detailed routing, so make kept those stages and ran the
rest: the clock ECO of `flow/eco_clock.tcl` and its routing, the shift-mode
and timing ECO, the threshold swap, the final stage, GDS, the whole
`signoff run --record` and the project checks. The clock ECO moves the two
first-level buffers a third of the way toward the trunk's last stage and
splits 12 last-level and 12 leaf-driver nets under the latest registers.

| Figure at SS unless named | Limit | r22 |
|---|---|---|
| Func insertion, SS, TT, FF | 350 ps | 348.0, 285.0, 254.6 ps |
| Func skew, SS, TT, FF | 80 ps | 57.3, 50.9, 48.9 ps |
| Shift insertion, SS | 350 ps | 368.5 ps (memories 357.5 ps) |
| Shift skew, SS, TT, FF | 80 ps | 57.3, 50.9, 60.4 ps |
| Flow's setup at SS, hold at FF | 0 | +5.2 ps, +5.9 ps |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: routing, 1 M4 marker; 27 checks pass |

Func insertion now meets 350 ps at every corner. Shift insertion at SS
(368.5 ps) is under the 395.5 ps stated for it before the RTL repairs of
commit 4afa68f, and stays open (`signoff/pending`).

Release 1.0 is commit 070a1ac, built by run r14 (`runs/r14_release.rst`) on
the RTL frozen at commit c68834b; its RTL has the five defects that commit
4afa68f repairs.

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

Figures are from run r22 (`runs/r22_clock_eco.rst`): `make THREADS=14
signoff` in a fresh clone of commit 47e3316, with its whole `signoff run
--record`. Setup is at SS (0.63 V, 100 C), hold at FF, with the SDC's 5%
derates and 40 ps setup and 10 ps hold uncertainty. The die is 367.200 x
263.520 um.

| Target | Limit | r22 | State |
|---|---|---|---|
| Testbench, coverage, mutants (`signoff`) | all pass; 90%; 26 of 30 and 14 of 20 | bench 15 of 15, coverage 3 of 3, mutants 2 of 2 items pass | closed |
| Bench runs with two rotation units (`make rotation-units`) | every run BENCH PASS; RB within 320 cycles | 10 of 10 runs pass, rb_cycles 277 (commit bf5cbe4, RTL of commit 4afa68f; `runs/r21_no_swap.rst`, section 3) | closed |
| Cell count | 146,400 planned (limit 150,000) | 148,984 synthesized (`runs/signoff.csv`), 29,941 scan flops: every RTL register kept (specification, section 9); 183,386 routed | closed, 1.8% over the plan |
| RTL match, equivalence, gate simulation, crossings, structure (`signoff`) | pass | pass; 677 of 94,494 points of rtl rest on 20,000 random cycles | closed |
| Setup and hold, func and shift, SS TT FF (`signoff` slack) | 0 | 42 of 42 items pass; the flow's final report +5.2 ps setup SS, +5.9 ps hold FF (`runs/signoff.csv` is unchanged: sign-off records figures only when it passes); flow's shift setup +4,758.6 ps SS, shift hold +5.9 ps FF; TNS 0 | closed |
| Slew (`signoff` electrical) | 320 ps | pass, 13 of 13 items | closed |
| Static IR drop (`signoff` ir) | 2% on each net | VDD 13.0 mV, 1.85%, at a channel-store memory; VSS 12.7 mV, 1.82%, at clk_core_1_0_2_0; VDDPLL 0.76%, VSSPLL 0.80% | closed |
| Insertion from the PLL pin, func | 350 ps at SS, TT, FF | 348.0 ps SS, 285.0 ps TT, 254.6 ps FF | closed (DR-14) |
| Skew, func | 80 ps at SS, TT, FF | 57.3 ps SS, 50.9 ps TT, 48.9 ps FF | closed |
| Register clock-pin slew | 60 ps at TT | 44.5 (func; 47.3 in shift) ps | closed |
| Shift (test_clk): insertion and skew | 350 ps, 80 ps | insertion 368.5 ps SS, 297.7 ps TT, 263.6 ps FF; skew 57.3 ps SS, 50.9 ps TT, 60.4 ps FF; 12 lockup latches | insertion open at SS (DR-14); skew closed (DR-18) |
| Reference route | under 25 ps, buffers only | 9.3 ps SS, two BUFx6f | closed |
| Clock trunk on M6 at 0.160 um | every trunk net | 3 nets, 3 M6 segments at 0.160 um, 0 narrower (M6 103.0 um, M7 82.7 um) | closed (DR-15) |
| DRC, LVS, routing (`signoff`) | no class beyond a stock block's; clean | drc and lvs pass; routing fails: 1 M4 marker (Lef58EolKeepOut, Metal_Spacing) between VDD and `_125716_` at (185.822, 99.645) um; the router's own report read 0 violations | open |
| Global routing overflow; detailed routing | none; clean | none (r21's global routing, kept); first route 30 min (r21's), clock ECO route 33 min, ECO route 36 min, 26.3 GB peak | closed |
| Scan shift, four-state reset (project checks) | pass | 64 chains, 29,941 flops, 12 lockups: pass; reset: pass on RTL and gates | closed |
| Utilization | 52% at RTL freeze (`check-floorplan` holds 0.52 +- 0.025 at global placement) | 57.1% routed | closed |
| SLVT share | at most 32% | 2.6% | closed |
| Reserved M7 tracks, PLL keep-out | empty | empty: 1,913 of 5,738 M7 tracks blocked, 0 shapes on them; 0 instances in the keep-out | closed |
| Hand-off views (`make views`, `make check-views`) | built and checked | not built from r22's layout when this was written; those of r21's layout, before the clock ECO, were built and passed check-views | open for r22 |

Open, with the cause in `signoff/pending` and the run record:
- Sign-off's routing check: the one M4 marker above, in r22's final
  database; no repair has been run.
- Clock insertion at SS in shift mode: 368.5 ps from test_clk at
  `u_detector.g_cand[0].acc_b[23]_reg` (memories 357.5 ps), limit 350 ps.
  test_clk enters at its port on the south edge and reaches the core tree's
  multiplexer 20.5 ps later than the PLL pin's edge does, so shift insertion
  follows func insertion by that much (r22 record, section 3).

Known weaknesses:
- The clock ECO's settings (a third of the way toward the trunk's end, at
  most one clone a net, the 346 ps target) were chosen on placement
  estimates applied as differences to r21's extracted arrivals, which take
  every clock wire at M5's resistance; only r22's routed layout measured
  them (r22 record, section 2). The ECO selects its splits on the routed
  database before the first-level moves, so it splits nets that the moves
  alone may have brought under the target.
- `flow/eco_clock.tcl` repeats the clock stage's rule for the columns
  between the M9 straps (`flow/cts.tcl`, `m9_straps`), since moving it to a
  shared file would change the clock stage's content stamp and so its tree.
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
| `make cts`, `grt`, `route`, `eco`, `eco_vt`, `final`, `gds` | the later stages: clock tree with shift balance and repair, global routing with repair, detailed routing, the clock ECO (first-level buffers toward the trunk's end, slow last-level and leaf nets split) and the timing ECO, each routed again whole, the threshold swap, fill and extraction with a shift-mode timing report, GDS |
| `make signoff` | every stage, then the whole `signoff run --record` and the project's checks |
| `make views` | the hand-off views into `build/views/` (`doc/integration.rst`) |
| `make check-scan`, `check-reset`, `check-clocks`, `check-layout` | the project's own checks of the final database (`doc/verification.rst`, section 5) |
| `make check-floorplan`, `make early`, `make ir` | checks of the placed database |
| `make sources` | the bump feed points, written to `signoff/pinedale_csi.sources.toml` |
| `make model`, `make cases` | the reference model's self-checks and the test cases it generates |
| `make rotation-units` | the bench's runs on the RTL with two rotation units (`doc/verification.rst`, section 7) |

`THREADS` sets the cores of every stage (default 4); the router's results
depend on it, and runs r14 to r22 used 14. `.ci/run` installs the Debian packages it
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
