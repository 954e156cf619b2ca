DRC windows beyond the default draw
===================================

Sign-off's drc check runs the kit's deck on a drawn sample of the die's
windows: 72 of 357 in the run of record at d91177d, with the default seed.
To judge more of the die, ``signoff run signoff/tornio_pdec.toml --only drc
--seed N -j 8`` (``-j 6`` for seeds 7 and 8) ran on that run's final
database, in its checkout, each with its own ``--out``, for seeds 1 to 8, and in a later session with ``-j 3`` for seeds 9 to 12,
four side by side. ``runs/drc_windows.py`` counted the windows that each run cut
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
   * - 9
     - 72
     - pass, 258 rules, 0 violations
     - 43,957 (in 18 rules)
   * - 10
     - 72
     - pass, 258 rules, 0 violations
     - 43,590 (in 17 rules)
   * - 11
     - 72
     - pass, 258 rules, 0 violations
     - 43,269 (in 17 rules)
   * - 12
     - 72
     - pass, 258 rules, 0 violations
     - 43,180 (in 17 rules)

Together the first nine draws judged 209 distinct windows of the 357
(59%), and the thirteen draws with seeds 9 to 12 judged 225 (63%), with 0
violations in every one. The other 132 windows were not judged by the deck.
The four later draws added 16 windows, so the draw favours part of the die
and more seeds were not run. Each run of seeds 1 to 8 took 12 to 18
minutes, seeds 7 and 8 beside seeds 3 to 6; seeds 9 to 12 took 28 to 29
minutes each, side by side and beside a whole ``make signoff``. The draw of
seed 9 held markers of 18 of the rules that stock blocks break too, the
others of 17; sign-off does not judge those rules.
