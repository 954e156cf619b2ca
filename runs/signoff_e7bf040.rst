Whole run at e7bf040
====================

``make signoff THREADS=6`` ran once from a fresh clone at commit e7bf040,
uninterrupted, with an empty build folder. The commit carried the mask RAM
hold of review row 22 and the flow changes made after the run of record at
cf5cd60 (stagger targets of 445, 465 and 510 ps, the stray-flop rule, the
removal of idle tree buffers). The ECO stage was still the one that drops a
pass whose detailed route stops.

Verdict
-------

``SIGNOFF FAIL`` with 24 checks passed. The gate-level shift run, which had
failed at cf5cd60, passed with every other gate-level run (24 of 24), and
the shift workload gave its power and IR. Three checks failed:

- slack: setup in func and capture at SS was -6.1 ps on 8 of 15,484
  endpoints (``u_sequencer.pipe[0][167]`` to ``u_pe_array`` result
  registers);
- electrical: 64 pins over the 320 ps slew limit at SS (worst 354.6 ps at
  ``_61740_/A2``), 44 at TT and 87 at FF;
- clocks: the port register ``u_input_buffer.beat_last`` 80.6 ps late
  against the mean at SS (limit 50 ps), and 66.2 ps of clock slew at TT on
  13 pins of the net that also clocked ``u_input_buffer.beat_first``
  (limit 60 ps).

Mutants stayed open on their row (24 of 30).

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, capture
     - -6.1
     - +141.5
     - +201.5
     - +22.8
     - +19.6
     - +8.9
   * - shift
     - +151.6
     - +807.2
     - +1,148.5
     - +26.1
     - +19.6
     - +8.9

Other figures of the run: router violations 0, DRC 0, LVS pass. Static IR
drop in peak decode (30.2 mW) VDD 1.70%, VSS 2.01%, and in shift with random
fill (13.1 mW) VDD 0.65%, VSS 0.83% (limit 2.4%). Hold buffers 6.77% of cell
area (4.65% func, 2.12% scan), SLVT 9.77% of cells, utilization 50.7%.

Own checks: floorplan 22 of 22, chain trace passed, final check 15 of 15,
four-state 9 of 9. Shift spacing, latest flop of one group to earliest of
the next, groups 0-1, 1-2 and 2-3 (ps):

.. list-table::
   :header-rows: 1

   * - corner
     - nominal
     - with the derates
   * - SS
     - 777.6 / 692.9 / 713.1
     - 709.9 / 533.9 / 461.9
   * - TT
     - 578.0 / 519.9 / 542.7
     - 528.2 / 402.8 / 357.5
   * - FF
     - 472.5 / 427.8 / 449.7
     - 432.5 / 333.0 / 299.7

The spacing now meets 400 ps at every corner. The shift simulation did not
run in the run itself, because the mask hold flops are plain flops and the
check had no model for them (17 failed lines: the model and every chain not
simulated). With models added, the same netlist passed 16 of 16 chains.

The views check passed 67 read-backs and failed the two shift model
comparisons. The flat side's slack query on ``scan_en`` had not ended after
30 minutes and was stopped, because ``scan_en`` selects the clock at every
group mux. The check now leaves out the clock select inputs, as the model
does. Run again that way on this database, the shift models were within
13.3 ps of flat timing at SS and 12.4 ps at FF (tolerance 18 ps), and the
func models passed within 9.2 ps in the run.

Causes and fixes
----------------

Clock slew and port skew. The tree repair had moved ``beat_first`` onto a
trunk net of the group-0 tree, which spans 165 um with 12 sinks. Its slew
rose to 66.2 ps at TT, and the leaf below that trunk which clocks
``beat_last`` became 80.6 ps late. Commit ef66535 lets a port register move
only to a net of at most 16 sinks whose pins span at most 60 um, reaches 40
um instead of 30, and places a register that still misses by more than
twice the 25 ps tolerance beside the driver of a net up to 80 um away. Run
on this run's tree database, the largest port-register error at placement
went from 79.7 ps to 33.2 ps, with ``beat_last`` placed 64 um from the west
edge.

Slack and slew. Both passes of the ECO stage stopped with DRT-1231 on
``u_pe_array.g_slice[0].a_slice[87]/SE`` and kept their input routing, so
no repair reached the layout. The stage now runs a stopped pass again with
the nets of the named pins rerouted (commit 3cd4663). Run on this run's
routed database, the func pass routed at the second attempt with 0
violations:

.. list-table:: ECO stage on the routed database of e7bf040 (its own extraction)
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup at SS
     - -6.07 ps (8 endpoints)
     - +2.55 ps
   * - hold at FF
     - +8.86 ps
     - +10.12 ps
   * - slew misses
     - 107
     - 0
   * - router violations
     - 0
     - 0

The shift pass found nothing to repair. Sign-off did not run on that
database.
