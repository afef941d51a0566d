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

The picture is the routed and filled layout of run r10 (flow of commit
b5c11a7): the M9 straps with their side straps, the PLL in the southwest
corner, the channel-store and TRS-store macros in rows along the north and
south edges.

## Status

The design is **not signed off**, and release 1.0 has not been made. Run r10
(`runs/r10_closure.rst`) rebuilt the frozen RTL of commit c68834b from
synthesis with the power grid redrawn and every register kept, and routed it
once, clean. Its whole `signoff run --record` (constraints of commit b5c11a7)
ended SIGNOFF FAIL with 20 checks passing. rtl, drc, lvs, routing and record
failed only on their pending rows of run r09, with nothing failing under them,
and those rows are removed; exceptions failed on a maximum delay from the scan
lockup latches that matched no path, changed in commit e7a7e74 and not yet
run again. The checks still open are ir, slack and electrical, listed below and
in `signoff/pending` with their figures and causes. The die is 367.200 x
263.520 um.

## Targets and results

Figures are from run r10 (flow of commit b5c11a7) on its routed, extracted
layout unless a row says otherwise. Setup is at SS (0.63 V, 100 C), hold at
FF, with the SDC's 5% derates and 40 ps setup and 10 ps hold uncertainty.

| Target | Limit | r10 | State |
|---|---|---|---|
| Testbench, coverage, mutants (`signoff`) | all pass; 90%; 26 of 30 and 14 of 20 | pass | closed |
| Cell count | 146,400 planned (limit 150,000) | 147,162 synthesized, 29,349 flops: every RTL register kept (specification, section 9) | closed, 0.5% over the plan |
| RTL match (`signoff` rtl) | every register | pass; 669 of 92,549 points rest on random cycles | closed |
| Equivalence, gate simulation, crossings, structure (`signoff`) | pass | pass | closed |
| Setup, func (`signoff` slack) | 0 | -0.2 ps SS, 1 of 63,629 endpoints (TRS memory write data); after the ECO: pass | open until the ECO's database is signed off |
| Hold, func (`signoff` slack) | 0 | -101 ps at SS, TT and FF on the 11 lockup latches' scan paths (no hold check from commit 000e6d2); -14.5 ps FF on 25 register paths; after the ECO: pass | open until the ECO's database is signed off |
| Hold, shift (`signoff` slack) | 0 | -34.2 ps SS (47 endpoints), -19.0 ps FF (160), core to APB tree; after the ECO: pass | open until the ECO's database is signed off |
| Insertion from the PLL pin, func | 350 ps at SS, TT, FF | 378.4 ps SS, 316.8 ps TT, 288.2 ps FF | open at SS |
| Skew, func | 80 ps at SS, TT, FF | 76.3 ps SS, 72.1 ps TT, 73.7 ps FF | met |
| Register clock-pin slew | 60 ps at TT | 55.8 ps | met |
| Shift skew, all registers on test_clk | reported | 102.7 ps SS, 72.1 ps TT, 84.2 ps FF; 11 lockup latches | reported |
| Reference route | under 25 ps, buffers only | 9.3 ps SS, two BUFx6f | met |
| Clock trunk on M6 at 0.160 um | every trunk net | on M6 (104 um) and M7 (85 um) at the default 0.032 um | open: the grid's stacks leave 0.216 um (DR-15) |
| Static IR drop (`signoff` ir) | 2% on each net | VDD 2.54%, VSS 2.82%, each at a level-4 clock tree buffer at the end of a row segment beside a memory, fed from one side; VDDPLL 0.76%, VSSPLL 0.80% (r09: 2.09%, 2.02% with an M9 that broke the deck) | open |
| DRC, LVS (`signoff`) | no class beyond a stock block's; clean | pass (206 of 1,026 windows for DRC) | closed |
| Routing (`signoff`) | clean | pass | closed |
| Global routing overflow | none | none, 18.1% of resources | closed |
| Detailed routing | clean | 0 markers after eight passes, 64 min, 24.8 GB peak | closed |
| Slew (`signoff` electrical) | 320 ps | 2 pins over at SS (355.6 ps and 329.7 ps, inverters driving apb_prdata ports); after the ECO: 1 pin, 387.7 ps | open |
| Scan shift, four-state reset (project checks) | pass | 64 chains, 29,311 flops, 11 lockups: pass; reset: pass | closed |
| Utilization | at most 70% | 56.4% | closed |
| SLVT share | at most 32% | 2.7% | closed |
| Reserved M7 tracks, PLL keep-out | empty | empty | closed |
| Hand-off views | built | built from the r10 ECO database (not signed off); LEF check and model check at SS, TT, FF pass (`doc/integration.rst`, section 1) | open: no release |

The timing ECO (`make eco`) now routes the whole block again along its global
route (ECO_ROUTE = all) instead of routing only the changed nets beside the old
wires. On a copy of r10's routed database it added 2,865 cells and routed clean
in 86 minutes. Sign-off's slack check then passed on it in every mode and
corner, with lvs, drc and equiv, and one pin stayed over the slew limit (387.7
ps at SS); those checks ran with `--only`, so the ECO's database is not signed
off (`runs/r10_closure.rst`, section 7). The final stage now takes the ECO's
database. The table above gives the routed database without the ECO.

Known weaknesses:
- Mutant 8, the CORDIC normalization constant, survives: it changes no output
  for any input (`doc/verification.rst`, section 6).
- The shift-mode tree balance is set on estimates at the clock stage, and the
  APB tree arrives late after extraction (102.7 ps of shift skew at SS).
- Placing the tree buffers midway between straps added about 15 ps of
  insertion at SS against run r09 and did not lower the drop: the worst
  buffers stand where their row ends at a memory's halo
  (`runs/r10_closure.rst`, section 8).
- The two PLL supply bumps overlap where the flow places them (DR-19), and the
  stacks' M7 islands are under the kit's minimum area (DR-21).
- Sign-off's DRC samples 206 of the die's 1,026 windows in each run.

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
| `make cts`, `grt`, `route`, `eco`, `final`, `gds` | the later stages: clock tree with shift balance and repair, global routing with repair, detailed routing, the timing ECO, fill and extraction, GDS |
| `make signoff` | every stage, then the whole `signoff run` and the project's checks |
| `make views` | the hand-off views into `build/views/` (`doc/integration.rst`) |
| `make check-scan`, `check-reset`, `check-clocks`, `check-layout` | the project's own checks of the final database (`doc/verification.rst`, section 5) |
| `make check-floorplan`, `make early`, `make ir` | checks of the placed database |
| `make sources` | the bump feed points, written to `signoff/pinedale_csi.sources.toml` |
| `make model`, `make cases` | the reference model's self-checks and the test cases it generates |

`.ci/run` installs the Debian packages it uses and runs the model check, the
test command, the RTL view of the reset check, `make place`,
`make check-floorplan` and `make early`.

## Documents

- `doc/specification.rst`: the block specification, budgets, floorplan, clocks and power.
- `doc/interface.rst`: ports, registers, records and the arithmetic of every result.
- `doc/microarchitecture.rst`: units, internal buses and pipelines.
- `doc/verification.rst`: test plan, case files, mutants and the project checks.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `runs/`: the run table and the record of each run.
