Release 1.4: the run at 618fdd9 and the port clock stage at 134d706
====================================================================

Release 1.4 is the function of release 1.3 laid out afresh from one RTL.
The flip limit and CRC flag patches were applied to the project's RTL,
model and bench (1bf0228), so that a new layout could take three changes
to the flow at once:

- The IR analysis is fed at the plan's 12 bumps, a 50 um checkerboard from
  (25, 25) um on the die with VDD first, one point a bump on the M9 strap of
  its net nearest the bump centre. Up to release 1.3 it was fed at 24
  points, VDD and VSS each on a full 50 um grid of its own.
- Functional port registers are kept off the ends of the scan chains, and
  the flow stops when the chain-end offset list names one. Up to release
  1.3 the list named ``u_core.u_input_buffer.g_data[1].beat_slice[2]``, an
  LLR input register whose port budget and skew the offset waived in func.
- ``make signoff`` and ``make own-checks`` run every step to its end and
  exit with status 1 when any step failed. Up to release 1.3 every step
  carried make's ``-`` prefix.

Figures of this record come from the runs named in each section: the whole
run at 618fdd9 (``make signoff`` from a fresh clone with an empty build
folder; its log is not committed) and the run at 134d706 (``make
signoff`` from the spare-stage database of that run). Excerpts are in
``runs/excerpts/signoff_618fdd9.txt`` and
``runs/excerpts/signoff_134d706.txt``, written by ``runs/excerpt.sh``.

Power grid for 12 bumps
-----------------------

Half the feed points lengthen the path from a bump to the farthest cell, and
most of that path lies in the M8 and M9 meshes. The scripts in
``runs/ir_estimate`` measured the drop on the CI placement of 1bf0228 with
OpenROAD's ``analyze_power_grid``, at a flat input activity of 0.2 and with
M8 and M9 given the sheet resistance of M7, since the kit gives them none.
Only the ratios between the rows mean anything: the placement has no clock
trees, and the power (41 mW) is not a workload's.

.. list-table:: Own estimate on the CI placement, worst drop (mean drop)
   :header-rows: 1

   * - M8 and M9 straps
     - feed points
     - VDD
     - VSS
   * - 1.6 um at a 10 um pair pitch (releases 1.0 to 1.3)
     - 24, the earlier map
     - 2.38% (9.4 mV mean)
     - 4.38% (8.7 mV mean)
   * - 1.6 um at 10 um
     - 12, the plan's map
     - 3.61% (18.8 mV mean)
     - 4.22% (9.1 mV mean)
   * - 1.8 um at 6 um (release 1.4)
     - 12, the plan's map
     - 2.20% (7.5 mV mean)
     - 3.93% (6.5 mV mean)

The worst VSS point of the estimate lies at (38, 60) um, at a macro edge
beside the clock muxes, in a placement without timing, and moves little with
the mesh. M8 has a maximum width of 2.0 um and needs two cuts above 1.805
um, so the straps were made 1.8 um wide at a 6 um pair pitch, which covers
60% of each layer. Sign-off of release 1.4 then gave:

.. list-table:: Static IR drop in sign-off, at the workload power
   :header-rows: 1

   * - workload
     - releases 1.0 to 1.3, 24 points, old mesh (run at 16e8fad)
     - release 1.4, 12 points, new mesh (run at 134d706)
   * - peak decode
     - 30.13 mW: VDD 1.83%, VSS 2.00%
     - 30.19 mW: VDD 1.49%, VSS 1.37%
   * - shift with random fill
     - 12.94 mW: VDD 0.67%, VSS 0.82%
     - 12.86 mW: VDD 0.52%, VSS 0.56%

The limit is 2.4% at the workload power. The drop of releases 1.0 to 1.3 at
the plan's 12 points was not measured by sign-off.

Chain ends
----------

``flow/port_registers.tcl`` traces every flop whose ``D`` an input port
reaches through combinational cells, or whose output reaches an output port,
with the clock, reset, scan and test ports left out. On this layout it
finds 485 such flops. At the first stitch one chain head or tail was such a
register and moved to the nearest other register; at the second, along the
clock leaves, none was (run at 618fdd9):

::

   Functional port registers: 485
   Chain ends moved off functional port registers: 1
   Offsets check: 32 registers listed, 485 functional port registers in the block
   PASS offsets: no functional port register among the chain heads and tails
   ...
   Chain ends moved off functional port registers: 0
   PASS offsets: no functional port register among the chain heads and tails

``make offsets-selftest`` (in ``make checks``, so in CI) shows the check
failing on three bad lists. The committed list of release 1.3 also fails it
on this layout, since its names are of the earlier chains. With
``beat_slice[2]`` no longer waived, sign-off times 423 port registers of
``clk`` against the mean, one more than in release 1.3.

The LLR input registers' clock arrivals in func, measured by
``runs/port_skew.tcl`` on the final database of the run at 134d706 with its
SPEF (own measurement, arrivals with the constraints' derates; sign-off
judges all port registers together, below):

.. list-table::
   :header-rows: 1

   * - corner
     - LLR input registers
     - arrivals (ps)
     - mean of all clk flops (ps)
     - largest distance from it (ps)
   * - SS
     - 199
     - 518.8 to 579.9
     - 541.8
     - 38.0
   * - TT
     - 199
     - 384.9 to 425.8
     - 396.7
     - 29.1
   * - FF
     - 199
     - 311.1 to 351.3
     - 316.1
     - 35.3

The whole run at 618fdd9
------------------------

``make signoff`` ran from a fresh clone at 618fdd9 with an empty build
folder and the default thread count (12), from 11:50:26 UTC on 2026-12-25,
for 173 min 20 s (``real``), with a second flow run and other jobs beside
it for most of that time. It built the whole release: synthesis (51,301
cells), floorplan with the new mesh, placement, stitching, clock trees,
routing, the ECO stage (setup at SS -16.6 ps after routing, +7.2 ps after
the ECO by its own extraction), the spares (97 clusters, 1,455 cells), fill,
GDS and views. Its final database
(``fb7dfd417883616889c31bd7c1eb8cfa``) is byte for byte that of the first
layout run at 1bf0228 with the spare stage's retries added.

Sign-off failed one check:

::

   FAIL  clocks       16 of 18 items passed, 553 s
       fail port_skew/func/SS/clk: 0.056413 ns (at most 0.05), u_core.u_output.dec_data[38]$_DFFE_PP_/CLK at 0.5635, mean 0.5071; 15 of 423 port registers over
   SIGNOFF FAIL tornio_pdec (not signed off): 27 passed; failed: clocks; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed, IR among them, and the mutant row stayed open as
listed. The target ran the shift workload, the views read-back and the own
checks after the failure, and ended with ``signoff: FAILED: sign-off`` and
exit status 1.

The spare stage needed three retries. Each time the router stopped with
DRT-1231 on a flop's ``SE`` or ``SI`` pin beside a new spare (four pins in
all), and the next attempt routed those nets afresh. The first layout run
(1bf0228) had stopped at the first such pin, and 618fdd9 added the retries.

Port clock stage
----------------

The 15 late port registers are output registers of ``u_output`` on three
leaves of group 2's tree, at the east edge, 56.4 ps after the mean at SS in
sign-off and 48.3 ps at TT. The clock-tree stage's own port register step
had ended at 49.3 ps by its placement estimate. Swapping a clock buffer to
SLVT keeps its footprint and pins, so it needs no routing. On SPEF read back
in a session of its own, the arrivals agree with sign-off's (15 registers
over 50 ps in both). An extraction in the same session as the timing gave
``dec_data[38]`` 428.8 ps against 600.3 ps from the SPEF of the same
database, and a swap much less effect, so the stage extracts in one session
and times in another. Its rule swaps the leaf buffer of every port register
over 45 ps late, and the buffer above it. On this database it swapped six
buffers:

::

   Port clock ECO: mean arrival 542.1 ps, latest port register u_core.u_output.dec_data[38]$_DFFE_PP_ 58.3 ps after it, largest distance 58.3 ps
   Port clock ECO: clkbuf_leaf_15_u_clock_ctrl.g_group[2].u_mux.clk_out_regs BUFx12_ASAP7_75t_L to SLVT
   Port clock ECO: clkbuf_1_1__f_u_clock_ctrl.g_group[2].u_mux.clk_out_regs BUFx12_ASAP7_75t_L to SLVT
   Port clock ECO: clkbuf_leaf_4_u_clock_ctrl.g_group[2].u_mux.clk_out_regs BUFx12_ASAP7_75t_L to SLVT
   Port clock ECO: clkbuf_leaf_3_u_clock_ctrl.g_group[2].u_mux.clk_out_regs BUFx12_ASAP7_75t_L to SLVT
   Port clock ECO: clkbuf_leaf_1_u_clock_ctrl.g_group[2].u_mux.clk_out_regs BUFx12_ASAP7_75t_L to SLVT
   Port clock ECO: clkbuf_leaf_7_u_clock_ctrl.g_group[2].u_mux.clk_out_regs BUFx12_ASAP7_75t_L to SLVT
   Port clock ECO: 6 swaps, latest port register u_core.u_output.dec_data[38]$_DFFE_PP_ 44.4 ps after the mean, largest distance 44.4 ps

.. list-table:: Port skew in sign-off (largest distance of a port register of clk from the mean)
   :header-rows: 1

   * - corner
     - run at 618fdd9
     - run at 134d706
   * - SS
     - 56.4 ps, 15 of 423 over 50 ps
     - 43.6 ps, 0 over
   * - TT
     - 48.3 ps
     - 40.7 ps
   * - FF
     - 44.1 ps
     - 39.9 ps

The run at 134d706
------------------

A fresh clone at 134d706 took the build folder of the run at 618fdd9 up to
the spare stage, with its spare-stage database renamed to the new stage's
input (MD5 ``fb7dfd417883616889c31bd7c1eb8cfa``), and ``make signoff`` ran
from 14:02:22 UTC with the earlier stages marked old (``-o``). It built the
port clock stage, fill, GDS and views, and ran sign-off and the shift
workload:

::

   SIGNOFF OPEN tornio_pdec (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PARTIAL tornio_pdec-shift (not signed off): 2 passed; not run: ...

The views read-back then started a sub-make, which saw the clone's sources
newer than the copied results and began the flow again from synthesis. The
run was stopped there, the few files it had rewritten were restored from
the run at 618fdd9, the sources were dated before the results, and the last
two steps ran again on the same views and database: views read-back 77 of
77 (largest difference 10.0 ps), every own check passed (floorplan 22 of
22, final 19 of 19, shift simulation 16 of 16, four-state 9 of 9, spares
11 of 11, chain trace and chain-end check passed). A run from a clean
checkout builds every file in order and has no such step.

.. list-table:: Sign-off figures, run at 134d706
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func and capture
     - +9.2 ps
     - +131.0 ps
     - +195.0 ps
   * - hold, func and capture
     - +10.8 ps
     - +15.4 ps
     - +9.7 ps
   * - setup, shift
     - +98.5 ps
     - +765.3 ps
     - +1,118.9 ps
   * - hold, shift
     - +19.1 ps
     - +15.9 ps
     - +11.3 ps

Clock slew 49.1 ps at TT, equivalence 6,876 of 6,876 registers, gate-level
bench 24 of 24, faults 3 of 3, DRC and routing clean, LVS pass. Against the
run at 618fdd9, setup at SS rose from +8.3 ps and hold at FF from +9.71
to +9.65 ps, and the power of peak decode from 30.17 to
30.19 mW.

Bad input for the own checks
----------------------------

``eco/spares/damage.tcl`` removed the 15 cells of spare cluster 000 from the
final database of the canary run at 1bf0228 (the same database as the run
at 618fdd9, MD5 ``fb7dfd417883616889c31bd7c1eb8cfa``), and ``make
own-checks VARIANT=damaged`` ran on it:

::

   own-checks: chain trace
   own-checks: chain-end offsets
   own-checks: floorplan
   own-checks: final
   own-checks: shift simulation
   own-checks: four-state
   own-checks: spares
   FAIL clusters: 96 clusters, 0 kinds short or over (97, each complete)
   FAIL distance to each kind: farthest 24.60 um, 9 kinds over, 0 not measured (at most 18.0 um)
   own-checks: spares FAILED
   own-checks: spare check on bad databases
   Error: damage.tcl, 26 no cluster 000 in .../damaged/6_final.odb
   own-checks: spare check on bad databases FAILED
   own-checks: FAILED: spares, spare check on bad databases
   make: *** [Makefile:209: own-checks] Error 1
   make own-checks exit status 2

The other checks ran to their ends and passed. The bad-input run of the
spare check failed too, since the cluster that it removes was already gone.
A first try of this run started a rebuild of the flow from the spare
check's bad-input target, which named the final database as a prerequisite.
That target now tests for the database and never rebuilds it (2c02654)

What was not run
----------------

- A whole ``make signoff`` from a clean checkout at 134d706. Its stages up
  to the spares are those of 618fdd9 (the files in ``flow/`` that they read
  did not change), and the run at 134d706 started from that run's
  spare-stage database. The whole run was made later at 29cddd7, which has
  the same RTL, flow and configurations, and repeated the final database
  byte for byte (``signoff_29cddd7.rst``, the run of record).
- ``signoff run --release``.
- Sign-off's DRC draws other than the default.
