Run of record at a9fd009
========================

``make signoff`` ran once from a fresh clone at commit a9fd009, uninterrupted,
with an empty build folder and the default thread count (12), on a replaced
machine (Debian 13.6, OpenROAD 26Q2, Yosys 0.69). The design and flow are
those of ca378a1; the commits between change documents and recorded figures
only. It started at 17:57 and its last own check ended at 20:29 UTC
(2 h 32 min). Short excerpts of its output are in
``runs/excerpts/signoff_a9fd009.txt``, written by ``runs/excerpt.sh``.

Result
------

The run repeated the run at ca378a1 figure for figure: every figure in
sign-off's report, every ECO and stagger line, the views read-back and the own
checks. ``make signoff`` left ``runs/signoff.csv`` and
``signoff/tornio_pdec.offsets.toml`` unchanged. The tables of
``runs/signoff_ca378a1.rst`` therefore hold for this run too; the main ones are
repeated here.

``SIGNOFF OPEN`` with 27 checks passed. Only the mutant bar is open, on its
row in ``signoff/pending`` (24 of 30 caught, 26 needed; control draw 17 of
20). Not signed off, and ``signoff run --release`` was not run, since the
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

Router violations 0, DRC 0, LVS pass; worst slew 303.2 ps at SS (limit 320);
clock slew 34.0 ps at TT (limit 60); port skew 37.2 ps at SS (limit 50);
gate-level bench 24 of 24; coverage 100% of lines, 99.8% of branches. Static
IR drop, peak decode (30.16 mW): VDD 1.69%, VSS 2.02%; shift with random fill
(13.08 mW): VDD 0.65%, VSS 0.83%. The worst instances of both workloads sit
by the clock buffers near (121.5, 81.3) um on VDD and near (138, 33.5) um on
VSS (excerpts). 59,082 placed cells, 7,736.8 um2 of cells, 50.7%
utilization.

Own checks in the run: chain trace passed, floorplan 22 of 22, final check
15 of 15, shift simulation 16 of 16 chains, four-state 9 of 9, views
read-back 77 of 77. Hold buffers 6.72% of cell area, SLVT 9.82%, group
shares 25.32, 24.78, 24.72 and 25.18%, chain lengths 423 to 434 (2.60%).

Shift spacing, nominal (derated), groups 0-1 / 1-2 / 2-3: SS 730.6 / 695.5 /
718.7 ps (665.2 / 541.4 / 472.5), TT 543.2 / 521.6 / 546.2 (495.2 / 408.0 /
364.8), FF 444.1 / 428.9 / 452.3 (405.5 / 337.1 / 305.3).

The delay line as built: the 51 SLVT cells of the RTL, three more cells
ahead of the ring mux's test input (the ring tree was 102.7 ps ahead of
group 0 at FF), and none, two and five cells ahead of the test inputs of
groups 1, 2 and 3 (spacing estimates before them 447.8, 404.3 and 374.5 ps
at FF).

Clock-tree plan targets, checked after the run
----------------------------------------------

The own final check was then given the three targets of the clock-tree plan
(specification, section Clock trees) and run on this run's final database:
17 passed, 1 failed.

.. list-table:: Func clock arrivals at SS, nominal (ps)
   :header-rows: 1

   * - group
     - mean
     - latest (insertion)
     - skew
   * - 0
     - 344.8
     - 376.9
     - 76.0
   * - 1
     - 329.1
     - 376.7
     - 95.5
   * - 2
     - 290.8
     - 326.4
     - 65.3
   * - 3
     - 300.1
     - 330.7
     - 68.6
   * - ring
     - 91.2
     - 93.6
     - 4.2

Insertion (at most 600 ps, 300 at the ring) and skew (at most 100 ps, 30 at
the ring) pass. The group means are 54.0 ps apart against the plan's 40 ps,
and fail. Read on the same database (SS, no derates), the clock input of
group 0's mux arrives at 185.0 ps, against 140.1 to 140.6 ps at the muxes of
groups 1 to 3, because the tree builder put two BUFx12 delay buffers
(``delaybuf_46_clk``, ``delaybuf_47_clk``) on the ``clk`` trunk ahead of it;
group 1's tree below its mux is the deepest. The flow has no step that
measures the groups against each other after the tree (design review,
row 23). The macro clock lead of the plan (each
macro clock pin 50 ps ahead of the mean at FF, within 40 ps) is not checked on
the final database; the tree stage's last estimate was a largest error of
37.1 ps.

The layout picture drawn from this run's final database by
``flow/picture.tcl`` and reduced as ``runs/layout.png`` was, is the same as
that picture pixel for pixel (ImageMagick ``compare -metric AE``: 0).
