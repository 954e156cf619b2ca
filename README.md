# Tornio-PDEC

Tornio-PDEC is a dynamic SC-flip polar decoder for one channel of a 5G NR
URLLC baseband. It decodes codewords of N = 128 to 1,024 bits whose
information bits end in a CRC-11 or CRC-24C, by successive cancellation with
min-sum updates, and retries a failed codeword with up to eight flip attempts
taken from a sorted list of one- and two-position flip sets. The block is one
flat level, `tornio_pdec`, in ASAP7 at a 1.0 GHz core clock, with about
50,000 standard cells, 12 SRAM macros and full scan in four staggered
shift-clock groups.

![Placed design](runs/place.png)

The design is **not signed off**. It is placed at the slow corner and its
trial netlist meets the placement targets below; clock trees, routing, GDS and
the full sign-off run are the next stage of work.

## Targets and measured figures

| target | specification | measured | run |
|---|---|---|---|
| placed setup slack, func | at or above -50 ps (trial) | +38.0 ps, TNS 0 | trial placement |
| placed setup slack, capture | at or above -50 ps (trial) | +38.0 ps, TNS 0 | trial placement |
| cells | about 50,000 (limit 100,000) | 51,522 at P = 32 (synthesis) | first synthesis |
| P | 32 or 64, count nearest 50,000 | 32 | first synthesis |
| throughput, first pass, N = 1,024 | at most 2,400 cycles | 1,829 cycles | bench `first_pass` |
| throughput, budget spent, N = 1,024 | at most 21,600 cycles | 12,481 cycles | bench `workload` |
| SLVT share | at most 35% of cells | 9.3% | trial placement |
| group shares | 24 to 26% each, none over 27% | 25.3, 24.7, 24.7, 25.2% | trial placement |
| outline | 1.25:1 at 48% utilization | 206.1 x 164.7 um die, 49.1% placed | trial placement |
| mutants | 26 of 30, 14 of 20 control | 23 of 30 (missed, listed in `signoff/pending`), 15 of 20 | `make mutants` in CI |

Each run is recorded under [runs/](runs/), with the table of stages in
[runs/README.rst](runs/README.rst).

## Status

Closed: the specification, interface and review table; the bit-exact model
and its vectors; the full RTL at P = 32 with all 12 macros; the twelve-run
testbench, which passes on the RTL with both throughput figures and reaches
every RTL line and 500 of the 501 branches; the constraints of the three
modes, whose `constrained` and `sdc` items pass `signoff --early` on the
placed database in all three modes; the designed floorplan and the placed
trial netlist, which meets 1.0 GHz at SS in func and capture; the project's
own floorplan, scan-group and four-state checks; CI.

Open, and listed in `signoff/pending` where sign-off judges it:

- mutants: 24 of 30 caught against 26 needed (the six survivors change no
  output at the ports; the testbench guide gives the reasons);
- the placed database of the CI flow has no scan chains, so shift mode has
  no timed path there and the two scan exception items of `signoff --early`
  stand in `signoff/pending`;
- a first backend pass (scan chains, clock trees, global route; see
  [runs/backend_first_pass.rst](runs/backend_first_pass.rst)) ran by hand:
  func is 42 ps short at global route, capture misses by 290 ps, and the
  shift-clock spacing misses 400 ps at FF;
- detailed routing, GDS, IR drop, DRC and LVS have not been run, and no whole
  sign-off run has been made.

## Repository

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the design review |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` has the macro simulation models |
| `tb/` | the block testbench, written from the interface specification |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/` | vectors (`tests/cases/`) and unit benches (`tests/unit/`) |
| `constraints/` | SDC for the func, capture and shift modes |
| `flow/` | the physical flow (OpenROAD-flow-scripts with the block's own Tcl) |
| `checks/` | the project's own target checks |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `runs/` | run records, the layout picture and report excerpts |

## Tools

The project needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
Python 3 with NumPy, and the installed `signoff` command, which is the
project's sign-off. Only a `SIGNOFF PASS` from `signoff` counts as signed off.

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

`make synth`, `make floorplan` and `make place` build the design through
placement (see [flow/README.rst](flow/README.rst)).
