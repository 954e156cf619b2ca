Release 1.4: the whole run at 29cddd7
=====================================

This is the run of record of release 1.4: one uninterrupted ``make
signoff`` from a fresh clone of 29cddd7 with an empty build folder. It built
the release from synthesis to the hand-off views, ran every sign-off and
own check, and ended with exit status 0.

29cddd7 has the RTL, the flow and the sign-off configurations of 134d706.
Between the two, only documents, the excerpt script, the bad-input target of
the spare check and the release label of the spare list changed (at
134d706 the list said "release 1.2"). The release and its changes are
described in ``signoff_618fdd9.rst``. The excerpts of this run are in
``runs/excerpts/signoff_29cddd7.txt``, written by ``runs/excerpt.sh``; the
log is not committed.

The run
-------

The clone was made at ``/var/cache/rel``, and ``make signoff THREADS=12``
ran there with a minimal environment (``env -i`` with ``PATH``,
``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and a new, empty ``HOME``), from
15:26:24 to 18:16:58 UTC on 2026-12-25: 170 min 33 s (``real``), with no
other flow run beside it. The last lines of the target:

::

   own-checks: every check passed
   signoff: every step passed
   real	170m33.498s
   EXIT 0

Repeatability
-------------

The run repeats the earlier runs of release 1.4 byte for byte:

.. list-table::
   :header-rows: 1

   * - database
     - MD5, this run
     - earlier run with the same file
   * - spare stage (``5_3_spares.odb``)
     - ``fb7dfd417883616889c31bd7c1eb8cfa``
     - the whole run at 618fdd9 and the canary at 1bf0228
   * - final (``6_final.odb``)
     - ``bdcd4466b6ec1f6960eb75eba3a37672``
     - the run at 134d706 from the spare-stage database

The generated sign-off inputs (``tornio_pdec.bumps.toml``,
``tornio_pdec.offsets.toml``) and the figures that ``--record`` wrote to
``runs/signoff.csv`` are the committed files, unchanged. The port clock
stage made the same six SLVT swaps, and the spare stage again needed three
retries after DRT-1231, on the same pins as before. The layout picture
drawn from this run's final database by ``make layout-picture`` is the
committed ``runs/layout.png`` pixel for pixel (ImageMagick ``compare
-metric AE``: 0; the files differ only in their PNG metadata, so the
committed one was kept). The excerpts differ from those of the run at
134d706 only in paths, in the times of the checks and of the ECO stage's
routes, in the lock row (next section) and in the make steps (that run
repeated its last two steps after a stop).

Verdicts
--------

::

   SIGNOFF OPEN tornio_pdec (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PARTIAL tornio_pdec-shift (not signed off): 2 passed; not run: lock, design, bench, ...

The only open row is the mutant bar of ``signoff/pending``: 24 of 30
caught, 26 needed (control draw 17 of 20), with the same six survivors
(1, 3, 12, 22, 24, 27) as every run since 2737213. The shift workload's
configuration runs power and IR only, so ``PARTIAL`` is its full verdict.

The lock row is ``N/A`` here (nothing was compared), because the fresh
clone had no locked limits beside it; the
run at 134d706, in a clone that had them, passed it (28 passed). In the
working checkout, ``signoff lock`` gave ``LOCK PASS`` (0 of 1 locked files
missing or changed) and ``signoff run signoff/tornio_pdec.toml --only
lock`` passed 2 of 2 items, after this run, at the same configuration.

Figures
-------

Every sign-off figure is the same as in the run at 134d706:

.. list-table:: Worst slack, sign-off
   :header-rows: 1

   * - mode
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

- Port skew (sign-off, port registers of ``clk`` against the mean): 43.6 ps
  at SS, 40.7 at TT, 39.9 at FF, 0 of 423 over 50 ps.
- Clock slew 49.1 ps at TT; DRC and routing clean; LVS pass; equivalence
  proved; gate-level bench 24 of 24; faults 3 of 3; coverage 100% of lines
  and 99.8% of branches.
- Static IR drop, fed at the plan's 12 bumps (6 VDD, 6 VSS): peak decode
  (30.19 mW) VDD 1.49%, VSS 1.37%; shift with random fill (12.86 mW) VDD
  0.52%, VSS 0.56%. The limit is 2.4% at the workload power.
- Views read-back 77 of 77, largest difference 10.0 ps (``scan_in[1]``,
  shift at FF).
- Own checks: floorplan 22 of 22, final 19 of 19, shift simulation 16 of
  16 chains, four-state 9 of 9, spares 11 of 11 (97 clusters, 1,455 cells,
  farthest kind 16.39 um), chain trace and chain-end check passed; the
  spare check's bad-input runs were caught (a removed cluster and an
  unchained spare flop).

LLR input registers
-------------------

``runs/port_skew.tcl`` read this run's final database and SPEF once for
each corner (own measurement, func, arrivals with the constraints' derates;
sign-off judges all port registers together, above):

.. list-table::
   :header-rows: 1

   * - corner
     - LLR input registers
     - arrivals (ps)
     - mean of all clk flops (ps)
     - largest distance from it (ps)
     - largest distance from the port register mean (ps)
   * - SS
     - 199
     - 518.8 to 579.9
     - 541.8
     - 38.0
     - 49.7
   * - TT
     - 199
     - 384.9 to 425.8
     - 396.7
     - 29.1
     - 34.3
   * - FF
     - 199
     - 311.1 to 351.3
     - 316.1
     - 35.3
     - 25.0

Against the mean of the port registers alone, the latest LLR register at
SS (``g_data[1].beat_slice[3]``) is 49.7 ps away, 0.3 ps inside the limit
if that were the mean taken; sign-off's check passed with 43.6 ps as its
largest distance.

What was not run
----------------

- ``signoff run --release``: its bars allow nothing open, and the mutant
  row is open.
- Sign-off's DRC draws other than the default (72 of the die's 357
  windows).
