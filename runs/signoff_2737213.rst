Whole run at 2737213
====================

``make signoff`` ran once from a fresh clone at commit 2737213, uninterrupted,
with an empty build folder and the default thread count (12), from 03:51 to
06:41 UTC. It is the first whole run of the flow with the ECO stage that
reads the constraints after the parasitics and the shift constraints that
hold the macro clock gates closed (trials L and M in
``runs/closure_trials.rst``). Short excerpts of its output are in
``runs/excerpts/signoff_2737213.txt``, written by ``runs/excerpt.sh``.

Result
------

``SIGNOFF OPEN`` with 27 checks passed. Only the mutant bar is open, on its
row in ``signoff/pending`` (24 of 30 caught, 26 needed; control draw 17 of
20). Not signed off, and ``signoff run --release`` was not run, since the
release bars allow nothing open. ``make views-check`` passed 77 of 77 and
every own check passed.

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
     - +1.3
     - +144.5
     - +197.8
     - +16.4
     - +15.2
     - +9.5
   * - shift
     - +189.5
     - +827.8
     - +1,157.0
     - +22.3
     - +19.9
     - +11.4

Every stage up to detailed routing gave what the run at 00c931e gave: the
same hold repairs (4,039, 9, 62 buffers before the ECO; shift hold repair
from -80.38 to +20.01 ps), and the ECO's first summary read -5.14 ps at SS
as there. Holding the macro clock gates closed in the flow's shift
constraints changed none of the flow's repairs. The ECO stage then added 26
cells and resized 2, as in trial L, and routed them with 0 violations in
952 s. The worst setup path at SS is
``u_core.u_sequencer.pipe[0][167]`` to
``u_core.u_pe_array.g_slice[0].result_slice[123]``, through a control net
of about 130 loads (trial N in ``runs/closure_trials.rst``).

Router violations 0, DRC 0 (on the deck's 72 drawn windows), LVS pass; worst
slew 316.5 ps at SS (limit 320); clock slew 35.2 ps at TT (limit 60); port
skew 27.7 ps at SS (limit 50, 422 port registers); gate-level bench 24 of 24;
coverage 100% of lines, 99.8% of branches. Static IR drop, peak decode
(30.12 mW): VDD 1.83%, VSS 2.00%; shift with random fill (12.93 mW): VDD
0.67%, VSS 0.82%. 57,329 placed standard cells, 7,608.6 um2 of cells,
50.27% utilization, 418.0 mm of wire.

Own checks
----------

Chain trace passed; floorplan 22 of 22; final check 19 of 19; shift
simulation 16 of 16 chains; four-state 9 of 9. Hold buffers 5.17% of cell
area (2.68% on func paths, 2.49% on scan paths); SLVT 9.91%; chain lengths
423 to 434 (2.60%).

.. list-table:: Clock-tree plan targets, own final check
   :header-rows: 1

   * - target
     - this run
   * - group means at SS, within 40 ps
     - 323.0, 328.7, 314.4, 301.6 ps, 27.0 ps apart
   * - insertion at SS, at most 600 ps (ring 300)
     - 376.7 ps (ring 93.6)
   * - skew in a group at SS, at most 100 ps (ring 30)
     - 95.5 ps (ring 4.2)
   * - macro clock lead at FF, 50 ps within 40 ps
     - 17.5 to 69.7 ps

Shift spacing, nominal (derated), groups 0-1 / 1-2 / 2-3: SS 732.9 / 696.7 /
718.1 ps (667.6 / 542.6 / 471.8), TT 544.8 / 522.4 / 545.9 (496.8 / 408.9 /
364.3), FF 445.3 / 429.6 / 452.0 (406.7 / 337.8 / 304.9).

Views
-----

.. list-table:: Largest difference, model against flat timing (tolerance 18 ps)
   :header-rows: 1

   * - view
     - largest difference
     - where
   * - func, SS
     - +15.2 / -15.5 ps
     - setup / hold at ``llr_data[158]``
   * - func, FF
     - +9.9 ps
     - setup at ``llr_data[158]``
   * - shift, SS
     - +11.0 ps
     - setup at ``scan_in[0]``
   * - shift, FF
     - +10.9 ps
     - setup at ``scan_in[12]``

The shift views, written with the shift constraints that hold the macro
clock gates closed, gave the figures of trial M.
