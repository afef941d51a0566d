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

The picture above is the routed and filled design of run r07 (flow of commit
9b8fb37), before the ECO: M9 straps in olive, routing in blue, green and
purple, the PLL in the southwest corner.

![Placed layout](runs/placement.png)

The picture is the placed design of run r05 (flow of commit 027f0ac, frozen
RTL): channel-store and TRS-store macros in mirrored pairs along the north and
south edges, the PLL in the southwest corner, standard cells in red and the M9
straps in olive.

## Status

The design is **not signed off**. The RTL is frozen at commit c68834b and the
die outline is fixed at 367.200 x 263.520 um. Run r07 (flow of commit 9b8fb37,
`runs/r07_narrow_stacks.rst`) is the first routed run: detailed routing
ended with 0 markers after narrowing the power grid's rail-to-M9 via stacks,
which had stalled run r06 on M3 shorts. The final stage and GDS were made from
the routed database without the ECO, and a whole `signoff run` on them had
judged 23 checks when this commit was made: lock, size, bench, design,
coverage, mutants, structure, antenna, placement, equiv, gatesim, LVS,
crossings, grid, parasitics, corners and power pass (their pending rows are
removed); DRC fails on three rules at the narrowed via stacks, and slack,
electrical and rtl fail (`signoff/pending` gives each figure). The ECO, which
mended hold on the extracted wires (-79.5 ps to +10.0 ps), failed in its
re-routing. Insertion and skew from the PLL read 383.8 ps and 117.1 ps at SS
on the extracted layout (246.0 ps and 78.2 ps at FF) against 350 ps and 80 ps,
and the cell count is 2.9 times the plan.

## Targets and results

Figures come from run r05 (flow of commit 027f0ac, RTL of c68834b) up to
placement and from run r06 (flow of commit 4248588) after it, unless a row says
otherwise. Setup is at SS (0.63 V, 100 C), hold at FF, with the SDC's
5% derates and 40 ps setup and 10 ps hold uncertainty.

| Target | Limit | Measured | State |
|---|---|---|---|
| Testbench, ten runs (`signoff` bench) | all pass | 10 of 10 pass, 29 s (c68834b) | closed |
| Mutants (`signoff` mutants) | 26 of 30, 14 of 20 | pass; 2 survivors (see below) (c68834b) | closed |
| Coverage, lines and branches (`signoff` coverage) | 90% | pass (c68834b), in CI | closed |
| Four-state reset check | no unknown control output | passes on the RTL and on the synthesized netlist of r05 | closed |
| Rotation units | 1 to 2 | 1 | closed |
| Cycles per RB | 600 with 1 unit | 553 | closed |
| Cycles per 273-RB occasion | 163,800 with 1 unit | 151,245 | closed |
| Cell count | about 50,000 planned (limit 150,000) | 146,382 synthesized, 28,948 flops | open: 2.9 times the plan |
| Setup WNS, func, 1.25 ns, at placement | -62 ps for the trial netlist | -11.1 ps, TNS -0.023 ns, hold +33.8 ps (SS, ideal clocks) | closed |
| Setup WNS, shift, 10 ns, at placement | 0 | +5,191.9 ps, hold +14.6 ps | closed at placement |
| Setup and hold after the tree | 0 | setup -10.6 ps (SS), hold +9.0 ps (FF) | open until routing |
| Setup and hold at global routing | 0 | setup +0.3 ps (SS), hold -24.2 ps (FF), TNS -0.49 ns | open: hold left to the ECO |
| Setup and hold, `signoff` slack, routed (r07, no ECO) | 0 | func setup -44.5 ps SS, hold -24.7 ps FF; shift hold -302 ps SS (394 endpoints) | open |
| Uncertainty 40 ps setup, 10 ps hold; port budgets 0.50, 0.65, 4.5, 4.0 ns | as specified | in the SDC; `signoff --early` sdc, constrained and exceptions pass on the r05 placement | closed |
| Utilization at RTL freeze | 52% at global placement, aspect 1.4 | 51.8%, core 362.880 x 259.200 um, die 367.200 x 263.520 um; 53.8% placed, 57.3% at global routing (r06) | closed |
| SLVT share | at most 32% | 0.3% placed, 4.0% at global routing (r06) | closed |
| Insertion from the PLL pin | 350 ps at every corner | 383.8 ps SS, 246.0 ps FF on r07's extracted layout (562 ps and 398 ps estimated at the tree stage) | open at SS |
| Skew at the flops | 80 ps at every corner | 117.1 ps SS, 78.2 ps FF (func, r07 extracted); 249.4 ps in shift at SS before the ECO's test-mode delay | open at SS |
| Reference route transition | under 25 ps, buffers only | 11.2 ps SS, 6.1 ps FF, two BUFx6f | closed |
| PLL keep-out and reserved M7 tracks | empty | empty on r07's routed database; trunk routed on M4 and M5 | closed |
| Global routing overflow | none | none (r06; 19.9% of resources) | closed |
| Detailed routing, DRC, LVS, antennas | clean | r07: 0 router markers, LVS and antenna pass; DRC fails M6.AUX.3, M8.L.1, M8.W.1 at the via stacks | open: DRC |
| Static IR drop per net | 2% | not judged yet by the running sign-off at this commit | open |
| Hand-off views (GDS, LEF, Liberty) | built | GDS of r07 (routed, before the ECO), DEF, netlist, SPEF; no block LEF or Liberty | open |

The size miss has a cause that the area work did not remove: the detector holds
coherent sums of eight candidates times four antennas with a snapshot of each
(about 53,700 cells), the TRS estimator has six 17-bit multipliers (22,900), the
rank engine with one unit has 21,200 and the despreader 18,100. The function
was not cut and nothing was added to reach a size; `runs/r01_first_synthesis.rst`
and `runs/r02_area_and_timing.rst` give the figures.

The clock tree misses its targets for a reason that every tree so far shared
(`runs/r05_first_full_pass.rst`, section 3): the tree builder gives the clock
gates a tree of their own and pads the ungated registers with delay buffers to
the gated branches, so the insertion is the trunk (130 ps) plus a tree to the
gates, the gate and a tree below it. The RTL's gates were the smallest RVT
cells (90 ps, 139 ps slew); the clock stage of commit 9300a37 swaps them for
ICGx3 SLVT, which took 60 ps of insertion and 39 ps of skew off at SS. That
stage ran through global routing in run r06.

Detailed routing now ends clean (run r07, 2 h 11 min on fourteen threads). The router holds a batch of up to
1,024 workers, each with its own routing grid, which on this die reached
47.8 GB whatever the thread count; run r05 was killed by the kernel at 49 GB.
Run r06 ran with 40 GB of swap, which cost little time, and the Makefile now
stops the route and ECO stages on a machine with less than 64 GB of memory and
swap. Its first three passes took 2 h 28 min on twelve threads and left the
M3 shorts of the grid's via stacks (`runs/r06_routed_pass.rst`, section 4).
In shift mode the APB tree arrives about 330 ps before the core tree; the ECO
stage now delays test_clk into the APB multiplexer to the core tree's mean
arrival (three HB4xp67 on the tree database) before it mends the scan inputs.

Known weaknesses:
- Mutant survivors: the fresh-status flag in `csi_cfg_sync` stuck at 1 (the
  stale-counter window it opens is about one APB cycle wide and no read lands
  in it); the CORDIC normalization length in `csi_trs_cordic` (the bench
  accepts phases within 4 units).
- The ECO stage (`flow/eco_shift.tcl`, `flow/eco.tcl`) ran on r07's routed
  database: its repair mended hold (-79.5 ps to +10.0 ps, 8,105 buffers), but
  its re-routing of 12,769 nets opened 1.6 million markers and was killed for
  memory, so the sign-off ran on the routed database without it.
- The grid's narrowed via stacks break three DRC rules on M6 and M8
  (`runs/r07_narrow_stacks.rst`, section 7).
- `rtl` finds 10,585 registers whose next state was not shown equal to the
  RTL; not yet analysed.
- The clock stage left the multiplexer's net with the port name
  `core_clk_out`, so a netlist written from r05's databases assigns the port to
  itself; the scan check found it and `flow/cts.tcl` now renames the net. The
  r05 databases predate the fix.
- `core_clk_out` leaves through an inverter fed by the first trunk stage, three
  cells after the PLL pin, while the registers' mean arrival is 497 ps at SS; a
  neighbour must balance its interface registers to the measured figure
  (integration notes, section 2).
- The scan shift simulation is two-state; a four-state run takes 20 minutes
  (`--sim icarus`) and was run once, on the placed database of run r03.
- Flat timing across a hierarchy does not apply, because the block is flat.

## Use

The tools the project needs are the machine's `signoff` command, Yosys,
OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with NumPy, GNU make
and, for the pictures only, ImageMagick; the ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7`, and the GDS stream uses the flow's
`util/def2stream.py` there. Detailed routing and the ECO need 64 GB of memory
and swap together (the Makefile checks before it starts them); on a 47 GB
machine, give it a swap file.

The test command, which CI runs, is:

    signoff run signoff/pinedale_csi.toml --only lock,design,bench,coverage,mutants

Other targets:

| Command | Result |
|---|---|
| `make place` | synthesis, scan, floorplan, power grid and placement (with timing repair) in `build/flow/` |
| `make cts`, `grt`, `route`, `eco`, `final`, `gds` | clock trunk and tree with repair at both corners, global routing, detailed routing, the ECO in both modes, fill and extraction, GDS |
| `make signoff` | everything above, then the whole `signoff run` and the project's checks |
| `make check-scan`, `check-reset`, `check-clocks`, `check-layout` | the project's own checks of the final database (`doc/verification.rst`, section 5) |
| `make check-floorplan` | utilization, keep-out, pin sides, macro orientation, chains, layers and M7 reservation of the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make outline` | the core outline for 52% at global placement, fixed at RTL freeze |
| `make sources` | the bump feed points of the drop analysis, written to `signoff/pinedale_csi.sources.toml` |
| `make model`, `make cases` | the reference model's self-checks, and the test cases it generates into `tests/cases/` |
| `make picture`, `make layout-picture` | `runs/placement.png` and `runs/layout.png` |

`.ci/run` installs the Debian packages it uses and runs the model check, the
test command, the RTL view of the reset check, `make place`,
`make check-floorplan` and `make early`.

## Documents

- `doc/specification.rst`: the block specification, budgets, floorplan, clocks and power.
- `doc/interface.rst`: ports, registers, records and the arithmetic of every result.
- `doc/microarchitecture.rst`: units, internal buses and pipelines.
- `doc/verification.rst`: test plan, case files and runs.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the run table and the record of each run.
