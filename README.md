# Tornio-PDEC

Tornio-PDEC is a dynamic SC-flip polar decoder for one channel of a 5G NR
URLLC baseband. It decodes codewords of N = 128 to 1,024 bits whose
information bits end in a CRC-11 or CRC-24C, by successive cancellation with
min-sum updates, and retries a failed codeword with up to eight flip attempts
taken from a sorted list of one- and two-position flip sets. The register
`FLIP_LIMIT` lowers that bound, and the sticky flag `ERROR.crc_fail` records
a failed codeword. The block is one flat level, `tornio_pdec`, in ASAP7 at a
1.0 GHz core clock, with about 50,000 standard cells, 12 SRAM macros, 97
clusters of spare cells and full scan in four staggered shift-clock groups.

![Routed design](runs/layout.png)

The design is **not signed off**. Release 1.4 is the shipping release:
the function of release 1.3, laid out afresh from the RTL by the flow on
main. One uninterrupted `make signoff` from a clean checkout at 29cddd7
built it and ran every check, and exited with status 0. Sign-off gives
`SIGNOFF OPEN`, and only the mutant row of `signoff/pending` is open (24 of
30 mutants caught, 26 needed). Every other check of sign-off, the views
read-back and every own check pass
([runs/signoff_29cddd7.rst](runs/signoff_29cddd7.rst)).

## Targets and measured figures

The figures come from the whole run at 29cddd7 (P = 32). "Passed" marks a
check that passed without a recorded figure.

| target | specification | release 1.4 | check |
|---|---|---|---|
| setup, func and capture | met at SS, TT and FF with 5% OCV and 30 ps | +9.2 ps at SS, +131.0 at TT, +195.0 at FF | sign-off |
| hold, func and capture | met at SS, TT and FF | +10.8 ps at SS, +15.4 at TT, +9.7 at FF | sign-off |
| setup, shift | met at SS, TT and FF | +98.5 ps at SS, +765.3 at TT, +1,118.9 at FF | sign-off |
| hold, shift | met at SS, TT and FF | +19.1 ps at SS, +15.9 at TT, +11.3 at FF | sign-off |
| slew, capacitance, fanout | within the kit's and the SDC's limits | passed | sign-off |
| clock slew | at most 60 ps at TT | 49.1 ps | sign-off |
| port skew | port registers within 50 ps of the mean | 43.6 ps at SS, 40.7 at TT, 39.9 at FF, 0 of 423 port registers over | sign-off |
| cells | about 50,000 (limit 100,000) | 51,301 at synthesis, 58,807 placed with the trees, hold buffers, taps and 1,455 spares (7,728.6 um2) | sign-off |
| throughput, first pass, N = 1,024 | at most 2,400 cycles | 1,829 cycles | sign-off bench |
| throughput, budget spent, N = 1,024 | at most 21,600 cycles | 12,481 cycles | sign-off bench |
| throughput at `FLIP_LIMIT` 0 and 2, N = 1,024, every attempt failing | at most 2,400 and 7,200 cycles | 1,829 and 4,540 cycles | sign-off bench |
| outline | 1.25:1 at 48% utilization, die at most 34,066 um2 | 206.496 x 164.970 um (34,065.6 um2, 1.252:1), 50.6% after routing | sign-off, own final check |
| SLVT share | at most 35% of cells | 8.30% (4,882 of 58,807 cells) | own final check |
| shift group spacing | at least 400 ps at every corner | groups 0-1 / 1-2 / 2-3: SS 784.5 / 701.8 / 667.7 ps, TT 582.8 / 529.4 / 508.9, FF 476.5 / 436.9 / 422.0 | own final check |
| group shares | none over 27% of scan flops | 25.38% largest (1,739 / 1,697 / 1,693 / 1,724 of 6,853 scan flops) | own floorplan and final checks |
| chain lengths | within 5% | 423 to 435 cells (2.84%) | own final check |
| clock trees, func at SS (specification, section Clock trees) | insertion at most 600 ps, skew at most 100 ps a group, group means within 40 ps; macro clock pins 50 ps ahead of the mean at FF within 40 ps | insertion 408.8 ps, skew 92.9 ps, means 359.7 / 365.2 / 349.9 / 343.8 ps, 21.4 ps apart; macro clock lead at FF 16.6 to 58.2 ps | own final check |
| hold buffers | under 8% of cell area | 5.48% (2.97% on func paths, 2.52% on scan paths) | own final check |
| static IR drop | at most 3% a rail at 1.25 times the power (2.4% at the workload power) | peak decode (30.19 mW) VDD 1.49%, VSS 1.37%; shift with random fill (12.86 mW) VDD 0.52%, VSS 0.56%; fed at the plan's 12 bumps | sign-off |
| M7 reservation | a third of the tracks, no block wire on them | 1,056 of 3,119 tracks (33.9%), no block wire on them | own final check |
| routing, DRC, LVS | M1 to M7 for signals, clean | 0 router and 0 DRC violations on the default draw, LVS pass | sign-off |
| equivalence | netlists equal to the RTL | proved | sign-off |
| gate-level bench | every run passes on the synthesized and final netlists | 24 of 24 | sign-off |
| hand-made faults of the CRC flag | each caught by the bench | 3 of 3 | sign-off |
| views read-back | every model within 18 ps of flat timing | 77 of 77, largest difference 10.0 ps | `make views-check` |
| scan shift through every chain | every bit out as shifted in | 16 of 16 chains, 6,853 scan flops | own shift simulation |
| chain ends | no functional port register at a chain end | 0 of 32 chain heads and tails | flow stage and own check |
| spare cells | every kind within 18 um of any cell | 97 clusters, 1,455 cells, farthest kind 16.39 um (limit 18) | own spare check |
| four-state | no control output unknown after reset | 9 of 9 | own check |
| coverage | 90% of lines and branches | 100% lines, 99.8% branches | sign-off |
| mutants | 26 of 30, 14 of 20 control | 24 of 30 (**missed**, listed), 17 of 20 | sign-off |

## Releases

| release | commit | verdict | what changed | run record |
|---|---|---|---|---|
| 1.0 | eafa59c | `SIGNOFF OPEN`, 27 passed | first release | [signoff_d91177d.rst](runs/signoff_d91177d.rst) |
| 1.1 | fadd9a0 | `SIGNOFF OPEN`, 28 passed | register `FLIP_LIMIT` (index `0x06`, reset value 8), as an ECO on the routed database of release 1.0 | [eco_flip_limit.rst](runs/eco_flip_limit.rst) |
| 1.2 | 715aee9 | `SIGNOFF OPEN`, 28 passed | 96 clusters of spare cells, as an ECO on the routed database of release 1.1 | [eco_spares.rst](runs/eco_spares.rst) |
| 1.3 | b867960 | `SIGNOFF OPEN`, 29 passed | `ERROR.crc_fail` (bit 1 of index `0x02`), as a metal-only change of 13 spares on the routed database of release 1.2 | [eco_crc_flag.rst](runs/eco_crc_flag.rst), [signoff_16e8fad.rst](runs/signoff_16e8fad.rst) |
| 1.4 | 29cddd7 | `SIGNOFF OPEN`, 27 passed (lock not applicable in a clean clone), not signed off | the function of release 1.3 from one RTL, laid out afresh with 97 spare clusters; IR on the plan's 12 bumps with a denser M8/M9 mesh; no functional port register at a chain end; port clock stage | [signoff_618fdd9.rst](runs/signoff_618fdd9.rst), [signoff_29cddd7.rst](runs/signoff_29cddd7.rst) |

Releases 1.0 to 1.3 were signed off under an IR analysis fed at 24 points,
twice the plan's bumps, and with an LLR input register
(`u_core.u_input_buffer.g_data[1].beat_slice[2]`) at a chain end, whose
port budget and skew the chain-end offset waived in func. Release 1.4
replaces them. The ECO scripts and patches of releases 1.1 to 1.3 stay in
`eco/` (the spare placement in `eco/spares/place.tcl` is now a stage of the
flow), with their sign-off configurations in `signoff/`. They run at
16e8fad, where `make signoff` built and signed off all four releases, and
not on main, whose RTL already holds their patches.

## Open items and known weaknesses

Open, one row in `signoff/pending`:

- Mutants: 24 of 30 caught, 26 needed (control draw 17 of 20). The six
  survivors change no output at the ports. Four attempts are recorded in
  [runs/mutants.rst](runs/mutants.rst).

Not yet run:

- `signoff run --release`, whose bars allow nothing open.

Known weaknesses, not limits of the specification:

- Setup at SS has 9.2 ps of margin and hold at FF 9.7 ps. A top
  level that times the block flat should check hold inside it again.
- Port skew at SS has 6.4 ps of margin (43.6 ps against 50), met only
  after the port clock stage's six SLVT swaps. By the own measurement
  (`runs/port_skew.tcl`), the latest LLR input register at SS is 38.0 ps
  from the mean of all `clk` flops and 49.7 ps from the mean of the port
  registers alone ([runs/signoff_29cddd7.rst](runs/signoff_29cddd7.rst)).
- The port clock stage works on a measure that agrees with sign-off only
  when the parasitics come from a SPEF read in a session of its own; an
  extraction in the same session gave clock arrivals about 170 ps earlier
  on the same database ([runs/signoff_618fdd9.rst](runs/signoff_618fdd9.rst)).
- The spare stage needed three retries after DRT-1231 on flop scan pins
  beside new spares, and allows four.
- Sign-off's DRC deck judges only some of the die's windows a run, and it
  does not judge the markers of 17 rules that stock blocks break too
  ([runs/drc_seeds.rst](runs/drc_seeds.rst) for the earlier layout).
- With the derates applied, the shift spacing at TT and FF falls below
  400 ps. The specification's bound is on the nominal arrivals.
- Results repeat only at the same thread count (see Building and sign-off).
- The bench's test of a failure and a clearing write in one cycle assumes
  that a read and a write whose ring requests end on the same edge act in
  the same `clk` cycle, and it holds only at the signed-off period
  (testbench guide).
- The IR figures of releases 1.0 to 1.3 were never measured at the plan's
  12 feed points. An own estimate on the CI placement
  ([runs/ir_estimate](runs/ir_estimate)) put the old grid's worst VDD drop
  1.5 times higher there than at the 24 points.

## Tools

The project needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, Yosys with `read_slang`, KLayout, Verilator 5, Icarus
Verilog 13, Python 3 with NumPy, ImageMagick's `convert` for the layout
picture, and the installed `signoff` command, which is the project's
sign-off. Only a `SIGNOFF PASS` from `signoff` counts as signed off.

## Testing

The test command is `make ci` (run by `.ci/run`). It runs, in turn:

| step | what it does |
|---|---|
| `make model-test` | the reference model's own tests and an up-to-date check of the vectors |
| `make bench` | `signoff run signoff/tornio_pdec.toml --only lock,design,bench,coverage` |
| `make mutants` | `signoff run ... --only mutants` |
| `make ci-flow` | synthesis through global placement and the scan chains stitched by location, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro, an unconnected supply or a functional port register at a chain end |
| `make early` | `signoff run ... --early` on the stitched placed database, which also judges the scan exceptions |
| `make checks` | the floorplan and scan targets on the stitched placed database, and the chain-end check on its list and on three bad lists |
| `make fourstate` | a four-state Icarus simulation in which no control output is unknown after reset |

## Building and sign-off

`make signoff` builds the release from a clean checkout through synthesis,
floorplan, placement, scan stitching, clock trees, the shift stagger, global
and detailed routing, the ECO stage, the spare cells, the port clock stage,
fill, the final database, GDS and the hand-off views. It then runs, each to
its end:

- `signoff run signoff/tornio_pdec.toml --record` (every check, peak-decode
  workload, with the three hand-made faults of the flag),
- `signoff run signoff/tornio_pdec_shift.toml --only power,ir` (shift
  workload),
- `make views-check`,
- `make own-checks`: the chain trace, the chain-end check, the floorplan
  check, `checks/final.tcl`, `checks/shift_sim.sh`, the four-state
  simulation, the spare check and its runs on two bad databases.

The target's recipe exits with status 1 when any of them failed, after
naming each failed step, so make exits with status 2. On a database with
one spare cluster removed, `make own-checks` ran every check, failed the
spare check and its bad-input run and exited with status 2 ([runs/signoff_618fdd9.rst](runs/signoff_618fdd9.rst)). The stages and
their targets are described in [flow/README.rst](flow/README.rst).

OpenROAD's results repeat exactly only at the same thread count, so you
must keep the default when you compare a run with a recorded one (`make
signoff THREADS=12`). The whole run at 29cddd7 took 2 h 51 min with
nothing beside it, and gave the same spare-stage and final databases, byte
for byte, as the earlier runs of release 1.4.

| target | result |
|---|---|
| `make views` | views in `build/flow/results/asap7/tornio_pdec/p32/views/`, with the spare list `tornio_pdec_spares.csv` |
| `make own-checks` | the own checks on the final database |
| `make layout-picture` | `runs/layout.png` from the final database |

The IR reports are under `build/signoff-runs/{func,shift}/ir`. The
integration notes ([doc/integration.rst](doc/integration.rst)) explain how to
use the views. `runs/excerpt.sh` writes short excerpts of a run, with IR
drop per rail and the worst instances of both workloads
([signoff_29cddd7.txt](runs/excerpts/signoff_29cddd7.txt) for the run
of record; [signoff_618fdd9.txt](runs/excerpts/signoff_618fdd9.txt) and
[signoff_134d706.txt](runs/excerpts/signoff_134d706.txt) for the earlier
runs of release 1.4). Every run is in
[runs/README.rst](runs/README.rst).
