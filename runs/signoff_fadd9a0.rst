Whole run at fadd9a0: release 1.0 and the flip limit ECO
========================================================

``make signoff`` ran once from a fresh clone at commit fadd9a0,
uninterrupted, with an empty build folder and the default thread count
(12), from 01:47 to 05:57 UTC on 2026-12-24, on a machine that had
been set up again since the earlier runs (15 cores, 47 GB, ``signoff``
1.6d), with CI beside it for its first 25 minutes. It is the first run
that builds release 1.0 and then the flip limit ECO of release 1.1
(``eco/flip_limit/``) in one ``make``: the release's flow, its two
sign-off runs, its views read-back and its own checks, then the patched
copy's synthesis, the netlist patch on the release's final database, the
ECO stage, fill, GDS and views of the ECO, the ECO's two sign-off runs,
its views read-back and its own checks. Short excerpts are in
``runs/excerpts/signoff_fadd9a0.txt``, written by ``runs/excerpt.sh``.

Release 1.0 part (01:47 to 04:05)
---------------------------------

``SIGNOFF OPEN`` with 27 checks passed (``signoff/tornio_pdec.toml
--record``). Only the mutant bar is open, on its row in ``signoff/pending``
(24 of 30 caught, 26 needed; control draw 17 of 20, the same draw and
survivors). The shift workload's power and IR passed
(``signoff/tornio_pdec_shift.toml --only power,ir``), ``make views-check``
passed 77 of 77, and every own check passed.

The final database is that of the release:

- Its MD5 is ``950ed9944b8dae37807ff97bcbc786c1``. The earlier runs'
  databases were lost with the machine and their MD5 was not written down,
  so the comparison is by figures: ``--record`` rewrote
  ``runs/signoff.csv`` with the same bytes as the file committed from the
  run of record (17 figures), every line of the excerpts of the run at
  eafa59c that is not a time or the stock-rule marker count is repeated
  here (the excerpts were compared with ``diff``), and the ECO stage's
  summaries are the same (26 instances added, 3 resized, 1,186 nets routed
  again with 0 violations).
- The MD5 is now in the excerpts, so a later run can compare bytes.

Worst slack (ps), the same as the run of record:

.. list-table::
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

Static IR drop: peak decode (30.12 mW) VDD 1.83%, VSS 2.00%; shift with
random fill (12.93 mW) VDD 0.67%, VSS 0.82%. 57,329 placed cells, 7,608.6
um2. The DRC deck ran on the 72 windows of its default draw with 0
violations; the stock-rule marker count was 44,093 (44,134 in the run of
record), which moves between runs of one database as the README says.

Flip limit ECO part (04:05 to 05:57)
------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - patched copy and its synthesis (``eco-src``, ``eco-synth``)
     - three patches applied; 6,856 registers
   * - netlist patch (``eco/flip_limit/patch.tcl``)
     - 58 cells added; four flops into chain 0 after position 176
       (``u_regs.ack_rdata[0]``, 0.6 um away) and four into chain 7 after
       position 308 (``u_core.u_sequencer.attempts[3]``, 0.8 um away); 93
       nets routed with 0 violations
   * - ECO stage (``ECO_FROZEN=1``, ``ECO_SETUP_ROUNDS=3``)
     - func: 1 instance added, 1 resized, 105 nets routed again in 771 s
       with 0 violations; shift: no change
   * - fill, final database, GDS, views
     - ``flip_limit/6_final.odb``, MD5 ``a62c3efb824cfa63b8d16a2f653d7639``

These are the figures of the ECO's first record
(``runs/eco_flip_limit.rst``), which ran stage by stage at 10 threads on the
database of the whole run at eafa59c.

Sign-off of the ECO (``signoff/tornio_pdec_flip_limit.toml --record``):
``SIGNOFF OPEN`` with 28 checks passed; only the mutant bar is open, on its
row in ``signoff/pending`` (24 of 30 caught, 26 needed, control 17 of 20;
the ECO's draw, whose mutants and survivors are those of release 1.0, none
in the logic that the ECO adds). Its ``--record`` rewrote
``runs/signoff.csv`` with the same bytes as the committed file (19
figures of the ECO).

- Frozen check, against the release's final database: pins, pin order,
  outline and placement 0 changes each; ``cells_added`` 59 (goal at most
  120), ``cells_removed`` 0, ``cells_resized`` 1, ``cells_moved`` 0 (goal
  0), ``nets_rerouted`` 188.
- Goals: throughput at limit 0, 1,829 cycles (at most 2,400), at limit 2,
  4,540 (at most 7,200); first pass 1,829 and budget spent 12,481 as in
  release 1.0.
- DRC: 0 violations on the default draw; 44,102 stock-rule markers.

Worst slack (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, capture
     - +13.3
     - +144.3
     - +198.1
     - +16.1
     - +15.0
     - +10.1
   * - shift
     - +188.7
     - +827.4
     - +1,156.8
     - +22.3
     - +19.9
     - +10.7

Static IR drop: peak decode (30.13 mW) VDD 1.83%, VSS 2.00%; shift with
random fill (12.94 mW, ``signoff/tornio_pdec_flip_limit_shift.toml
--only power,ir``) VDD 0.67%, VSS 0.82%; the worst instances of both rails
and both workloads are those of release 1.0 (excerpts). 57,388 placed cells, 7,616.9 um2.

``make views-check`` on the ECO's views passed 77 of 77 (largest
model-to-flat difference 16.0 ps, func SS hold at ``llr_data[158]``). Own
checks on the ECO's database: the chain trace passed (16 chains, 6,852 scan
flops), the floorplan check 22 of 22, ``checks/final.tcl`` 19 of 19 (chains
423 to 437 cells, 3.31%; largest group 25.36%; SLVT 9.90%, 5,682 of 57,388
cells; hold buffers 5.16% of cell area; M7 1,056 of 3,119 tracks; shift
spacing at SS 732.9 / 696.7 / 718.1, TT 544.8 / 522.4 / 545.9, FF 445.3 /
429.6 / 452.0 ps; clock insertion and skew per group as release 1.0, 6,856
flops timed), the shift simulation 16 of 16 chains, and the four-state check
9 of 9 on the patched RTL.

The whole run took 4 h 10 min (``real`` 250 min): 2 h 18 min for release
1.0 and 1 h 52 min for the ECO, of which its sign-off took 25 min and the
shift workload's power and IR 15 min.

Not run: ``signoff run --release`` for either configuration, since the
release bars allow nothing open and both mutant rows are. Release 1.1 is
therefore cut as ``SIGNOFF OPEN``, not signed off, as release 1.0 is.

Release 1.1
-----------

Release 1.1 is commit fadd9a0. Its verdict is ``SIGNOFF OPEN`` with 28
checks passed, and it is not signed off. The release is defined by this run,
which built release 1.0 with the figures of its run of record, then the
ECO, and ran both sign-offs, both views read-backs and both sets of own
checks. In the ECO's sign-off the frozen check passed (``cells_moved`` 0
against a goal of 0, ``cells_added`` 59 against 120), the equivalence and
RTL checks passed against the patched RTL, and the gate-level bench passed 24
of 24.

The release database's bytes could not be compared with those of the
earlier runs, whose databases were lost with the machine and whose MD5 was
not written down. Its sign-off figures file came out with the same bytes as
the committed one, and its excerpts repeat those of the run at eafa59c line
for line. Only the run times, the order of the checks and the stock-rule
marker count differ. Both final databases' MD5 are now in the excerpts.

The mutant bar of the ECO's sign-off is the one item open at the release, as
in release 1.0 (section Release 1.0 of ``runs/signoff_d91177d.rst``). No
mutant of the ECO's draw falls in the logic that the ECO adds, and only the
bench's own tests and three hand-made RTL faults exercise that logic. The
known weaknesses of release 1.0, listed in ``runs/README.rst``, stand for
this release as well.

``make eco-layout`` builds the ECO's database in
``build/flow/results/asap7/tornio_pdec/flip_limit/``, ``make eco-views``
(and ``make views``) writes its views in ``views/`` beside it, and ``make
eco-signoff`` runs both of its sign-off runs, the views read-back and the
own checks. ``make signoff`` runs ``eco-signoff`` after the release's own.
The ECO's IR reports are under ``build/signoff-runs/eco-func/ir`` and
``build/signoff-runs/eco-shift/ir``. The integration notes
(``doc/integration.rst``) say what an integrator must change.

The commit that recorded this run (e89367f) changes records and documents,
and makes ``make views`` write the ECO's views too. It also extends
``runs/excerpt.sh`` to the ECO's part, so the script now needs a log that
contains that part. No flow script, RTL or patch changed.
