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
`make signoff` from a clean checkout at commit ca378a1
([runs/signoff_ca378a1.rst](runs/signoff_ca378a1.rst)). Its verdict is
`SIGNOFF OPEN` with 27 checks passed: only the mutant bar is open (24 of 30
caught, 26 needed), on its row in `signoff/pending`. Worst setup +3.5 ps
(func, SS), worst hold +9.9 ps (func, FF), clock slew 34.0 ps, port skew
37.2 ps, IR drop VDD 1.69% / VSS 2.02% (peak decode) and 0.65% / 0.83%
(shift), router and DRC violations 0, LVS pass, every own check passed. The
table below still gives the figures of the earlier run at e7bf040; the run
record at ca378a1 has the current ones. The layout picture is of the run at
ca378a1.

## Targets and measured figures

Figures are from the whole run at e7bf040 (P = 32) unless the run column
names another.

| target | specification | measured | run |
|---|---|---|---|
| setup, func and capture | met at SS, TT and FF with 5% OCV and 30 ps | -6.1 ps at SS (8 of 15,484 endpoints, missed), +141.5 at TT, +201.5 at FF | e7bf040, sign-off |
| hold, func and capture | met at SS, TT and FF | +22.8 ps at SS, +19.6 at TT, +8.9 at FF | e7bf040, sign-off |
| setup and hold, shift | met at SS, TT and FF | setup +151.6 ps at SS (TT +807.2, FF +1,148.5); hold +26.1 / +19.6 / +8.9 ps | e7bf040, sign-off |
| slew, capacitance, fanout | within the kit's and the SDC's limits | 64 pins over the slew limit at SS, worst 354.6 ps (missed); capacitance and fanout met | e7bf040, sign-off |
| clock slew | at most 60 ps at TT | 66.2 ps on 13 of 6,848 pins (missed) | e7bf040, sign-off |
| port skew | port registers within 50 ps of the mean | 80.6 ps at SS on 1 of 422 (missed) | e7bf040, sign-off |
| cells | about 50,000 (limit 100,000) | 51,795 at synthesis; 59,118 placed with the trees, hold buffers and taps | e7bf040 |
| throughput, first pass, N = 1,024 | at most 2,400 cycles | 1,829 cycles | e7bf040, bench |
| throughput, budget spent, N = 1,024 | at most 21,600 cycles | 12,481 cycles | e7bf040, bench |
| outline | 1.25:1 at 48% utilization; die at most 34,066 um2 | 206.496 x 164.970 um (34,065.6 um2, 1.252:1), 50.7% routed | e7bf040 |
| SLVT share | at most 35% of cells | 9.77% (5,777 of 59,118 cells) | own final check, e7bf040 |
| shift group spacing | at least 400 ps at every corner | SS 777.6 / 692.9 / 713.1 ps, TT 578.0 / 519.9 / 542.7 ps, FF 472.5 / 427.8 / 449.7 ps between groups 0-1, 1-2, 2-3 | own final check, e7bf040 |
| group shares | none over 27% of scan flops | 25.3, 24.8, 24.7, 25.2% | own floorplan check, e7bf040 |
| chain lengths | within 5% | 423 to 434 cells (2.6%) | own final check, e7bf040 |
| hold buffers | under 8% of cell area | 6.77% (523.9 um2: 4.65% func, 2.12% scan paths) | own final check, e7bf040 |
| static IR drop | at most 3% a rail at 1.25 times the power | peak decode (30.2 mW): VDD 1.70%, VSS 2.01%; shift (13.1 mW): VDD 0.65%, VSS 0.83% (limit 2.4% at the workload power) | e7bf040, sign-off |
| M7 reservation | a third of the tracks, no block wire on them | 1,056 of 3,119 tracks (33.9%), no block wire on them | own final check, e7bf040 |
| routing, DRC, LVS | M1 to M7 for signals, clean | 0 router violations, 0 DRC violations, LVS pass | e7bf040, sign-off |
| gate-level bench | every run passes on the synthesized and final netlists | 24 of 24 | e7bf040, sign-off |
| scan shift through every chain | every bit out as shifted in | 16 of 16 chains, 6,844 cells (on the final netlist of e7bf040, run after it with the plain-flop models added) | own shift simulation |
| four-state | no control output unknown after reset | 9 of 9 | own check, e7bf040 |
| coverage | 90% of lines and branches | 100% lines, 99.8% branches | e7bf040, sign-off |
| mutants | 26 of 30, 14 of 20 control | 24 of 30 (missed, listed), 17 of 20 | e7bf040, sign-off |

Each run is recorded under [runs/](runs/), with the table of stages in
[runs/README.rst](runs/README.rst).

## Release 1.0

Release 1.0 is **not cut**. The release needs one uninterrupted `make
signoff` at the release commit with nothing open, and then `signoff run
signoff/tornio_pdec.toml --release`. No whole run has been clean, and the
mutant row stays open even when the rest passes, so `--release` was not
run. The figures above are the candidate's.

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

On the database of e7bf040 `make views-check` passed 67 read-backs in
the run. Its two shift model comparisons did not finish, because the flat
timing query on `scan_en`, which selects the group clocks, had not ended
after 30 minutes. The check now leaves the clock select inputs out, as the
models do, and run again so on that database the models were within 18 ps
of flat timing: func 9.2 ps at SS and 8.1 ps at FF in the run, shift 13.3
ps at SS and 12.4 ps at FF after it. The models carry no derates, so the
top level must keep the 5% OCV margin itself. How to use the views is in
the integration notes ([doc/integration.rst](doc/integration.rst)).

## Status

RTL freeze is declared: the RTL of the SLVT shift delay line is frozen, and
the outline that it gave at 48% utilization (core 199.584 x 159.570 um, die
206.496 x 164.970 um) is fixed in `flow/setup.tcl` and is a locked goal
(die area at most 34,066 um2). The arithmetic is in the specification,
section Floorplan. One RTL change came after the freeze, for a failing
gate-level test (review row 22): the mask RAM's port is held shut for four
`clk` cycles after a shift, by four plain flops that stay off the chains.

Closed, with the records in runs/ and rows 17 to 22 of the design review:

- shift hold on the chain hop from the ring segment (ring tree balanced with
  group 0 in shift);
- the scan-out slew and RSZ-3006 (U-shaped chains, `repair_design` after
  the stitch and at global route);
- shift group spacing at FF: 472.5, 427.8 and 449.7 ps in the run at
  e7bf040 with the stagger targets of 445, 465 and 510 ps;
- the gate-level shift run and the shift workload's power and IR (review row
  22);
- the ECO stage's 790,000 router violations, and its stops with DRT-1231: a
  stopped pass now runs again with the named pins' nets rerouted, which
  routed clean on the databases of 6660f63 and e7bf040;
- `runs/signoff.csv` is written by `make signoff --record`;
- CI stitches the chains, so `signoff --early` judges the scan exceptions.

Open:

- setup at SS (-6.1 ps on 8 endpoints) and 64 slew misses in the run at
  e7bf040. Its ECO stage dropped both passes on DRT-1231. The ECO stage on
  main, run on that run's routed database, routed its repairs with 0
  violations and gave +2.55 ps and 0 slew misses by its own extraction.
  Sign-off has not judged that database.
- the clocks in the run at e7bf040 (port skew 80.6 ps, clock slew 66.2 ps
  at TT). The tree repair had moved a port register onto a 165 um trunk
  net. On main it takes only nets of at most 16 sinks within 60 um and
  places a register that still misses beside a better net; on that run's
  tree the largest port-register error at placement fell from 79.7 to 33.2
  ps. Not yet through a whole run.
- mutants: 24 of 30 caught against 26 needed, on its row in
  `signoff/pending`. The six survivors change no output at the ports, not
  even a beat's cycle ([runs/mutants.rst](runs/mutants.rst)).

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
database and the four-state simulation). The whole run at e7bf040 took
about three hours at 6 threads on a shared machine. The stages and their
targets are described in [flow/README.rst](flow/README.rst).

`make views` writes the hand-off views into
`build/flow/results/asap7/tornio_pdec/p32/views/` (see Release 1.0 above).
The IR reports are under `build/signoff-runs/func/ir` and
`build/signoff-runs/shift/ir`, and short excerpts of the run of record are
in [runs/excerpts/record_signoff.txt](runs/excerpts/record_signoff.txt).
