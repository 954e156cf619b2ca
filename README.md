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

The design is **not signed off**. The RTL is frozen and the whole flow runs
from a clean checkout to GDS with `make signoff`. The last such run (the
clean rebuild, [runs/signoff_clean.rst](runs/signoff_clean.rst)) passes
setup and hold in func and capture at every corner, DRC, LVS, IR drop,
power, gate-level simulation and equivalence, and fails a short list of
items that stand in [signoff/pending](signoff/pending) with their figures.

## Targets and measured figures

Figures are from the clean rebuild (`make signoff` on a fresh clone, P = 32)
unless the run column names another.

| target | specification | measured | run |
|---|---|---|---|
| setup, func and capture | met at SS with 5% OCV and 30 ps | +4.3 ps at SS (TT +139.2, FF +206.0), TNS 0 | clean rebuild, sign-off |
| hold, func and capture | met at SS and FF with 8 ps | +18.8 ps at SS, +1.2 ps at FF | clean rebuild, sign-off |
| setup and hold, shift | met at SS and FF | setup +6.8 ps at SS; hold -56.1 ps at SS and -17.9 ps at FF on one endpoint (missed, listed) | clean rebuild, sign-off |
| cells | about 50,000 (limit 100,000) | 51,944 at synthesis; 58,828 placed with the clock trees, 3,538 hold buffers and taps | clean rebuild |
| throughput, first pass, N = 1,024 | at most 2,400 cycles | 1,829 cycles | bench `first_pass` |
| throughput, budget spent, N = 1,024 | at most 21,600 cycles | 12,481 cycles | bench `workload` |
| outline | 1.25:1 at 48% utilization | 206.496 x 164.970 um die (1.252:1), 50.6% routed (cells, taps and macros, no fill) | RTL freeze, clean rebuild |
| SLVT share | at most 35% of cells | 7.8% (4,597 of 58,828 cells) | own final check, clean rebuild |
| shift group spacing | at least 400 ps at every corner | SS 739 / 626 / 583 ps, TT 547 / 470 / 444 ps, FF 446 / 386 / 369 ps between groups 0-1, 1-2, 2-3 (missed at FF, listed) | own final check, clean rebuild |
| group shares | none over 27% of scan flops | 25.3, 24.7, 24.7, 25.2% | own final check, clean rebuild |
| chain lengths | within 5% | 423 to 434 cells (2.6%) | own final check, clean rebuild |
| hold buffers | under 8% of cell area | 6.3% (483 um2: 4.1% func, 2.1% scan paths) | own final check, clean rebuild |
| static IR drop | at most 3% a rail at 1.25 times the power | peak decode (30.4 mW): VDD 1.54%, VSS 1.82%; shift (13.1 mW): VDD 0.60%, VSS 1.14%; limit 2.4% at the workload power | clean rebuild, sign-off |
| M7 reservation | a third of the tracks, no block wire on them | 1,056 of 3,119 tracks (33.9%), no block wire on them | own final check, clean rebuild |
| routing, DRC, LVS | M1 to M7 for signals, clean | 0 router violations, 0 DRC violations, LVS pass | clean rebuild, sign-off |
| coverage | 90% of lines and branches | 100% lines, 99.8% branches | `make bench` in CI |
| mutants | 26 of 30, 14 of 20 control | 24 of 30 (missed, listed), 15 of 20 | `make mutants` in CI |

Each run is recorded under [runs/](runs/), with the table of stages in
[runs/README.rst](runs/README.rst).

## Status

RTL freeze is declared: the RTL of the SLVT shift delay line is frozen, and
the outline that it gave at 48% utilization (core 199.584 x 159.570 um, die
206.496 x 164.970 um) is fixed in `flow/setup.tcl`. The arithmetic is in the
specification, section Floorplan. A later RTL change needs a reason from a
report, a review or a failing test.

Closed: the specification, interface and review table; the bit-exact model
and its vectors; the RTL; the twelve-run testbench with 100% line and 99.8%
branch coverage in CI; the constraints of the three modes; the floorplan,
scan chains (16, placed and ordered along the clock leaves), clock trees with
the macro clock lead, routing, ECO stage, fill, GDS and hand-off views, all
driven by `make signoff`; the project's own final checks and the shift
simulation through every chain.

Open, each in `signoff/pending` with its figure:

- shift hold: one endpoint, the chain hop from the ring segment to the first
  clk flop, misses by 56.1 ps at SS, 28.8 ps at TT and 17.9 ps at FF. The
  flow now puts five delay cells on that hop, not yet in a routed run.
- slew: 113 pins over the limit at SS (worst 593 ps at a scan-out buffer
  input, limit 320 ps), long wires from chain tails. `repair_design` at
  global route stopped with RSZ-3006 on this tree, so it is not in the flow,
  and the ECO stage does not repair slew yet.
- clock slew at TT: 88.6 ps on 14 of 6,844 register clock pins (limit 60 ps).
- port skew in func and capture at SS: 54.7 ps on 58 of 419 port registers
  (limit 50 ps), the LLR input registers clocked late.
- shift group spacing at FF: 386 and 369 ps between groups 1-2 and 2-3
  (own final check; SS and TT pass).
- mutants: 24 of 30 caught against 26 needed (the six survivors change no
  output at the ports; the testbench guide gives the reasons).
- record: `runs/signoff.csv` is written by the next `make signoff`, which now
  runs with `--record`.
- the placed database of the CI flow has no scan chains, so the two scan
  exception items of `signoff --early` stand in `signoff/pending`.
- the ECO stage's repairs are off by default: its incremental detailed route
  on a routed database reported about 790,000 violations for four rerouted
  nets, so the stage reports failing endpoints and keeps the routing.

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
| `make ci-flow` | synthesis through global placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |
| `make early` | `signoff run ... --early` on the placed database |
| `make checks` | the floorplan and scan targets on the placed database |
| `make fourstate` | a four-state Icarus simulation in which no control output is unknown after reset |

## Building and sign-off

`make signoff` rebuilds everything from a clean checkout to GDS and runs
sign-off: synthesis, floorplan, placement, scan stitching, clock trees, global
and detailed routing, the ECO stage, fill, the final views and GDS, then
`signoff run signoff/tornio_pdec.toml` (every check, peak-decode workload),
`signoff run signoff/tornio_pdec_shift.toml --only power,ir` (the shift
workload), and the own checks (`checks/final.tcl`, `checks/shift_sim.sh`,
the chain trace, the floorplan check on the final database and the
four-state simulation). It takes about three hours on 8 threads. The stages
and their targets are described in [flow/README.rst](flow/README.rst).

The hand-off views are in `build/flow/results/asap7/tornio_pdec/p32/`:
`6_final.gds`, `6_final.v`, `6_final.def`, `6_final.spef`, the scan chain
definition `tornio_pdec.chains`, and under `views/` the abstract LEF, a timing
model for SS and for FF (each written in a session of its own, from the
constraints without the port driver) and the func SDC. The IR reports are
under `build/signoff-runs/func/ir` and `build/signoff-runs/shift/ir`.
