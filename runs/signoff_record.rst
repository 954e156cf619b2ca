Closure runs and the run of record
==================================

Two whole runs of ``make signoff THREADS=6`` ran from fresh clones with empty
build folders, each at one commit and uninterrupted. The first closure run
(commit 6660f63) carried the new chains, trees, stagger and electrical
repair. Its sign-off left ten slew misses on the select net of the clock
muxes, so commit cf5cd60 also lifted the case analysis on ``test_mode`` and
``scan_en`` during the repair and moved stray flops off far branch nets. The
run at cf5cd60 is the run of record. Both ran the ECO stage as it was before
the stage learned to repair, so their ECO passes only reported.

Verdict
-------

``signoff run signoff/tornio_pdec.toml`` gave ``SIGNOFF FAIL`` with 23 checks
passed. Of the five failed checks, slack, clocks, electrical and record
failed only because their old pending rows had nothing left under them
(``nothing fails under the pending row ...: remove the row``), and those
rows are gone. The real misses are:

- gatesim, the bench's shift run on the routed netlist (design review row
  22): the shift writes one random word into the frozen-mask RAM;
- mutants, 24 of 30 (26 needed), open on its row;
- the shift workload of ``tornio_pdec_shift.toml``, which is that same shift
  run, so its power and IR checks have no activity to read.

.. list-table:: Worst slack by mode and corner (ps), run of record
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +7.6
     - +126.1
     - +183.7
     - +17.4
     - +11.0
     - +5.0
   * - capture
     - +7.6
     - +126.1
     - +183.7
     - +17.4
     - +11.0
     - +5.0
   * - shift
     - +150.0
     - +811.3
     - +1,153.7
     - +17.4
     - +11.0
     - +5.0

.. list-table:: Sign-off misses before and after
   :header-rows: 1

   * - item
     - clean rebuild
     - first closure run
     - run of record
   * - shift hold (ring hop)
     - -56.1 ps SS, -17.9 ps FF
     - met (+13.6 ps SS, +4.0 ps FF worst in any mode)
     - met (+17.4 ps SS, +5.0 ps FF)
   * - signal slew at SS
     - 113 pins, worst 593 ps
     - 10 pins (mux select net), worst 395 ps
     - 0 pins
   * - clock slew at TT
     - 88.6 ps, 14 pins
     - 57.1 ps, 0 pins
     - 58.3 ps, 0 pins
   * - port skew at SS
     - 54.7 ps, 58 registers
     - 32.0 ps, 0 registers
     - 34.7 ps, 0 registers
   * - shift spacing at FF (own check)
     - 445.6 / 386.4 / 369.1 ps
     - 456.1 / 427.3 / 382.2 ps
     - 456.1 / 427.2 / 370.5 ps

Other figures of the run of record: DRC 0 violations (44,039 stock-deck
markers), LVS pass, 0 router violations, 420.2 mm of wire, 59,479 placed
cells of 7,746.6 um2, utilization 50.7%, die area 34,065.6 um2 (goal at most
34,066), peak-decode power 30.1 mW with a static drop of 1.53% on VDD and
1.82% on VSS (limit 2.4%), clock slew 58.3 ps at TT, port skew 34.7 ps at
SS.

Stages of the run of record
---------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - lines from the log
   * - leaf-ordered stitch
     - ``Chain lengths 423 to 434 (2.6%)``; repair ``Found 6 slew violations``, 13 buffers
   * - trees
     - ``Moved 98 leaf buffers to the middle of their sinks``; ``Moved 30 flops from far branch nets to a leaf net``
   * - macro lead and port registers
     - ``Macro clock lead, round 4: largest error 51.2 ps``; ``Port registers, round 2: 0 moved, largest error 39.4 ps``
   * - repair after the trees
     - setup -43.0 to +5.1 ps, hold -114.1 to +19.9 ps, 5,304 hold buffers
   * - stagger
     - ``Ring tree 95.5 ps ahead of group 0: 3 delay cells``; groups 1 to 3: 0, 1 and 3 cells; ``Spacing at FF, nominal: 465.3, 467.9, 432.6 ps``
   * - shift hold
     - -50.3 to +20.0 ps, 13 hold buffers
   * - global route
     - no overflow (18.4%); setup -38.6 to +4.1 ps, hold +10.4 ps; one slew violation repaired
   * - detailed route
     - 0 violations after nine passes
   * - ECO (report only)
     - func setup -2.7 ps on 6 endpoints in the ECO's own extraction, no hold or slew violator; sign-off's own extraction gives +7.6 ps

Shift spacing at FF
-------------------

The stagger stage estimates the spacing from placement. In the first
closure run the routed spacing at FF came out 4, 22 and 67 ps below that
estimate (465.3, 468.6, 445.2 ps estimated against 456.1, 427.3, 382.2 ps
routed), so the group-3 pair missed 400 ps. The loss grows with the length
of the line, because the tap nets run long on low metal to the muxes and
the early and late arrivals part further along the line (input capacitance
range, see the design review, row 20). The stage now aims at 445, 465 and
510 ps. Trial D took the first closure run's tree database through the new
stagger stage (0, 1 and 4 cells at the group muxes, estimate 465.3, 468.6
and 502.0 ps), shift hold repair, global route (setup +0.3 ps, hold +10.1
ps, no overflow) and the flow's detailed route (0 violations). The own final
check on that routed database, with wires extracted, gave:

.. list-table:: Shift spacing, trial D (ps, latest of one group to earliest of the next)
   :header-rows: 1

   * - corner
     - 0-1
     - 1-2
     - 2-3
   * - SS
     - 750.7
     - 689.5
     - 696.4
   * - TT
     - 558.1
     - 519.3
     - 529.3
   * - FF
     - 456.1
     - 427.4
     - 438.5
   * - FF with the derates
     - 418.1
     - 338.4
     - 293.7

Every nominal figure clears 400 ps. Trial D was not taken to sign-off, so
its shift setup at the scan ports, which the wider stagger at SS costs, is
judged only by the next full run; the first closure run had +164.3 ps of it
at SS.

What was not run
----------------

The ECO stage that repairs was not part of either full run. It ran on the
clean rebuild's routed database (router at 0 violations after both passes,
slew misses 113 to 10, shift hold +20.4 ps at SS). On the first closure
run's routed database its func pass stopped twice with DRT-1231 on an
untouched flop's scan enable pin, also after the neighbouring nets were
rerouted. The stage now keeps the input routing of a pass whose detailed
route stops. Run again on that database with this change (5 threads), the
func pass (9 new cells, 518 nets) and the shift pass (1 hold buffer, 60
nets) both stopped with DRT-1231 on the same pin,
``u_core.u_input_buffer.g_data[3].write_slice[1]$_DFF_P_/SE``, kept their
input routing and handed on, and the stage finished with exit status 0. The
cause of DRT-1231 on that pin was not found; the detailed route's arguments
are the same as the flow's own stage. The stage therefore repairs nothing
on that database, and the ten slew misses of the first closure run stay
there.
