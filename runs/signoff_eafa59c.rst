Whole run at eafa59c
====================

``make signoff`` ran once from a fresh clone at commit eafa59c, uninterrupted,
with an empty build folder and the default thread count (12), from 11:31 to
14:09 UTC, beside four DRC draws of the run of record's database and trial
O. The commits from d91177d to eafa59c change documents and records only,
so the run repeats the run of record (``runs/signoff_d91177d.rst``) at the
commit whose README carries the section Release 1.0. Short excerpts of its
output are in ``runs/excerpts/signoff_eafa59c.txt``, written by
``runs/excerpt.sh``.

Result
------

``SIGNOFF OPEN`` with 27 checks passed. Only the mutant bar is open, on its
row in ``signoff/pending`` (24 of 30 caught, 26 needed; control draw 17 of
20, the same draw and survivors). Not signed off, and ``signoff run
--release`` was not run, since the release bars allow nothing open.
``make views-check`` passed every read-back and every own check passed.

Against the run of record:

- ``6_final.odb`` is byte-identical (same MD5). The GDS files differ in
  bytes; their content was not compared beyond what sign-off's drc and lvs
  judged, which passed on both.
- Of the 110 figures in sign-off's report, 109 are equal; the one that
  differs is the RTL simulation time (24.6 s against 20.2 s).
- The shift workload's power and IR figures are all equal.
- The own checks print the same lines, but for the run times of the
  sign-off groups.

Every figure of the README's targets table therefore holds for this run as
well.
