Run of record at ca378a1
========================

``make signoff`` ran once from a fresh clone at commit ca378a1, uninterrupted,
with an empty build folder and the default thread count (12). The design and
flow are those of 23d14d5 (the later commits change documents and the default
thread count only). It started at 11:41 and its last own check ended near
15:00 UTC.

Verdict
-------

``SIGNOFF OPEN`` with 27 checks passed. Only the mutant bar is open, on its
row in ``signoff/pending`` (24 of 30 caught, 26 needed; control draw 17 of
20). Not signed off. ``signoff run --release`` was not run, since the
release bars allow nothing open.

.. list-table:: Worst slack by mode and corner, sign-off (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, capture
     - +3.5
     - +135.0
     - +194.6
     - +27.0
     - +16.8
     - +9.9
   * - shift
     - +217.5
     - +849.6
     - +1,179.4
     - +27.0
     - +16.8
     - +11.7

Other figures of the sign-off run: router violations 0, DRC 0 (258 rules),
LVS pass; slew worst 303.2 ps at SS (limit 320), capacitance met; clock slew
34.0 ps at TT (limit 60); port skew 37.2 ps at SS on 422 port registers
(limit 50); gate-level bench 24 of 24; equivalence to the RTL and to the
synthesized netlist proved; coverage 100% of lines, 99.8% of branches.
Static IR drop, peak decode (30.16 mW at TT): VDD 1.69%, VSS 2.02%; shift
with random fill (13.08 mW): VDD 0.65%, VSS 0.83% (limit 2.4% at the
workload power). Die 206.496 x 164.970 um (34,065.6 um2), 50.7% utilization,
59,082 placed cells, 51,795 at synthesis.

ECO stage
---------

.. list-table:: ECO stage in the run (its own extraction)
   :header-rows: 1

   * - pass
     - before
     - after
   * - func
     - setup at SS -3.89 ps (1 endpoint), hold -0.79 ps, 62 slew misses
     - setup +3.45 ps, 0 slew misses, 15 cells added, 1 resized; the first
       detailed route stopped with DRT-1231 on one SE pin, the second
       attempt routed 785 nets with 0 violations
   * - shift
     - hold -0.14 ps at SS
     - hold +27.01 ps at SS, 1 cell added, 26 nets routed, 0 violations

Own checks
----------

Chain trace 77 of 77 lines passed in the views check run, floorplan 22 of
22, final check 15 of 15, shift simulation 16 of 16 chains (6,844 cells),
four-state 9 of 9. Hold buffers 6.72% of cell area (4.62% func, 2.10% scan),
SLVT 9.82% of cells, chain lengths 423 to 434 (2.60%), M7 reservation 1,056
of 3,119 tracks with no block wire on them.

.. list-table:: Shift spacing, latest flop of one group to earliest of the next (ps)
   :header-rows: 1

   * - corner
     - nominal, groups 0-1 / 1-2 / 2-3
     - with the derates (information)
   * - SS
     - 730.6 / 695.5 / 718.7
     - 665.2 / 541.4 / 472.5
   * - TT
     - 543.2 / 521.6 / 546.2
     - 495.2 / 408.0 / 364.8
   * - FF
     - 444.1 / 428.9 / 452.3
     - 405.5 / 337.1 / 305.3

Views
-----

``make views-check`` passed 77 of 77. Largest model-to-flat differences
(tolerance 18 ps): func SS 9.3 ps (clock to output, ``ring_out_valid``),
func FF 7.7 ps (setup at ``llr_data[19]``), shift SS 9.1 ps (setup at
``scan_in[3]``), shift FF 10.0 ps (setup at ``scan_in[12]``). Each model is
written in a session with one corner loaded, from constraints without
``set_driving_cell``.

The layout picture then committed as ``runs/layout.png`` was of this run's
final database.
