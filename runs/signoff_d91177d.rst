Run of record at d91177d
========================

``make signoff`` ran once from a fresh clone at commit d91177d, uninterrupted,
with an empty build folder and the default thread count (12), from 04:56 to
07:42 UTC. It is the run of record. Its flow is that of the whole run at
2737213 (``runs/signoff_2737213.rst``) with one change: the ECO stage repairs
setup to a 10 ps margin (trial N in ``runs/closure_trials.rst``). Short
excerpts of its output are in ``runs/excerpts/signoff_d91177d.txt``, written
by ``runs/excerpt.sh``; ``runs/signoff.csv`` is the file that its
``signoff run --record`` wrote, and ``signoff/tornio_pdec.offsets.toml`` came
out unchanged.

Result
------

``SIGNOFF OPEN`` with 27 checks passed. Only the mutant bar is open, on its
row in ``signoff/pending`` (24 of 30 caught, 26 needed; control draw 17 of
20). Not signed off, and ``signoff run --release`` was not run, since the
release bars allow nothing open. ``make views-check`` passed 77 of 77 and
every own check passed, the targets of the clock-tree plan among them.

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
     - +5.8
     - +144.6
     - +197.9
     - +16.4
     - +15.3
     - +9.5
   * - shift
     - +188.4
     - +827.1
     - +1,156.6
     - +22.3
     - +19.9
     - +10.7

Every stage up to detailed routing repeated the run at 2737213 (and at
00c931e): the ECO's first summary read -5.14 ps at SS, +4.06 ps of hold at
FF. The ECO stage then swapped 3 cells to a faster Vt and added 26 (24 hold
buffers, 2 slew buffers), as in trial N, and routed 1,186 nets again with 0
violations in 849 s; its last summary read +5.81 ps at SS, which sign-off
repeated. The worst setup path at SS runs from
``u_core.u_sequencer.pipe[0][167]`` to
``u_core.u_pe_array.g_slice[0].result_slice[64]``, through a control net of
about 130 loads spread over the slice (trial N).

Router violations 0; DRC 0 with 258 rules on the 72 windows of the die's
357 that sign-off's deck draws (44,134 markers in 17 rules that stock
blocks break too are not judged, by sign-off's rule); LVS pass; worst slew
316.4 ps at SS (limit 320); clock slew 35.2 ps at TT (limit 60); port skew
27.8 ps at SS (limit 50, 0 of 422 port registers over); gate-level bench 24
of 24; equivalence proved; coverage 100% of lines, 99.8% of branches. Static
IR drop, peak decode (30.12 mW): VDD 1.83%, VSS 2.00%; shift with random
fill (12.93 mW): VDD 0.67%, VSS 0.82% (excerpts, with the worst instances by
the clock buffers near (121.5, 81.3) um on VDD and near (138, 33.5) um on
VSS). 57,329 placed standard cells, 7,608.6 um2 of cells, 50.27%
utilization, 418.0 mm of wire.

Own checks
----------

Chain trace passed; floorplan 22 of 22; final check 19 of 19; shift
simulation 16 of 16 chains; four-state 9 of 9. Hold buffers 5.17% of cell
area (2.68% on func paths, 2.49% on scan paths); SLVT 9.91% (5,681 of
57,329 cells); chain lengths 423 to 434 (2.60%).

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
364.3), FF 445.3 / 429.6 / 452.0 (406.7 / 337.8 / 304.9). The delay line
took three cells ahead of the ring mux and none, two and five ahead of
groups 1, 2 and 3.

Views
-----

.. list-table:: Largest difference, model against flat timing (tolerance 18 ps)
   :header-rows: 1

   * - view
     - largest difference
     - where
   * - func, SS
     - -15.6 ps
     - hold at ``llr_data[158]`` (setup there +15.2)
   * - func, FF
     - +9.8 ps
     - setup at ``llr_data[158]``
   * - shift, SS
     - +11.0 ps
     - setup at ``scan_in[0]``
   * - shift, FF
     - +10.9 ps
     - setup at ``scan_in[12]``

Each timing model is written in a session with one corner loaded, from
constraints without ``set_driving_cell``. The models carry no derates, so
the top level must keep the 5% OCV margin itself. How to use the views is in
the integration notes (``doc/integration.rst``).

``make views`` writes the hand-off views into
``build/flow/results/asap7/tornio_pdec/p32/views/``, and ``make
views-check`` reads each view of release 1.0 back.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - file
   * - layout with fill
     - ``tornio_pdec.gds``
   * - abstract
     - ``tornio_pdec.lef`` (M7 open over the reserved tracks, VDD and VSS on
       the top layers over the bumps)
   * - netlist
     - ``tornio_pdec.v``, and ``tornio_pdec_pg.v`` with supply pins
   * - parasitics
     - ``tornio_pdec.spef`` (ASAP7 has one set of extraction rules, so one
       file serves every corner)
   * - timing models
     - ``tornio_pdec_{func,shift}_{SS,FF}.lib``, each with a ``_hold.lib``
       for the earliest clock-to-output
   * - constraints
     - ``tornio_pdec_{func,capture,shift}_{SS,FF}.sdc``, for the top level
   * - scan chains
     - ``tornio_pdec.chains``, with the test procedure signals
   * - IR reports
     - ``build/signoff-runs/func/ir`` (peak decode) and
       ``build/signoff-runs/shift/ir`` (shift)

The layout picture then committed as ``runs/layout.png`` was of this run's
final database, drawn by ``flow/picture.tcl`` and reduced with ImageMagick
(``convert -resize 600x -colors 256``).

Closed by this run
------------------

The items below were closed earlier, each with its record in ``runs/`` and
its row in the design review, and this run judged them together:

- Shift hold on the chain hop from the ring segment, with the ring tree
  balanced with group 0 in shift. Shift hold is +22.3 ps at SS and +10.7 ps
  at FF.
- The scan-out slew and RSZ-3006, with U-shaped chains and ``repair_design``
  after the stitch and at global route. No pin misses its slew limit, and the
  worst slew is 316.4 ps.
- Clock slew and port skew under the clock-tree plan of the specification
  (section Clock trees), at 35.2 ps at TT and 27.8 ps at SS.
- The balance of the group clock trees and the macro clock lead (review rows
  23 and 24). The group means are 27.0 ps apart and the leads 17.5 to
  69.7 ps.
- Shift group spacing at FF, at 445.3, 429.6 and 452.0 ps.
- Setup at SS, at +5.8 ps after the ECO stage. The stage reads the
  constraints after the parasitics (review row 25), repairs setup to a
  10 ps margin (review row 27) and routed its changes with 0 violations.
- The shift views' reference register (review row 26). The shift models are
  11.0 ps at SS and 10.9 ps at FF from flat timing.
- The gate-level shift run and the shift workload's power and IR (review
  row 22).
- The ECO stage's 790,000 router violations and its stops with DRT-1231. A
  stopped pass now runs again with the named pins' nets rerouted.
- ``runs/signoff.csv`` is written by ``make signoff --record``, and it was
  first committed from this run.
- CI stitches the chains, so ``signoff --early`` judges the scan exceptions.

Release 1.0
-----------

Release 1.0 is commit eafa59c. Its verdict is ``SIGNOFF OPEN`` with 27
checks passed, and the design is not signed off. The whole ``make signoff``
at eafa59c repeated this run with a byte-identical final database
(``runs/signoff_eafa59c.rst``), and the README's release 1.0 figures are
this run's. The release bars of ``signoff run signoff/tornio_pdec.toml
--release`` allow nothing open, so with the mutant row in
``signoff/pending`` that command was not run. The release is handed off from
the routed database of this run, under the specification's rule for a target
that three well-founded attempts have missed: the target stays listed with
its best figure and its cause.

The mutant bar is the one item open at the release (24 of 30 caught, 26
needed, control draw 17 of 20, which passes). The six survivors change no
output at the ports, not even the cycle of a beat, which the bench checks
against the schedule of the specification. Three rounds of better tests are
recorded with each survivor's reason in ``runs/mutants.rst``. A fourth
attempt gave sign-off's own proofs more time, because a proof that shows a
mutant changes no output replaces that mutant. At 09311e2 ``patience`` went
from 4 to 360, but each proof still ran under a CPU limit of 20 s. On this
design the proof's signal-correspondence step alone takes 35 s, so survivors
1, 3, 22, 24 and 27 got no answer. Survivor 12's proof reports a difference
on a model in which the delay cell's input pin is itself an output, and in
the design that pin clocks flops in shift only. The design and the draw stay
as they are, and ``patience`` is back at 4. The known weaknesses listed in
``runs/README.rst`` also stand at the release.

The commits after eafa59c change documents and records, add the analysis
target ``make eco-gap``, and add the settings ``ECO_SETUP_ROUNDS`` (default
1) and ``patience`` (back at 4), whose defaults keep the release's flow. The
ECO of release 1.1 lives in ``eco/flip_limit/`` and leaves the release's
RTL, scripts and database as they are.
