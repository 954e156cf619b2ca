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
`make signoff` from a clean checkout at commit cf5cd60
([runs/signoff_record.rst](runs/signoff_record.rst)). Its verdict is
`SIGNOFF FAIL`: the bench's shift run fails on the routed netlist (a
design fault in test mode, review row 22), which also leaves the shift
workload's power and IR unread, the mutant bar is missed (24 of 30), and
five old pending rows had nothing left under them, so they are removed.
Setup and hold pass in every mode at every
corner, and so do DRC, LVS, routing, IR drop, clocks, crossings,
equivalence, the bench and coverage. What is still missed stands in
[signoff/pending](signoff/pending) with its figure and cause.

## Targets and measured figures

Figures are from the run of record (commit cf5cd60, P = 32) unless the
run column names another.

| target | specification | measured | run |
|---|---|---|---|
| setup, func and capture | met at SS, TT and FF with 5% OCV and 30 ps | +7.6 ps at SS, +126.1 at TT, +183.7 at FF, TNS 0 | run of record, sign-off |
| hold, func and capture | met at SS, TT and FF with 8 ps | +17.4 ps at SS, +11.0 at TT, +5.0 at FF | run of record, sign-off |
| setup and hold, shift | met at SS, TT and FF | setup +150.0 ps at SS (TT +811.3, FF +1,153.7); hold +17.4 / +11.0 / +5.0 ps | run of record, sign-off |
| slew, capacitance, fanout | within the kit's and the SDC's limits | 0 pins over at every corner | run of record, sign-off |
| clock slew | at most 60 ps at TT | 58.3 ps, 0 of 6,844 pins over | run of record, sign-off |
| port skew | port registers within 50 ps of the mean | 34.7 ps at SS, 27.6 at TT, 29.4 at FF | run of record, sign-off |
| cells | about 50,000 (limit 100,000) | 51,944 at synthesis; 59,479 placed with the trees, hold buffers and taps | run of record |
| throughput, first pass, N = 1,024 | at most 2,400 cycles | 1,829 cycles | run of record, bench |
| throughput, budget spent, N = 1,024 | at most 21,600 cycles | 12,481 cycles | run of record, bench |
| outline | 1.25:1 at 48% utilization; die at most 34,066 um2 | 206.496 x 164.970 um (34,065.6 um2, 1.252:1), 50.7% routed | run of record |
| SLVT share | at most 35% of cells | 7.87% (4,680 of 59,479 cells) | own final check, run of record |
| shift group spacing | at least 400 ps at every corner | SS 750.7 / 689.3 / 579.1 ps, TT 558.1 / 519.2 / 443.8 ps, FF 456.1 / 427.2 / 370.5 ps between groups 0-1, 1-2, 2-3 (missed at FF, listed) | own final check, run of record |
| group shares | none over 27% of scan flops | 25.3, 24.7, 24.7, 25.2% | own final check, run of record |
| chain lengths | within 5% | 423 to 434 cells (2.6%) | own final check, run of record |
| hold buffers | under 8% of cell area | 6.87% (532.5 um2: 4.56% func, 2.31% scan paths) | own final check, run of record |
| static IR drop | at most 3% a rail at 1.25 times the power | peak decode (30.1 mW): VDD 1.53%, VSS 1.82% (limit 2.4% at the workload power); shift: not read (listed), 0.60% and 1.14% in the clean rebuild | run of record, sign-off |
| M7 reservation | a third of the tracks, no block wire on them | 1,056 of 3,119 tracks (33.9%), no block wire on them | own final check, run of record |
| routing, DRC, LVS | M1 to M7 for signals, clean | 0 router violations, 0 DRC violations (44,039 stock-deck markers), LVS pass | run of record, sign-off |
| gate-level bench | every run passes on the final netlist | 23 of 24; the shift run fails (listed) | run of record, sign-off |
| scan shift through every chain | every bit out as shifted in | 16 of 16 chains, 6,844 cells | own shift simulation, run of record |
| four-state | no control output unknown after reset | 9 of 9 | own check, run of record |
| coverage | 90% of lines and branches | 100% lines, 99.8% branches | run of record, sign-off |
| mutants | 26 of 30, 14 of 20 control | 24 of 30 (missed, listed), 17 of 20 | run of record, sign-off |

Each run is recorded under [runs/](runs/), with the table of stages in
[runs/README.rst](runs/README.rst).

## Release 1.0

Release 1.0 is **not cut**. The release needs one uninterrupted `make
signoff` at the release commit with nothing open, and then `signoff run
signoff/tornio_pdec.toml --release`. The run of record ran at cf5cd60 and is
not clean (see the open items below), and the commits after it change the
ECO stage, the stagger targets, the tree step and the hand-off views, so
`--release` was not run. The figures above are the candidate's.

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

`make views` built every view from the run of record's database, and `make
views-check` passed 56 read-backs there and failed one. The hand-off SPEF
had no parasitics for 10 of 61,246 nets: leaf buffers of the LLR input
registers' trees that drove nothing once those registers were moved to
balance the port skew. The tree repair now removes such buffers (commit
after the run). The comparison of the models with flat timing had not
finished on that database when this was written: its flat timing in shift
at SS ran for over 30 minutes, so the func figures there are not reported
either. On the clean rebuild's database every
view passed, and each model was within 18 ps of flat timing (largest 15.3
ps, setup at the inputs in shift at SS). The models carry no derates, so the
top level must keep the 5% OCV margin itself. How to use the views is in the integration notes
([doc/integration.rst](doc/integration.rst)).

## Status

RTL freeze is declared: the RTL of the SLVT shift delay line is frozen, and
the outline that it gave at 48% utilization (core 199.584 x 159.570 um, die
206.496 x 164.970 um) is fixed in `flow/setup.tcl` and is now a locked goal
(die area at most 34,066 um2). The arithmetic is in the specification,
section Floorplan. A later RTL change needs a reason from a report, a review
or a failing test.

Closed in this pass, with the records in runs/ and rows 17 to 21 of the
design review:

- shift hold on the chain hop from the ring segment: the ring tree is
  balanced with group 0 in shift by three delay cells at the ring mux's test
  input, and the hop cells are gone;
- slew at the scan-out buffers: the chains are U-shaped and end at the
  south edge, and `repair_design` runs after the leaf-ordered stitch and at
  global route (RSZ-3006 had come from a dont_touch hop cell);
- clock slew at TT and port skew: the clock-tree plan of the specification,
  section Clock trees, with leaf buffers at their sinks and the port
  registers balanced to the mean;
- the ECO stage's 790,000 router violations: they came from extracting the
  wires in the session before the detailed route. The stage now repairs by
  default, which routed clean on the clean rebuild's database (see the open
  items for the closure runs' database);
- `runs/signoff.csv` is committed from the run of record;
- CI stitches the chains, so `signoff --early` judges the scan exceptions.

Open, each in `signoff/pending` with its figure and cause:

- the bench's shift run on the routed netlist (gate-level simulation): the
  shift leaves scan data in the mask port of the frozen-mask RAM, and the
  first `clk` edge after the clocks restart writes one random mask word
  before the synchronized core reset reaches the port. The fix is an RTL
  change to the mask RAM's clock enable (review row 22), not made in this
  pass. Until then the interface specification requires the masks to be
  rewritten after a shift. The shift workload of sign-off is this run, so
  its power and IR are not read either.
- shift group spacing at FF: 370.5 ps between groups 2 and 3 and 427.2 ps
  between 1 and 2 (at least 400 ps). Routing took 9 to 62 ps off the
  stagger stage's estimate. The stage now aims higher (445, 465 and 510 ps),
  and a trial routed from the first closure run's trees gave 456.1, 427.4
  and 438.5 ps at FF. That has not yet been through a whole run.
- mutants: 24 of 30 caught against 26 needed. The six survivors change no
  output at the ports, not even a beat's cycle, which the bench now checks
  exactly.

Also not done in the run of record: the ECO stage that repairs ran only on
the clean rebuild's routed database (router at 0 violations, slew misses
113 to 10, shift hold -56.1 to +20.4 ps). On the first closure run's
database both passes stopped with DRT-1231 on an untouched flop's scan
enable pin, even with the neighbouring nets rerouted, for a cause not yet
found. The stage now keeps the input routing of a pass whose detailed route
stops, says so, and finishes, so there it repairs nothing. The
function of the tree step that moves stray flops was changed after the run
of record (leaf nets that drive flops only), because in that run two flops
of group 3 landed on a net that also drives clock gates and arrived 130 ps
ahead of their group at SS (setup and hold still met).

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
database and the four-state simulation). The run of record took about two
and a half hours at 6 threads on a shared machine. The stages and their
targets are described in [flow/README.rst](flow/README.rst).

`make views` writes the hand-off views into
`build/flow/results/asap7/tornio_pdec/p32/views/` (see Release 1.0 above).
The IR reports are under `build/signoff-runs/func/ir` and
`build/signoff-runs/shift/ir`, and short excerpts of the run of record are
in [runs/excerpts/record_signoff.txt](runs/excerpts/record_signoff.txt).
