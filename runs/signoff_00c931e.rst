Whole run at 00c931e
====================

``make signoff`` ran once from a fresh clone at commit 00c931e, uninterrupted,
with an empty build folder and the default thread count (12), from 23:55 to
02:38 UTC. It is the first whole run with the group balance and the macro
clock gates hung against a fresh mean (trial K in
``runs/closure_trials.rst``). It is not the run of record: that stays at
a9fd009. Short excerpts of its output are in
``runs/excerpts/signoff_00c931e.txt``, written by ``runs/excerpt.sh``. The
``runs/signoff.csv`` that it wrote was not committed, since it is not the run
of record.

Result
------

``SIGNOFF FAIL`` with 26 checks passed: setup at SS in func and capture
misses by 10.5 ps, and the mutant bar is open as before (24 of 30, 26
needed; control draw 17 of 20). ``make views-check`` passed 73 of 77: the
shift model at SS is 34.3 to 40.8 ps off flat timing on the 16 scan ports,
against 18 ps. Every own check passed, the clock-tree plan's targets among
them.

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
     - **-10.5** (33 endpoints)
     - +133.0
     - +191.7
     - +16.1
     - +15.0
     - +9.9
   * - shift
     - +189.3
     - +827.7
     - +1,156.9
     - +22.3
     - +19.9
     - +11.3

The setup miss runs from ``dec_ready`` to ``u_core.u_output.word[4]``
through ``hold21371``, a BUFx2 of 35.0 ps that the ECO stage's hold repair
put on ``dec_ready``. The ECO stage read the constraints before the
parasitics, so the port budgets counted from a reference register picked
with no wire load, and its last summary read -2.52 ps with one violator. The
cause, the fix and trial L, which took the fixed ECO stage from this run's
routed database to +1.26 ps at SS, are in ``runs/closure_trials.rst``.

Router violations 0, DRC 0 (258 rules), LVS pass; worst slew 316.5 ps at SS
(limit 320); clock slew 35.2 ps at TT (limit 60); port skew 27.7 ps at SS
(limit 50, 422 port registers); gate-level bench 24 of 24; coverage 100% of
lines and 99.8% of branches. Static IR drop, peak decode (30.12 mW): VDD
1.83%, VSS 2.00%; shift with random fill (12.93 mW): VDD 0.67%, VSS 0.82%.
57,369 standard cells (own final check), 7,611.5 um2, 50.28% utilization.

Own checks
----------

Chain trace passed; floorplan 22 of 22; final check 19 of 19; shift
simulation 16 of 16 chains; four-state 9 of 9. Hold buffers 5.21% of cell
area (2.71% on func paths, 2.49% on scan paths), against 6.72% at a9fd009;
SLVT 9.90%; chain lengths 423 to 434 (2.60%).

.. list-table:: Clock-tree plan targets, own final check
   :header-rows: 1

   * - target
     - this run
     - run of record a9fd009
   * - group means at SS, within 40 ps
     - 323.0, 328.7, 314.4, 301.6 ps, 27.0 ps apart
     - 344.8, 329.1, 290.8, 300.1 ps, 54.0 ps apart (fails)
   * - insertion at SS, at most 600 ps (ring 300)
     - 376.7 ps (ring 93.6)
     - 376.9 ps (ring 93.6)
   * - skew in a group at SS, at most 100 ps (ring 30)
     - 95.5 ps (ring 4.2)
     - 95.5 ps (ring 4.2)
   * - macro clock lead at FF, 50 ps within 40 ps
     - 17.5 to 69.7 ps
     - 3.9 to 43.5 ps (fails)

Shift spacing, nominal (derated), groups 0-1 / 1-2 / 2-3: SS 732.9 / 696.7 /
718.1 ps (667.6 / 542.6 / 471.8), TT 544.8 / 522.4 / 545.9 (496.8 / 408.9 /
364.3), FF 445.3 / 429.6 / 452.0 (406.7 / 337.8 / 304.9). The delay line
took the same cells as at a9fd009: three ahead of the ring mux, and none,
two and five ahead of groups 1, 2 and 3.

Views
-----

.. list-table:: Largest difference, model against flat timing (tolerance 18 ps)
   :header-rows: 1

   * - view
     - largest difference
     - where
   * - func, SS
     - -15.9 ps
     - hold at ``llr_data[158]``
   * - func, FF
     - +9.9 ps
     - setup at ``llr_data[158]``
   * - shift, SS
     - **+40.8 ps** (fails)
     - clock to output, ``scan_out[7]``
   * - shift, FF
     - passes (within 18 ps)
     -

At shift SS every scan port is off by about the same amount (setup at the
inputs -34.3 ps, hold +29.8 ps, clock to output +40.8 and -34.2 ps), which
points at the clock reference that the budgets count from rather than at
the model's arcs. The written shift constraints at SS count from
``u_core.u_pe_array.g_slice[2].a_slice[58]/CLK`` (2405.0 ps late, 2261.7 ps
early), as at a9fd009. A session built like the read-back's flat side, on
this run's views, asked the constraints' helper for its reference after the
constraints were read and got
``u_core.u_input_buffer.g_regfile[0].u_regfile.u_regfile/rclk`` (2364.0 ps
late, 2226.3 ps early), 41.0 ps earlier. The flow's shift constraints leave
``scan_en`` free, so the macro clock pins count among the registers, and at
SS the mean arrival falls between two groups, about 20 ps from either pin.
The flow's shift constraints now hold the macro clock gates closed; the
shift views of this run's database, written again with them, passed the
read-back (trial M in ``runs/closure_trials.rst``; design review, row 26).

The layout picture of the run of record was not redrawn from this run.
