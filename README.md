# Tornio-PDEC

Tornio-PDEC is a dynamic SC-flip polar decoder for one channel of a 5G NR
URLLC baseband. It decodes codewords of N = 128 to 1,024 bits whose
information bits end in a CRC-11 or CRC-24C, by successive cancellation with
min-sum updates, and retries a failed codeword with up to eight flip attempts
taken from a sorted list of one- and two-position flip sets. The block is one
flat level, `tornio_pdec`, in ASAP7 at a 1.0 GHz core clock, with about
50,000 standard cells, 12 SRAM macros and full scan in four staggered
shift-clock groups.

![Routed design](runs/layout.png)

The design is **not signed off**. The run of record is one uninterrupted
`make signoff` from a clean checkout at commit a9fd009
([runs/signoff_a9fd009.rst](runs/signoff_a9fd009.rst)), which repeated the
run at ca378a1 ([runs/signoff_ca378a1.rst](runs/signoff_ca378a1.rst)) figure
for figure on a replaced machine. Its verdict is `SIGNOFF OPEN` with 27
checks passed: only the mutant bar is open (24 of 30 caught, 26 needed), on
its row in `signoff/pending`. Every timing, electrical, clock, physical and
power check of sign-off passed, and so did every own check of the run. Two
own targets added after it, the balance of the four group clock trees and
the macro clock lead, fail on its final database (see Status). The layout
picture, drawn from the final database of either run, is the same pixel for
pixel.

The flow on main is not the flow of the run of record. Since a9fd009 it
balances the group clock trees, hangs the macro clock gates against a fresh
mean, its ECO stage reads the constraints after the parasitics, and its
shift constraints hold the macro clock gates closed. A whole run with the
first two, at 00c931e
([runs/signoff_00c931e.rst](runs/signoff_00c931e.rst)), passed every own
check, the clock-tree targets included, but gave `SIGNOFF FAIL`: setup at SS
missed by 10.5 ps on a port path that its ECO stage had timed against the
wrong reference register, and the shift model at SS was 40.8 ps off flat
timing (different reference registers for the port budgets). The ECO change
was judged from that run's routed database only (trial L: sign-off's slack,
routing, DRC, electrical and clock checks passed on the final database made
from it, setup +1.3 ps at SS), and the shift constraints on its views only
(trial M). `make signoff` at the head of main has not been run whole.

## Targets and measured figures

Figures are from the run of record at a9fd009 (P = 32): `make signoff`,
which runs sign-off, the shift workload's power and IR, the views read-back
and the own checks. The run at ca378a1 gave the same figures. A figure from
another run names it.

| target | specification | measured | check |
|---|---|---|---|
| setup, func and capture | met at SS, TT and FF with 5% OCV and 30 ps | +3.5 ps at SS, +135.0 at TT, +194.6 at FF | sign-off |
| hold, func and capture | met at SS, TT and FF | +27.0 ps at SS, +16.8 at TT, +9.9 at FF | sign-off |
| setup, shift | met at SS, TT and FF | +217.5 ps at SS, +849.6 at TT, +1,179.4 at FF | sign-off |
| hold, shift | met at SS, TT and FF | +27.0 ps at SS, +16.8 at TT, +11.7 at FF | sign-off |
| slew, capacitance, fanout | within the kit's and the SDC's limits | no pin over a limit; worst slew 303.2 ps at SS (limit 320) | sign-off |
| clock slew | at most 60 ps at TT | 34.0 ps | sign-off |
| port skew | port registers within 50 ps of the mean | 37.2 ps at SS, 422 port registers | sign-off |
| cells | about 50,000 (limit 100,000) | 51,795 at synthesis; 59,082 placed with the trees, hold buffers and taps (7,736.8 um2 of cells) | sign-off |
| throughput, first pass, N = 1,024 | at most 2,400 cycles | 1,829 cycles | sign-off bench |
| throughput, budget spent, N = 1,024 | at most 21,600 cycles | 12,481 cycles | sign-off bench |
| outline | 1.25:1 at 48% utilization; die at most 34,066 um2 | 206.496 x 164.970 um (34,065.6 um2, 1.252:1), 50.7% after routing | sign-off, own final check |
| SLVT share | at most 35% of cells | 9.82% | own final check |
| shift group spacing | at least 400 ps at every corner | groups 0-1 / 1-2 / 2-3: SS 730.6 / 695.5 / 718.7 ps, TT 543.2 / 521.6 / 546.2, FF 444.1 / 428.9 / 452.3 | own final check |
| group shares | none over 27% of scan flops | 25.32, 24.78, 24.72, 25.18% | own floorplan check |
| chain lengths | within 5% | 423 to 434 cells (2.60%) | own final check |
| clock trees, func at SS (plan of the specification, section Clock trees) | insertion at most 600 ps, skew at most 100 ps a group; group means within 40 ps | insertion 376.9 ps, skew 95.5 ps; means 344.8 / 329.1 / 290.8 / 300.1 ps, 54.0 ps apart (**missed**); whole run at 00c931e: 27.0 ps apart | own final check, run on the database of a9fd009 after the run |
| macro clock lead at FF (same plan) | each macro clock pin 50 ps ahead of the mean flop arrival, within 40 ps | 3.9 to 43.5 ps (**missed**); whole run at 00c931e: 17.5 to 69.7 ps | own final check, run on the database of a9fd009 after the run |
| hold buffers | under 8% of cell area | 6.72% (4.62% on func paths, 2.10% on scan paths) | own final check |
| static IR drop | at most 3% a rail at 1.25 times the power | peak decode (30.16 mW): VDD 1.69%, VSS 2.02%; shift with random fill (13.08 mW): VDD 0.65%, VSS 0.83% (limit 2.4% at the workload power) | sign-off |
| M7 reservation | a third of the tracks, no block wire on them | 1,056 of 3,119 tracks (33.9%), no block wire on them | own final check |
| routing, DRC, LVS | M1 to M7 for signals, clean | 0 router violations, 0 DRC violations (258 rules), LVS pass | sign-off |
| equivalence | netlists equal to the RTL | proved | sign-off |
| gate-level bench | every run passes on the synthesized and final netlists | 24 of 24 | sign-off |
| scan shift through every chain | every bit out as shifted in | 16 of 16 chains, 6,844 cells | own shift simulation |
| four-state | no control output unknown after reset | 9 of 9 | own check |
| coverage | 90% of lines and branches | 100% lines, 99.8% branches | sign-off |
| mutants | 26 of 30, 14 of 20 control | 24 of 30 (**missed**, listed), 17 of 20 | sign-off |

Each run is recorded under [runs/](runs/), with the table of runs in
[runs/README.rst](runs/README.rst).

## Release 1.0

Release 1.0 is **not cut**, and the design is not signed off. The candidate
is commit a9fd009, whose run of record gave `SIGNOFF OPEN` (as did the same
design at ca378a1). The release needs `signoff run signoff/tornio_pdec.toml --release` after that run, and
the release bars allow nothing open, so with the mutant row in
`signoff/pending` it was not run.

Open at the candidate:

- mutants: 24 of 30 caught, 26 needed (control draw 17 of 20, passes).
  The six survivors change no output at the ports, not even the cycle of a
  beat, which the bench checks against the schedule of the specification;
  three rounds of better tests are recorded with each survivor's reason in
  [runs/mutants.rst](runs/mutants.rst). The design and the draw stay as they
  are.
- two own targets of the clock-tree plan on the candidate's database: the
  group means at SS are 54.0 ps apart against 40 ps, and one macro clock
  pin leads by 3.9 ps against 10 to 90 ps (design review, rows 23 and 24).
  Sign-off's slack, clock and port skew checks pass with them. The flow on
  main meets both (whole run at 00c931e) but has not yet passed sign-off
  (rows 25 and 26).

`make views` writes the hand-off views into
`build/flow/results/asap7/tornio_pdec/p32/views/`, and `make views-check`
reads each one back (`make signoff` runs both):

| view | file |
|---|---|
| layout with fill | `tornio_pdec.gds` |
| abstract | `tornio_pdec.lef` (M7 open over the reserved tracks, VDD and VSS on the top layers over the bumps) |
| netlist | `tornio_pdec.v`, and `tornio_pdec_pg.v` with supply pins |
| parasitics | `tornio_pdec.spef` (ASAP7 has one set of extraction rules, so one file serves every corner) |
| timing models | `tornio_pdec_{func,shift}_{SS,FF}.lib`, each with a `_hold.lib` for the earliest clock-to-output |
| constraints | `tornio_pdec_{func,capture,shift}_{SS,FF}.sdc`, for the top level |
| scan chains | `tornio_pdec.chains`, with the test procedure signals |
| IR reports | `build/signoff-runs/func/ir` (peak decode) and `build/signoff-runs/shift/ir` (shift) |

In the run of record `make views-check` passed 77 of 77 read-backs (the same at ca378a1). Each
timing model is written in a session with one corner loaded, from
constraints without `set_driving_cell`. Largest difference between a
model's port arcs and flat timing of the routed block on the same corner
and mode (tolerance 18 ps):

| view | largest difference | where |
|---|---|---|
| func, SS | 9.3 ps | clock to output, `ring_out_valid` |
| func, FF | 7.7 ps | setup at `llr_data[19]` |
| shift, SS | 9.1 ps | setup at `scan_in[3]` |
| shift, FF | 10.0 ps | setup at `scan_in[12]` |

The models carry no derates, so the top level must keep the 5% OCV margin
itself. How to use the views is in the integration notes
([doc/integration.rst](doc/integration.rst)).

## Status

RTL freeze is declared: the RTL of the SLVT shift delay line is frozen, and
the outline that it gave at 48% utilization (core 199.584 x 159.570 um, die
206.496 x 164.970 um) is fixed in `flow/setup.tcl` and is a locked goal
(die area at most 34,066 um2). The arithmetic is in the specification,
section Floorplan. One RTL change came after the freeze, for a failing
gate-level test (review row 22): the mask RAM's port is held shut for four
`clk` cycles after a shift, by four plain flops that stay off the chains.

Closed, with the records in runs/ and rows 17 to 22 of the design review,
and judged together in the runs at ca378a1 and a9fd009:

- shift hold on the chain hop from the ring segment (ring tree balanced with
  group 0 in shift): shift hold +27.0 ps at SS;
- the scan-out slew and RSZ-3006 (U-shaped chains, `repair_design` after
  the stitch and at global route): no slew miss, worst 303.2 ps;
- clock slew and port skew (the clock-tree plan of the specification,
  section Clock trees): 34.0 ps at TT and 37.2 ps at SS;
- shift group spacing at FF: 444.1, 428.9 and 452.3 ps;
- setup at SS: +3.5 ps after the ECO stage, which repaired -3.89 ps and
  62 slew misses and routed its changes with 0 violations;
- the gate-level shift run and the shift workload's power and IR (review row
  22);
- the ECO stage's 790,000 router violations, and its stops with DRT-1231: a
  stopped pass runs again with the named pins' nets rerouted;
- `runs/signoff.csv` is written by `make signoff --record` and was
  committed from the run of record;
- CI stitches the chains, so `signoff --early` judges the scan exceptions.

Open:

- mutants: 24 of 30 caught against 26 needed, on its row in
  `signoff/pending` (see Release 1.0).
- the group clock trees' means at SS, 54.0 ps apart against the plan's
  40 ps, and the macro clock lead at FF, 3.9 to 43.5 ps against 50 within
  40 ps, on the database of a9fd009 (own final check 17 of 19 there; design
  review, rows 23 and 24). The tree builder put two delay buffers on the
  `clk` trunk ahead of group 0's mux, and the lead was measured against a
  stale mean. The flow on main balances the groups and hangs the gates
  again against a fresh mean (`GROUP_BALANCE=1`, the default; trials G to K
  in [runs/closure_trials.rst](runs/closure_trials.rst)); in the whole run
  at 00c931e the means were 27.0 ps apart and the leads 17.5 to 69.7 ps,
  and the own final check passed 19 of 19.
- that whole run at 00c931e missed sign-off's setup at SS by 10.5 ps
  (`dec_ready` to `u_core.u_output.word[4]`, 33 endpoints): its ECO stage
  read the constraints before the parasitics, timed the port paths against
  another reference register and put a 35 ps hold buffer on `dec_ready`.
  The ECO stage now reads them after the parasitics; from that run's routed
  database it reached +1.26 ps at SS (trial L), and sign-off's slack check
  alone, run on the final database made from it, passed 51 of 51 items
  (setup +1.3 ps at SS, hold +9.5 ps at FF), as did its routing, DRC,
  electrical and clock checks (review row 25).
- in the same run the shift timing model at SS was 34.3 to 40.8 ps off flat
  timing on every scan port, against 18 ps. The views session and the
  read-back's flat session picked different reference registers for the
  port budgets, 41.0 ps apart: the flow's shift constraints leave `scan_en`
  free, so the moved macro clock pins count as registers, and at SS the
  mean arrival falls between two groups. The flow's shift constraints now
  hold the macro clock gates closed; with them the shift views of that
  database passed the read-back (trial M: 11.0 ps at SS, 10.9 at FF), which
  is a check of the views only (review row 26).
- a whole `make signoff` of the flow on main, with the ECO and shift
  constraint changes, has not been made.

Known weaknesses, not limits of the specification:

- Setup at SS has 3.5 ps of margin, and hold at FF 9.9 ps. A top level
  that times the block flat should check hold inside it again.
- With the derates applied, the shift spacing at TT and FF falls below
  400 ps (TT 495.2 / 408.0 / 364.8 ps, FF 405.5 / 337.1 / 305.3 ps). The
  specification's bound is on the nominal arrivals; the derated figures are
  recorded for information.
- Results repeat only at the same thread count (see Building and sign-off).
- The ECO change of main left +1.26 ps of setup at SS on the routed
  database of 00c931e (trial L), thinner than the run of record's 3.5 ps.

## Repository

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` has the macro simulation models |
| `tb/` | the block testbench, written from the interface specification |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/` | vectors (`tests/cases/`) and unit benches (`tests/unit/`) |
| `constraints/` | SDC for the func, capture and shift modes |
| `flow/` | the physical flow (OpenROAD-flow-scripts with the block's own Tcl) |
| `checks/` | the project's own target checks |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `runs/` | run records, the layout pictures and report excerpts |

## Tools

The project needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, Yosys with `read_slang`, KLayout, Verilator 5, Icarus
Verilog 13, Python 3 with NumPy, and the installed `signoff` command, which is
the project's sign-off. Only a `SIGNOFF PASS` from `signoff` counts as signed
off. The pictures under `runs/` were reduced with ImageMagick's `convert`.

## Testing

The test command is `make ci` (run by `.ci/run`). It runs, in turn:

| step | what it does |
|---|---|
| `make model-test` | the reference model's own tests and an up-to-date check of the vectors |
| `make bench` | `signoff run signoff/tornio_pdec.toml --only lock,design,bench,coverage` |
| `make mutants` | `signoff run ... --only mutants` |
| `make ci-flow` | synthesis through global placement and the scan chains stitched by location, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |
| `make early` | `signoff run ... --early` on the stitched placed database, which also judges the scan exceptions |
| `make checks` | the floorplan and scan targets on the stitched placed database |
| `make fourstate` | a four-state Icarus simulation in which no control output is unknown after reset |

## Building and sign-off

`make signoff` rebuilds everything from a clean checkout to GDS and runs
sign-off: synthesis, floorplan, placement, scan stitching, clock trees, the
shift stagger, global and detailed routing, the ECO stage, fill, the final
database and GDS and the hand-off views, then `signoff run
signoff/tornio_pdec.toml --record` (every check, peak-decode workload),
`signoff run signoff/tornio_pdec_shift.toml --only power,ir` (the shift
workload), `make views-check` and the own checks (`checks/final.tcl`,
`checks/shift_sim.sh`, the chain trace, the floorplan check on the final
database and the four-state simulation). The run of record at a9fd009 took
2 h 32 min at the default of 12 threads on this 15-core machine (the run at
ca378a1 took about 3.3 hours on the machine before it). OpenROAD's results repeat
exactly only at the same thread count, so a run that is compared with the
run of record keeps the default (`make signoff THREADS=12`). Since the flow
on main has changed after a9fd009 (see Status), `make signoff` at the head
of main does not rebuild the run of record; checking out a9fd009 does. The
stages and their targets are described in [flow/README.rst](flow/README.rst).

`make views` writes the hand-off views into
`build/flow/results/asap7/tornio_pdec/p32/views/` (see Release 1.0 above).
The IR reports are under `build/signoff-runs/func/ir` and
`build/signoff-runs/shift/ir`. Short excerpts of the run of record, IR drop
per rail with the worst instances for both workloads included, are in
[runs/excerpts/signoff_a9fd009.txt](runs/excerpts/signoff_a9fd009.txt),
written by `runs/excerpt.sh` from the run's output and reports.
