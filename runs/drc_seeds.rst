DRC windows beyond the default draw
===================================

Sign-off's drc check runs the kit's deck on a drawn sample of the die's
windows: 72 of 357 in the run of record at d91177d, with the default seed.
To judge more of the die, ``signoff run signoff/tornio_pdec.toml --only drc
--seed N -j 8`` (``-j 6`` for seeds 7 and 8) ran on that run's final
database, in its checkout, each with its own ``--out``, for seeds 1 to 8. ``runs/drc_windows.py`` counted the windows that each run cut
and the distinct windows of all runs together.

.. list-table::
   :header-rows: 1

   * - seed
     - windows
     - verdict
     - markers in the rules that stock blocks break too (not judged)
   * - default (run of record)
     - 72
     - pass, 258 rules, 0 violations
     - 44,134
   * - 1
     - 72
     - pass, 258 rules, 0 violations
     - 43,378
   * - 2
     - 72
     - pass, 258 rules, 0 violations
     - 43,884
   * - 3
     - 72
     - pass, 258 rules, 0 violations
     - 43,470
   * - 4
     - 72
     - pass, 258 rules, 0 violations
     - 43,225
   * - 5
     - 72
     - pass, 258 rules, 0 violations
     - 44,863
   * - 6
     - 72
     - pass, 258 rules, 0 violations
     - 43,236
   * - 7
     - 72
     - pass, 258 rules, 0 violations
     - 42,894
   * - 8
     - 72
     - pass, 258 rules, 0 violations
     - 42,905

Together the nine draws judged 209 distinct windows of the 357 (59%), with
0 violations in every one. The other 148 windows were not judged by the
deck. Each run took 12 to 18 minutes; seeds 7 and 8 ran beside seeds 3 to 6.
