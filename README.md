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

The design is **not signed off**. Sign-off gives `SIGNOFF OPEN` for every
release, and only the mutant rows of `signoff/pending` are open (24 of 30
mutants caught, 26 needed). Every other check of sign-off, the views
read-back and every own check pass. Release 1.0 is commit eafa59c, built as
in the run of record at d91177d. Release 1.1 is commit fadd9a0 and adds the
register `FLIP_LIMIT` by an ECO on the routed database of release 1.0.
Release 1.2 is commit 715aee9 and adds 96 clusters of spare cells by an
ECO on the routed database of release 1.1, so that a later fix can be made
in metal alone. Release 1.3 is commit b867960 and adds the sticky flag
`ERROR.crc_fail` by a metal-only change on the routed database of release
1.2, built from 13 of its spares. One uninterrupted `make signoff` at
16e8fad built and signed off all four releases in 5 h 56 min, with each
final database equal byte for byte to its earlier run
([runs/signoff_16e8fad.rst](runs/signoff_16e8fad.rst)).

## Targets and measured figures

Each column comes from one uninterrupted `make signoff` from a clean
checkout (P = 32), which runs sign-off, the shift workload's power and IR,
the views read-back and the own checks. "Passed" marks a check that passed
in that run without a recorded figure.

| target | specification | release 1.0 (run of record, d91177d) | release 1.1 (whole run at fadd9a0) | release 1.2 (spare ECO, stage by stage on the 1.1 database) | release 1.3 (CRC flag ECO, stage by stage on the 1.2 database; the same database in the whole run at 16e8fad) | check |
|---|---|---|---|---|---|---|
| setup, func and capture | met at SS, TT and FF with 5% OCV and 30 ps | +5.8 ps at SS, +144.6 at TT, +197.9 at FF | +13.3 ps at SS, +144.3 at TT, +198.1 at FF | +13.0 ps at SS, +144.6 at TT, +197.9 at FF | +13.0 ps at SS, +144.6 at TT, +197.6 at FF | sign-off |
| hold, func and capture | met at SS, TT and FF | +16.4 ps at SS, +15.3 at TT, +9.5 at FF | +16.1 ps at SS, +15.0 at TT, +10.1 at FF | +16.0 ps at SS, +14.9 at TT, +10.1 at FF | +16.0 ps at SS, +14.9 at TT, +10.1 at FF | sign-off |
| setup, shift | met at SS, TT and FF | +188.4 ps at SS, +827.1 at TT, +1,156.6 at FF | +188.7 ps at SS, +827.4 at TT, +1,156.8 at FF | +188.0 ps at SS, +826.9 at TT, +1,156.4 at FF | +188.0 ps at SS, +826.9 at TT, +1,156.4 at FF | sign-off |
| hold, shift | met at SS, TT and FF | +22.3 ps at SS, +19.9 at TT, +10.7 at FF | as release 1.0 | +22.4 ps at SS, +19.9 at TT, +10.7 at FF | +22.4 ps at SS, +19.9 at TT, +10.7 at FF | sign-off |
| slew, capacitance, fanout | within the kit's and the SDC's limits | no pin over a limit, worst slew 316.4 ps at SS (limit 320) | passed | passed | passed | sign-off |
| clock slew | at most 60 ps at TT | 35.2 ps | passed | passed | 35.2 ps | sign-off |
| port skew | port registers within 50 ps of the mean | 27.8 ps at SS, 0 of 422 port registers over | passed | passed | 27.7 ps at SS, 0 of 422 over | sign-off |
| cells | about 50,000 (limit 100,000) | 51,795 at synthesis, 57,329 placed with the trees, hold buffers and taps (7,608.6 um2) | 52,260 at synthesis, 57,388 placed (7,616.9 um2) | 58,828 placed (7,794.7 um2), 1,440 of them spares | 58,828 placed (7,794.7 um2), 13 spares used | sign-off |
| frozen release database | the ECO's goals: 0 moved, at most 120 added |  | 59 added (58 by the patch, 1 buffer by the ECO stage), 1 resized, 0 moved, 0 removed, 188 nets rerouted, pins, pin order, outline and placement unchanged | 1,440 added (exactly the plan), 0 moved, 0 removed, 0 resized, 778 nets rerouted, pins, pin order, outline and placement unchanged | 0 added, removed, moved or resized, 30 nets rerouted, pins, pin order, outline and base layers unchanged | sign-off |
| throughput, first pass, N = 1,024 | at most 2,400 cycles | 1,829 cycles | 1,829 cycles | 1,829 cycles | 1,829 cycles | sign-off bench |
| throughput, budget spent, N = 1,024 | at most 21,600 cycles | 12,481 cycles | 12,481 cycles | 12,481 cycles | 12,481 cycles | sign-off bench |
| throughput at `FLIP_LIMIT` 0 and 2, N = 1,024, every attempt failing | at most 2,400 and 7,200 cycles |  | 1,829 and 4,540 cycles | 1,829 and 4,540 cycles | 1,829 and 4,540 cycles | sign-off bench |
| outline | 1.25:1 at 48% utilization, die at most 34,066 um2 | 206.496 x 164.970 um (34,065.6 um2, 1.252:1), 50.3% after routing | outline unchanged | outline unchanged | outline unchanged | sign-off, own final check |
| SLVT share | at most 35% of cells | 9.91% | 9.90% | 9.66% with the spares counted | 9.66% | own final check |
| shift group spacing | at least 400 ps at every corner | groups 0-1 / 1-2 / 2-3: SS 732.9 / 696.7 / 718.1 ps, TT 544.8 / 522.4 / 545.9, FF 445.3 / 429.6 / 452.0 | as release 1.0 | as release 1.0 | as release 1.0 | own final check |
| group shares | none over 27% of scan flops | 25.32, 24.78, 24.72, 25.18% | largest 25.36% | largest 25.36%, spare flops left out | largest 25.36% | own floorplan and final checks |
| chain lengths | within 5% | 423 to 434 cells (2.60%) | 423 to 437 cells (3.31%), chains 0 and 7 four cells longer | as release 1.1 | 423 to 438 cells (3.55%), chain 0 one cell longer | own final check |
| clock trees, func at SS (specification, section Clock trees) | insertion at most 600 ps, skew at most 100 ps a group, group means within 40 ps | insertion 376.7 ps, skew 95.5 ps, means 323.0 / 328.7 / 314.4 / 301.6 ps, 27.0 ps apart | insertion and skew as release 1.0, means passed | as release 1.1 | as release 1.2 to 0.1 ps | own final check |
| macro clock lead at FF (same plan) | each macro clock pin 50 ps ahead of the mean flop arrival, within 40 ps | 17.5 to 69.7 ps | passed | 17.5 to 69.7 ps | 17.5 to 69.7 ps | own final check |
| hold buffers | under 8% of cell area | 5.17% (2.68% on func paths, 2.49% on scan paths) | 5.16% (2.68%, 2.49%) | 5.05% with the spares counted (2.61%, 2.43%) | 5.05% (2.61%, 2.43%) | own final check |
| static IR drop | at most 3% a rail at 1.25 times the power (2.4% at the workload power) | peak decode (30.12 mW) VDD 1.83%, VSS 2.00%, shift with random fill (12.93 mW) VDD 0.67%, VSS 0.82% | peak decode (30.13 mW) VDD 1.83%, VSS 2.00%, shift (12.94 mW) VDD 0.67%, VSS 0.82% | peak decode (30.13 mW) VDD 1.83%, VSS 2.00%, shift (12.94 mW) VDD 0.67%, VSS 0.82% | peak decode (30.13 mW) VDD 1.83%, VSS 2.00%, shift (12.94 mW) VDD 0.67%, VSS 0.82% | sign-off |
| M7 reservation | a third of the tracks, no block wire on them | 1,056 of 3,119 tracks (33.9%), no block wire on them | 1,056 of 3,119 tracks | 1,056 of 3,119 tracks, no block wire on them | 1,056 of 3,119 tracks, no block wire on them | own final check |
| routing, DRC, LVS | M1 to M7 for signals, clean | 0 router violations, 0 DRC violations (258 rules, on the 72 of 357 windows that the deck draws), LVS pass | 0 router and 0 DRC violations on the default draw, LVS pass | 0 router and 0 DRC violations on the default draw, LVS pass | 0 router and 0 DRC violations on the default draw, LVS pass | sign-off |
| equivalence | netlists equal to the RTL | proved | proved against the patched RTL | proved against release 1.1's RTL | proved against the patched RTL, 6,876 registers | sign-off |
| gate-level bench | every run passes on the synthesized and final netlists | 24 of 24 | 24 of 24 | passed | 24 of 24 | sign-off |
| views read-back | every model within 18 ps of flat timing | 77 of 77, largest difference 15.6 ps | 77 of 77, largest difference 16.0 ps | 77 of 77, largest difference 15.4 ps | 77 of 77, largest difference 15.6 ps | `make views-check` |
| scan shift through every chain | every bit out as shifted in | 16 of 16 chains, 6,844 cells | 16 of 16 chains, 6,852 scan flops | 16 of 16 chains, 6,852 scan flops | 16 of 16 chains, 6,853 scan flops | own shift simulation |
| four-state | no control output unknown after reset | 9 of 9 | 9 of 9 on the patched RTL | 9 of 9 on release 1.1's RTL | 9 of 9 on the patched RTL | own check |
| coverage | 90% of lines and branches | 100% lines, 99.8% branches | passed | passed | passed | sign-off |
| mutants | 26 of 30, 14 of 20 control | 24 of 30 (**missed**, listed), 17 of 20 | 24 of 30 (**missed**), 17 of 20, the same draw and survivors | 24 of 30 (**missed**), 17 of 20, the same draw and survivors | 24 of 30 (**missed**), 17 of 20, the same draw and survivors | sign-off |

The whole runs at eafa59c and fadd9a0 repeated every release 1.0 figure.
Every run and the release history are in [runs/README.rst](runs/README.rst).

## Releases

| release | commit | verdict | what changed | run record |
|---|---|---|---|---|
| 1.0 | eafa59c | `SIGNOFF OPEN`, 27 passed, not signed off | first release, the flow of the run of record at d91177d (repeated at eafa59c and fadd9a0) | [signoff_d91177d.rst](runs/signoff_d91177d.rst), [signoff_eafa59c.rst](runs/signoff_eafa59c.rst) |
| 1.1 | fadd9a0 | `SIGNOFF OPEN`, 28 passed, not signed off | register `FLIP_LIMIT` (index `0x06`, reset value 8) bounds the flip attempts, made as an ECO on the routed database of release 1.0 | [eco_flip_limit.rst](runs/eco_flip_limit.rst), [signoff_fadd9a0.rst](runs/signoff_fadd9a0.rst) |
| 1.2 | 715aee9 | `SIGNOFF OPEN`, 28 passed, not signed off | 1,440 spare cells in 96 clusters (2.33% of the logic area, every cell within 15.8 um of each kind), placed, tied and routed on the database of release 1.1 with no cell moved, function unchanged | [eco_spares.rst](runs/eco_spares.rst), [signoff_715aee9.rst](runs/signoff_715aee9.rst) |
| 1.3 | b867960 | `SIGNOFF OPEN`, 29 passed, not signed off | `ERROR.crc_fail` (bit 1 of index `0x02`), set by a failed codeword and cleared by writing 1, from 12 spare gates and one spare flop, wires and vias only, on the database of release 1.2 | [eco_crc_flag.rst](runs/eco_crc_flag.rst), [signoff_16e8fad.rst](runs/signoff_16e8fad.rst) |

`signoff run --release` was not run for any release, because its bars
allow nothing open. The release 1.2 column comes from the ECO run stage by
stage on release 1.1's final database; the whole runs at 715aee9 and
16e8fad built the same database (MD5 b57d84fdded0e890b8e4561abed3010e).
The release 1.3 column comes from its stage-by-stage run on that database;
the whole run at 16e8fad built the same release 1.3 database (MD5
679f55e486778ad3facd29dc702832d1), and its sign-off report repeated every
figure but a simulation time.

## Open items and known weaknesses

Open, one row each in `signoff/pending`:

- Mutants of release 1.0: 24 of 30 caught, 26 needed. The six survivors
  change no output at the ports. Four attempts are recorded in
  [runs/mutants.rst](runs/mutants.rst) and the release 1.0 section of
  [runs/signoff_d91177d.rst](runs/signoff_d91177d.rst).
- Mutants of release 1.1: the same draw and survivors. None falls in the
  logic that the ECO adds, which only the bench's own tests and three
  hand-made RTL faults exercise.
- Mutants of release 1.2: the same draw and survivors as release 1.1, whose
  RTL it keeps.
- Mutants of release 1.3: the same draw and survivors as release 1.2. None
  falls in the flag, whose logic the bench's `crc_fail` run and three
  hand-made faults exercise (sign-off's faults check, 3 of 3 caught).

The whole run at 16e8fad with four releases took 5 h 56 min, more than
the 5 h 30 min wanted. `make signoff` waits for each release's sign-off
before the next step, so release 1.3's build started 21 min after it
could have; that change to the Makefile has not been made or run
([runs/signoff_16e8fad.rst](runs/signoff_16e8fad.rst), section Parts and
their times).

Known weaknesses, not limits of the specification (full text in
[runs/README.rst](runs/README.rst)):

- Setup at SS has 5.8 ps of margin in release 1.0 and 13.3 ps in release
  1.1, and hold at FF 9.5 ps and 10.1 ps. A top level that times the block
  flat should check hold inside it again.
- In release 1.0 the ECO stage's setup repair ended at +15.9 ps by its own
  estimate and read +5.8 ps extracted ([runs/eco_gap.rst](runs/eco_gap.rst)).
  Trial O works round it, but it is not the release 1.0 flow.
- Sign-off's DRC deck judges 72 of the die's 357 windows a run, and it does
  not judge the markers of 17 rules that stock blocks break too. Twelve more
  draws judged 225 windows in all with 0 violations, and 132 windows were
  not judged ([runs/drc_seeds.rst](runs/drc_seeds.rst)).
- With the derates applied, the shift spacing at TT and FF falls below
  400 ps. The specification's bound is on the nominal arrivals.
- Results repeat only at the same thread count (see Building and sign-off).
- A spare at the 18 um limit costs about 55 ps at SS when a gate is
  inserted into a net, so it suits only paths with that much slack
  (`eco/spares/plan.rst`). Release 1.3's longest new leg is 15.6 um, on a
  path with over 160 ps of slack.
- The bench's test of a failure and a clearing write in one cycle assumes
  that a read and a write whose ring requests end on the same edge act in
  the same `clk` cycle, which the interface does not state, and it holds
  only at the signed-off period (testbench guide).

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
| `make crc-model-test` | the CRC flag ECO's copy of the model, patched again, and its own tests |
| `make crc-bench` | `signoff run signoff/tornio_pdec_crc_flag.toml --only design,bench,coverage` on that copy |
| `make ci-flow` | synthesis through global placement and the scan chains stitched by location, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |
| `make early` | `signoff run ... --early` on the stitched placed database, which also judges the scan exceptions |
| `make checks` | the floorplan and scan targets on the stitched placed database |
| `make fourstate` | a four-state Icarus simulation in which no control output is unknown after reset |

## Building and sign-off

`make signoff` rebuilds release 1.0 from a clean checkout through synthesis,
floorplan, placement, scan stitching, clock trees, the shift stagger, global
and detailed routing, the ECO stage, fill, the final database, GDS and the
hand-off views. It then runs `signoff run signoff/tornio_pdec.toml --record`
(every check, peak-decode workload), `signoff run
signoff/tornio_pdec_shift.toml --only power,ir` (shift workload),
`make views-check` and the own checks (`checks/final.tcl`,
`checks/shift_sim.sh`, the chain trace, the floorplan check on the final
database and the four-state simulation). Then `make eco-signoff` does the
same for release 1.1, `make spares-signoff` for release 1.2, whose own
checks add the spare check (`checks/spares.tcl`) and its runs on two bad
databases, and `make crc-signoff` for release 1.3, whose sign-off also
plants the three hand-made faults of the flag. Each release's sign-off runs
in the background beside the next release's build, and release 1.3's starts
as soon as it is built, with each output in `build/signoff-logs/`. The
stages and their targets are described in
[flow/README.rst](flow/README.rst).

OpenROAD's results repeat exactly only at the same thread count, so you
must keep the default when you compare a run with the run of record
(`make signoff THREADS=12`). The run of record took 2 h 46 min, and the
whole run at 715aee9, releases 1.0 to 1.2, took 4 h 30 min, and the whole
run at 16e8fad, releases 1.0 to 1.3, took 5 h 56 min.

| target | result |
|---|---|
| `make views` | views of release 1.0 in `build/flow/results/asap7/tornio_pdec/p32/views/`, then those of release 1.1 |
| `make eco-layout` | the ECO's database in `build/flow/results/asap7/tornio_pdec/flip_limit/` |
| `make eco-views` | the ECO's views in `views/` beside it |
| `make eco-signoff` | both sign-off runs of the ECO, its views read-back and its own checks |
| `make spares-layout` | the spare cell ECO's database in `build/flow/results/asap7/tornio_pdec/spares/` |
| `make spares-views` | its views and the spare list `views/tornio_pdec_spares.csv` |
| `make spares-signoff` | both sign-off runs of release 1.2, its views read-back and its own checks |
| `make crc-plan` | the CRC flag's connections and chain hop on release 1.2's database, printed without routing |
| `make crc-layout` | the CRC flag ECO's database in `build/flow/results/asap7/tornio_pdec/crc_flag/` |
| `make crc-views` | its views and the spare list with the used spares marked |
| `make crc-signoff` | both sign-off runs of release 1.3, its views read-back and its own checks |

The IR reports are under `build/signoff-runs/{func,shift}/ir`, and the
ECOs' under `build/signoff-runs/{eco,spares,crc}-{func,shift}/ir`. The integration notes
([doc/integration.rst](doc/integration.rst)) explain how to use the views.
`runs/excerpt.sh` writes short excerpts of a run, with IR drop per rail and
the worst instances of both workloads, for the run of record
([signoff_d91177d.txt](runs/excerpts/signoff_d91177d.txt)), the run at
fadd9a0 ([signoff_fadd9a0.txt](runs/excerpts/signoff_fadd9a0.txt)) and the
run at 715aee9 with each release's part and final database MD5
([signoff_715aee9.txt](runs/excerpts/signoff_715aee9.txt)) and the run at
16e8fad with all four releases
([signoff_16e8fad.txt](runs/excerpts/signoff_16e8fad.txt)).
