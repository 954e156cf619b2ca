Whole run at 715aee9: releases 1.0, 1.1 and 1.2
===============================================

``make signoff`` ran once from a fresh clone at commit 715aee9,
uninterrupted, with an empty build folder and the default thread count
(12), from 09:26 to 13:56 UTC on 2026-12-24 (4 h 30 min), with CI beside it
for its first 25 minutes. It built release 1.0, then the flip limit ECO
(release 1.1) with release 1.0's sign-off running beside it, then the spare
cell ECO (release 1.2) with release 1.1's sign-off beside it, and last
release 1.2's sign-off. Excerpts are in ``runs/excerpts/signoff_715aee9.txt``,
written by ``runs/excerpt.sh``.

.. list-table::
   :header-rows: 1

   * - release
     - final database MD5
     - verdict
     - own checks, views
   * - 1.0
     - ``950ed9944b8dae37807ff97bcbc786c1``, equal to the run at fadd9a0
     - ``SIGNOFF OPEN``, 27 passed, only mutants open; shift power and IR pass
     - every own check passed, views 77 of 77
   * - 1.1
     - ``a62c3efb824cfa63b8d16a2f653d7639``, equal to the run at fadd9a0
     - ``SIGNOFF OPEN``, 28 passed, only mutants open; shift power and IR pass
     - every own check passed, views 77 of 77
   * - 1.2
     - ``b57d84fdded0e890b8e4561abed3010e``, equal to the stage-by-stage run
       of ``eco_spares.rst``
     - ``SIGNOFF OPEN``, 28 passed, only mutants open; shift power and IR pass
     - every own check passed, spare check 11 of 11, its bad-input run
       caught, views 77 of 77

Since the three databases equal those of the earlier runs, every figure of
``signoff_fadd9a0.rst`` and ``eco_spares.rst`` holds for this run, and
``--record`` rewrote ``runs/signoff.csv`` with the same bytes. The run was
made at 715aee9; the commits after it add a second bad input to the spare
check's self-test, and change documents only.
