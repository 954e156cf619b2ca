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
`make signoff` from a clean checkout at commit d91177d
([runs/signoff_d91177d.rst](runs/signoff_d91177d.rst)). Its verdict is
`SIGNOFF OPEN` with 27 checks passed: only the mutant bar is open (24 of 30
caught, 26 needed), on its row in `signoff/pending`. Every timing,
electrical, clock, physical and power check of sign-off passed, the views
read-back passed 77 of 77, and every own check of the run passed, the
targets of the clock-tree plan among them. The flow on main is the flow of
that run; the commits after it change documents and records, add the analysis
target `make eco-gap`, and add to `flow/eco.tcl` a comment and the setting
`ECO_SETUP_ROUNDS`, whose default keeps the stage as it ran. A whole
run at 2737213, one commit earlier and without the ECO stage's setup margin
([runs/signoff_2737213.rst](runs/signoff_2737213.rst)), gave the same verdict
with +1.3 ps of setup at SS. A second whole run, at eafa59c, the first
commit whose README has the section Release 1.0, repeated the run of record:
the same final database (byte-identical), the same verdict and every figure
of sign-off's report but a simulation time
([runs/signoff_eafa59c.rst](runs/signoff_eafa59c.rst)). A third, at
fadd9a0, built release 1.0 with the same figures and then the flip limit
ECO of release 1.1 in one `make signoff`
([runs/signoff_fadd9a0.rst](runs/signoff_fadd9a0.rst)).

## Targets and measured figures

Figures are from the run of record at d91177d (P = 32): `make signoff`,
which runs sign-off, the shift workload's power and IR, the views read-back
and the own checks. A figure from another run names it. Every figure of this
table is of release 1.0; those of release 1.1 are in its own section.

| target | specification | measured | check |
|---|---|---|---|
| setup, func and capture | met at SS, TT and FF with 5% OCV and 30 ps | +5.8 ps at SS, +144.6 at TT, +197.9 at FF | sign-off |
| hold, func and capture | met at SS, TT and FF | +16.4 ps at SS, +15.3 at TT, +9.5 at FF | sign-off |
| setup, shift | met at SS, TT and FF | +188.4 ps at SS, +827.1 at TT, +1,156.6 at FF | sign-off |
| hold, shift | met at SS, TT and FF | +22.3 ps at SS, +19.9 at TT, +10.7 at FF | sign-off |
| slew, capacitance, fanout | within the kit's and the SDC's limits | no pin over a limit; worst slew 316.4 ps at SS (limit 320) | sign-off |
| clock slew | at most 60 ps at TT | 35.2 ps | sign-off |
| port skew | port registers within 50 ps of the mean | 27.8 ps at SS, 0 of 422 port registers over | sign-off |
| cells | about 50,000 (limit 100,000) | 51,795 at synthesis; 57,329 placed with the trees, hold buffers and taps (7,608.6 um2 of cells) | sign-off |
| throughput, first pass, N = 1,024 | at most 2,400 cycles | 1,829 cycles | sign-off bench |
| throughput, budget spent, N = 1,024 | at most 21,600 cycles | 12,481 cycles | sign-off bench |
| outline | 1.25:1 at 48% utilization; die at most 34,066 um2 | 206.496 x 164.970 um (34,065.6 um2, 1.252:1), 50.3% after routing | sign-off, own final check |
| SLVT share | at most 35% of cells | 9.91% | own final check |
| shift group spacing | at least 400 ps at every corner | groups 0-1 / 1-2 / 2-3: SS 732.9 / 696.7 / 718.1 ps, TT 544.8 / 522.4 / 545.9, FF 445.3 / 429.6 / 452.0 | own final check |
| group shares | none over 27% of scan flops | 25.32, 24.78, 24.72, 25.18% | own floorplan check |
| chain lengths | within 5% | 423 to 434 cells (2.60%) | own final check |
| clock trees, func at SS (plan of the specification, section Clock trees) | insertion at most 600 ps, skew at most 100 ps a group; group means within 40 ps | insertion 376.7 ps, skew 95.5 ps; means 323.0 / 328.7 / 314.4 / 301.6 ps, 27.0 ps apart | own final check |
| macro clock lead at FF (same plan) | each macro clock pin 50 ps ahead of the mean flop arrival, within 40 ps | 17.5 to 69.7 ps | own final check |
| hold buffers | under 8% of cell area | 5.17% (2.68% on func paths, 2.49% on scan paths) | own final check |
| static IR drop | at most 3% a rail at 1.25 times the power | peak decode (30.12 mW): VDD 1.83%, VSS 2.00%; shift with random fill (12.93 mW): VDD 0.67%, VSS 0.82% (limit 2.4% at the workload power) | sign-off |
| M7 reservation | a third of the tracks, no block wire on them | 1,056 of 3,119 tracks (33.9%), no block wire on them | own final check |
| routing, DRC, LVS | M1 to M7 for signals, clean | 0 router violations, 0 DRC violations (258 rules, on the 72 of 357 windows that the deck draws; see Known weaknesses), LVS pass | sign-off |
| equivalence | netlists equal to the RTL | proved | sign-off |
| gate-level bench | every run passes on the synthesized and final netlists | 24 of 24 | sign-off |
| scan shift through every chain | every bit out as shifted in | 16 of 16 chains, 6,844 cells | own shift simulation |
| four-state | no control output unknown after reset | 9 of 9 | own check |
| coverage | 90% of lines and branches | 100% lines, 99.8% branches | sign-off |
| mutants | 26 of 30, 14 of 20 control | 24 of 30 (**missed**, listed), 17 of 20 | sign-off |

Each run is recorded under [runs/](runs/), with the table of runs in
[runs/README.rst](runs/README.rst).

## Release 1.0

Release 1.0 is commit eafa59c. Its verdict is `SIGNOFF OPEN` with 27
checks passed, and the design is **not signed off**. Its uninterrupted whole
`make signoff` repeated the run of record at d91177d, from which the figures
of this README come, with a byte-identical final database
([runs/signoff_eafa59c.rst](runs/signoff_eafa59c.rst)). The release bars of
`signoff run signoff/tornio_pdec.toml --release` allow nothing open, so with
the mutant row in `signoff/pending` that command was not run. The release is
handed off from the routed database of that run, under the specification's
rule for a target that three well-founded attempts have missed: the target
stays listed with its best figure and its cause.

Open at the release:

- mutants: 24 of 30 caught, 26 needed (control draw 17 of 20, passes).
  The six survivors change no output at the ports, not even the cycle of a
  beat, which the bench checks against the schedule of the specification.
  Three rounds of better tests are recorded with each survivor's reason in
  [runs/mutants.rst](runs/mutants.rst). A fourth attempt gave sign-off's own
  proofs more time, since a proof that shows a mutant changes no output
  replaces it: at 09311e2 `patience` went from 4 to 360, but each proof
  still ran under a CPU limit of 20 s, and on this design the proof's
  signal-correspondence step alone takes 35 s, so survivors 1, 3, 22, 24
  and 27 got no answer. Survivor 12's proof reports a difference on a model
  in which the delay cell's input pin is itself an output; in the design
  that pin clocks flops in shift only. The design and the draw stay as they
  are, and `patience` is back at 4.
- The known weaknesses below, as they stand at the release.

The commits after eafa59c change documents and records, add the analysis
target `make eco-gap`, and add the settings `ECO_SETUP_ROUNDS` (default 1)
and `patience` (back at 4), whose defaults keep the release's flow. The
ECO of release 1.1 lives in `eco/flip_limit/` and leaves the release's
RTL, scripts and database as they are.

`make views` writes the hand-off views into
`build/flow/results/asap7/tornio_pdec/p32/views/`, then those of release
1.1 (see below), and `make views-check` reads each view of release 1.0 back
(`make signoff` runs both, and the ECO's read-back):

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

In the run of record `make views-check` passed 77 of 77 read-backs. Each
timing model is written in a session with one corner loaded, from
constraints without `set_driving_cell`. Largest difference between a
model's port arcs and flat timing of the routed block on the same corner
and mode (tolerance 18 ps):

| view | largest difference | where |
|---|---|---|
| func, SS | 15.6 ps | hold at `llr_data[158]` |
| func, FF | 9.8 ps | setup at `llr_data[158]` |
| shift, SS | 11.0 ps | setup at `scan_in[0]` |
| shift, FF | 10.9 ps | setup at `scan_in[12]` |

The models carry no derates, so the top level must keep the 5% OCV margin
itself. How to use the views is in the integration notes
([doc/integration.rst](doc/integration.rst)).

## Release 1.1

Release 1.1 adds the register `FLIP_LIMIT` (index `0x06`, reset value 8),
with which firmware bounds the flip attempts of a codeword, from 0 (a plain
SC decoder) to 8 (release 1.0). It is made as an ECO on the routed database of
release 1.0: the RTL, bench and model changes are patches in
`eco/flip_limit/` that make applies to a copy, the netlist patch is
`eco/flip_limit/patch.tcl`, and the release's scripts rebuild the release
database as before. The plan, its review (review rows 28 to 33) and the
interface rows of the register are in `eco/flip_limit/plan.rst`, the design
review and the interface specification.

Release 1.1 is commit fadd9a0. Its verdict is `SIGNOFF OPEN` with 28
checks passed, and it is **not signed off**. One uninterrupted `make
signoff` from a clean checkout at fadd9a0, with an empty build folder and 12
threads, built release 1.0 with the figures of its run of record, then the
ECO, and ran both sign-offs, both views read-backs and both sets of own
checks ([runs/signoff_fadd9a0.rst](runs/signoff_fadd9a0.rst), 4 h 10 min).
The release database's bytes could not be compared with the earlier runs',
whose databases were lost with the machine and whose MD5 was not written
down; its sign-off figures file came out with the same bytes as the
committed one, and its excerpts repeat those of the run at eafa59c line for
line but for run times and check order. Both MD5s are now in the run's
excerpts. `signoff run --release` was not run, since its bars allow nothing
open. The commits after fadd9a0 change records and documents, and make
`make views` write the ECO's views too; no flow script, RTL or patch
changed.

Figures of that run; the ECO's sign-off configuration is
`signoff/tornio_pdec_flip_limit.toml`:

| figure | release 1.0 (run of record) | release 1.1 (whole run at fadd9a0) |
|---|---|---|
| cells added, moved, removed (sign-off's frozen check) | | 59 added (58 by the patch, 1 buffer by the ECO stage), 0 moved, 0 removed, 1 resized, 188 nets rerouted; pins, pin order, outline and placement 0 changes |
| setup, func and capture, SS / TT / FF | +5.8 / +144.6 / +197.9 ps | +13.3 / +144.3 / +198.1 ps |
| hold, func and capture, SS / TT / FF | +16.4 / +15.3 / +9.5 ps | +16.1 / +15.0 / +10.1 ps |
| setup, shift, SS / TT / FF | +188.4 / +827.1 / +1,156.6 ps | +188.7 / +827.4 / +1,156.8 ps |
| hold, shift, SS / TT / FF | +22.3 / +19.9 / +10.7 ps | +22.3 / +19.9 / +10.7 ps |
| IR drop, peak decode | 30.12 mW: VDD 1.83%, VSS 2.00% | 30.13 mW: VDD 1.83%, VSS 2.00% |
| IR drop, shift | 12.93 mW: VDD 0.67%, VSS 0.82% | 12.94 mW: VDD 0.67%, VSS 0.82% |
| equivalence with the patched RTL | | proved |
| cells | 57,329 | 57,388 |
| chains | 423 to 434 cells | 423 to 437 cells (3.31%), chains 0 and 7 four cells longer |
| throughput at limits 0 and 2, N = 1,024, every attempt failing | | 1,829 and 4,540 cycles (bounds 2,400 and 7,200) |
| views read-back | 77 of 77 | 77 of 77 |
| own checks | all passed | all passed: chain trace, floorplan 22 of 22, final check 19 of 19, shift simulation 16 of 16 chains, four-state 9 of 9 |
| mutants | 24 of 30, control 17 of 20 | 24 of 30, control 17 of 20 (the ECO's draw: the same mutants and survivors, none in the new logic) |

Only the mutant bar is open in the ECO's sign-off (24 of 30 caught, 26
needed), on its row in `signoff/pending`. The frozen check passed
(`cells_moved` 0 against a goal of 0, `cells_added` 59 against 120), the
equivalence and RTL checks passed against the patched RTL, and the
gate-level bench passed 24 of 24. The shift workload's power and IR passed
in the second configuration (`signoff/tornio_pdec_flip_limit_shift.toml`).
These figures equal those of the ECO's first record, made stage by stage at
10 threads on the database of the run at eafa59c
([runs/eco_flip_limit.rst](runs/eco_flip_limit.rst), which also lists what
failed on the way).

Open at release 1.1:

- mutants, as in release 1.0 (see Release 1.0); no mutant of the ECO's draw
  falls in the logic that the ECO adds, which only the bench's own tests and
  three hand-made RTL faults exercise;
- the known weaknesses below, as for release 1.0.

`make eco-layout` builds the ECO's database in
`build/flow/results/asap7/tornio_pdec/flip_limit/`, `make eco-views` (and
`make views`) its views in `views/` beside it, and `make eco-signoff` both of
its sign-off runs, the views read-back and the own checks; `make signoff`
runs `eco-signoff` after the release's own. The ECO's IR reports are under
`build/signoff-runs/eco-func/ir` and `build/signoff-runs/eco-shift/ir`. The
integration notes say what an integrator must change.

## Status

RTL freeze is declared: the RTL of the SLVT shift delay line is frozen, and
the outline that it gave at 48% utilization (core 199.584 x 159.570 um, die
206.496 x 164.970 um) is fixed in `flow/setup.tcl` and is a locked goal
(die area at most 34,066 um2). The arithmetic is in the specification,
section Floorplan. One RTL change came after the freeze, for a failing
gate-level test (review row 22): the mask RAM's port is held shut for four
`clk` cycles after a shift, by four plain flops that stay off the chains.

Closed, with the records in runs/ and the rows of the design review, and
judged together in the run of record at d91177d:

- shift hold on the chain hop from the ring segment (ring tree balanced with
  group 0 in shift): shift hold +22.3 ps at SS, +10.7 ps at FF;
- the scan-out slew and RSZ-3006 (U-shaped chains, `repair_design` after
  the stitch and at global route): no slew miss, worst 316.4 ps;
- clock slew and port skew (the clock-tree plan of the specification,
  section Clock trees): 35.2 ps at TT and 27.8 ps at SS;
- the balance of the group clock trees and the macro clock lead (rows 23
  and 24): means 27.0 ps apart, leads 17.5 to 69.7 ps;
- shift group spacing at FF: 445.3, 429.6 and 452.0 ps;
- setup at SS: +5.8 ps after the ECO stage, which reads the constraints
  after the parasitics (row 25) and repairs setup to a 10 ps margin (row
  27), and routed its changes with 0 violations;
- the shift views' reference register (row 26): shift models 11.0 ps at SS
  and 10.9 ps at FF from flat timing;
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

Known weaknesses, not limits of the specification:

- Setup at SS has 5.8 ps of margin, and hold at FF 9.5 ps. The worst setup
  paths run from one sequencer control register through about 130 loads
  across a slice of the PE array (trial N in
  [runs/closure_trials.rst](runs/closure_trials.rst)); a wire-length limit
  for the placement stage's repair, or a copy of the register per slice, was
  not tried. Trial O, the ECO's setup repair in up to three rounds on the
  extracted wires (`ECO_SETUP_ROUNDS=3`), from the run of record's routed
  database, passed sign-off's slack and electrical checks with +15.2 ps of
  setup at SS and hold and shift as before (+9.5 ps at FF); the other
  checks and a whole run with it were not made, and main keeps one round. A top level that times the block flat should check hold inside
  it again.
- The ECO stage's setup repair ended at +15.9 ps by its own estimate and
  read +5.8 ps once extracted, on a path whose cells it had not changed.
  The cause ([runs/eco_gap.rst](runs/eco_gap.rst)): a cell that it swapped
  loads that path's 68-load net, and the resizer then estimates the net
  from placement (32.3 ps of wire delay against 55.3 ps extracted), so the
  path, at +7.59 ps before the repair, read +40.6 ps in its view and was
  not repaired. Trial O (above) works round it; it is not yet the flow.
- Sign-off's DRC deck ran on 72 of the die's 357 windows, drawn by its
  default seed, and does not judge the markers in 17 rules that stock
  blocks break too. That count moves between runs of one database: 44,134
  in the run of record and at eafa59c, 44,093 in a whole run at 0ebc71f
  from a checkout in another folder, whose figures in the targets table
  were all the same. Eight more draws on the run of record's database
  (seeds 1 to 8) and four in a later session (seeds 9 to 12) judged 225
  distinct windows in all, with 0 violations; 132 windows were not judged
  ([runs/drc_seeds.rst](runs/drc_seeds.rst)).
- With the derates applied, the shift spacing at TT and FF falls below
  400 ps (TT 496.8 / 408.9 / 364.3 ps, FF 406.7 / 337.8 / 304.9 ps). The
  specification's bound is on the nominal arrivals; the derated figures are
  recorded for information.
- Results repeat only at the same thread count (see Building and sign-off).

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
| `eco/` | the flip limit ECO of release 1.1: plan, patches, netlist patch, vectors and make targets |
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
| `make eco-model-test` | the flip limit ECO's copy of the model with its patch, and its own tests |
| `make eco-bench` | `signoff run signoff/tornio_pdec_flip_limit.toml --only design,bench,coverage` on the patched copy |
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
database and the four-state simulation), then the same for the flip limit
ECO of release 1.1 (`make eco-signoff`, see Release 1.1). The run of
record at d91177d, which predates the ECO, took 2 h 46 min at the default of 12 threads on this 15-core machine, with
another whole run and CI beside it for part of that time. OpenROAD's
results repeat exactly only at the same thread count, so a run that is
compared with the run of record keeps the default (`make signoff
THREADS=12`); at that count the runs at 00c931e, 2737213 and d91177d gave the
same databases, byte for byte, up to detailed routing. The whole run at
fadd9a0, release and ECO, took 4 h 10 min on a machine set up again with
the same core count. The
stages and their targets are described in [flow/README.rst](flow/README.rst).

`make views` writes the hand-off views into
`build/flow/results/asap7/tornio_pdec/p32/views/` (see Release 1.0 above).
The IR reports are under `build/signoff-runs/func/ir` and
`build/signoff-runs/shift/ir`. Short excerpts of the run of record, IR drop
per rail with the worst instances for both workloads included, are in
[runs/excerpts/signoff_d91177d.txt](runs/excerpts/signoff_d91177d.txt),
written by `runs/excerpt.sh` from the run's output and reports; those of the
whole run at fadd9a0, the ECO's part and both final databases' MD5 included,
are in [runs/excerpts/signoff_fadd9a0.txt](runs/excerpts/signoff_fadd9a0.txt)
(the script now needs a log with the ECO's part).
