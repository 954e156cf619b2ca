Whole run at 16e8fad: releases 1.0 to 1.3
=========================================

``make signoff`` ran once from a fresh clone at commit 16e8fad,
uninterrupted, with an empty build folder and the default thread count
(12), from 20:50:32 UTC on 2026-12-24 to 02:46:44 UTC on 2026-12-25
(5 h 56 min; ``real`` 356 min 11 s), with nothing else running on the machine. It
built release 1.0, then the flip limit ECO (release 1.1) beside release
1.0's sign-off, then the spare cell ECO (release 1.2) beside release 1.1's
sign-off, then the CRC flag ECO (release 1.3) beside release 1.2's
sign-off, and last release 1.3's sign-off. The command ended with exit
status 0. Excerpts are in ``runs/excerpts/signoff_16e8fad.txt``,
written by ``runs/excerpt.sh``.

.. list-table::
   :header-rows: 1

   * - release
     - final database MD5
     - verdict
     - own checks, views
   * - 1.0
     - ``950ed9944b8dae37807ff97bcbc786c1``, equal to the runs at fadd9a0
       and 715aee9
     - ``SIGNOFF OPEN``, 27 passed, only mutants open; shift power and IR
       pass
     - every own check passed, views 77 of 77
   * - 1.1
     - ``a62c3efb824cfa63b8d16a2f653d7639``, equal to the runs at fadd9a0
       and 715aee9
     - ``SIGNOFF OPEN``, 28 passed, only mutants open; shift power and IR
       pass
     - every own check passed, views 77 of 77
   * - 1.2
     - ``b57d84fdded0e890b8e4561abed3010e``, equal to the run at 715aee9
     - ``SIGNOFF OPEN``, 28 passed, only mutants open; shift power and IR
       pass
     - every own check passed, spare check 11 of 11, both bad-input runs
       caught, views 77 of 77
   * - 1.3
     - ``679f55e486778ad3facd29dc702832d1``, equal to the stage-by-stage run of ``eco_crc_flag.rst``
     - ``SIGNOFF OPEN``, 29 passed, only mutants open (24 of 30, control
       17 of 20, the same draw and survivors); faults 3 of 3; shift power
       and IR pass
     - every own check passed, spare check 11 of 11, views 77 of 77

Parts and their times
---------------------

The log has no clock times, so each part's end is read from the time of
the last file it wrote (the final database, the last view, the last report
of a sign-off run, the release's sign-off output).

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to
     - time
   * - release 1.0 build, synthesis to views
     - 20:50
     - 22:52
     - 2 h 02 min (final database at 22:38)
   * - release 1.0 sign-off: main, shift, views read-back, own checks
     - 22:52
     - 23:46
     - 54 min (main run 29 min, shift 10 min, the rest 15 min)
   * - release 1.1 build (patch synthesis, ECO, finish, views), beside
       release 1.0's sign-off
     - 22:52
     - 23:53
     - 61 min (final database at 23:40)
   * - release 1.1 sign-off
     - 23:53
     - 01:02
     - 69 min (main run 40 min, shift 15 min, the rest 14 min)
   * - release 1.2 build (spares, routing, finish, views), beside release
       1.1's sign-off
     - 23:53
     - 00:41
     - 48 min (final database at 00:27)
   * - wait for release 1.1's sign-off
     - 00:41
     - 01:02
     - 21 min
   * - release 1.3 build (patch synthesis, rewiring, routing, finish,
       views), beside release 1.2's sign-off
     - 01:06
     - 01:44
     - 38 min (final database at 01:30)
   * - release 1.2 sign-off
     - 01:06
     - 02:13
     - 67 min (main run 30 min, shift 18 min, the rest 19 min)
   * - release 1.3 sign-off
     - 01:44
     - 02:47
     - 63 min (main run 33 min, shift 15 min, the rest 15 min)

The run took 5 h 56 min, 26 min more than the 5 h 30 min wanted, and 36
min more than the estimate of 5 h 20 min made from the run at 715aee9 and
the stage-by-stage runs. The time went in three places. Release 1.2's
build ended at 3 h 51 min, 25 min later than at 715aee9. ``make signoff``
then waited 21 min for release 1.1's sign-off before it started the last
step, since each step waits for the sign-off beside it. In the last step
release 1.3's build took 38 min against 32 min in the second build at
52b280a (``eco_crc_flag.rst``), and its main sign-off run 33 min against
27 min there. The wait is in the structure of the
Makefile: release 1.3's build needs only release 1.2's database, and
starting it without waiting for release 1.1's sign-off would have saved
those 21 min. That change has not been made or run.

While a sign-off ran beside a build, the load average stood at about 25
on the 15 cores: the build's 12 threads and the sign-off's own parallel
checks together. Sign-off runs slower beside a build (release 1.1's main
run took 40 min against release 1.0's 29), which is why release 1.1's
sign-off ended 21 min after release 1.2's build. The results do not depend on it: the four databases equal those of the
earlier runs byte for byte.

Since the four databases equal those of the earlier runs, every figure of
``signoff_fadd9a0.rst``, ``eco_spares.rst`` and ``eco_crc_flag.rst``
holds for this run. Release 1.3's main sign-off report gives the same 121
figures as the stage-by-stage run's, except the RTL simulation time (35.3 s against
35.2 s), and ``--record`` rewrote ``runs/signoff.csv`` with the same bytes.
The run was made at 16e8fad; the commits after it add this record and
change documents only.
