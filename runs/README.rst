Runs
====

Each row is one run of the flow that decided something. Slack is setup at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV, the 10% derate on the
typical-only SRAM views and 30 ps of uncertainty, ideal clocks and wires
estimated from placement. Area is standard-cell area without taps; the
macros add 8,270.9 um2. Hold, overflow and DRC columns stay empty until a run
reaches the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - P
     - WNS func (ps)
     - TNS func (ps)
     - WNS capture (ps)
     - WNS shift (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - first synthesis
     - synthesis
     - 64
     -
     -
     -
     -
     -
     -
     -
     - 56,166
     - 6,790.6
     - `first_synthesis.rst`
   * - first synthesis
     - synthesis
     - 32
     -
     -
     -
     -
     -
     -
     -
     - 51,522
     - 6,413.0
     - `first_synthesis.rst`
   * - first placement
     - global placement
     - 64
     - -386.8
     - -20,373
     - -386.8
     - no path
     -
     -
     -
     - 61,946
     - 7,543.0
     - `trial_placement.rst`
   * - trial placement (trial-p32)
     - global placement
     - 32
     - +62.3
     - 0
     - +62.3
     - no path
     -
     - 1.20% of tiles (estimate)
     -
     - 58,119
     - 7,272.6
     - `trial_placement.rst`
   * - trial placement (make place)
     - global placement
     - 32
     - +38.0
     - 0
     - +38.0
     - no path
     -
     - 1.31% of tiles (estimate)
     -
     - 57,062
     - 7,188.7
     - `trial_placement.rst`
   * - backend first pass
     - clock trees
     - 32
     - -7.5
     - -58
     - -289.6
     - -463.1
     - +28.6 SS, +18.9 FF (func)
     -
     -
     -
     - +4.8% (hold buffers)
     - `backend_first_pass.rst`
   * - backend first pass
     - global route
     - 32
     - -42.4
     - -3,075
     -
     -
     - +12.8 SS (func)
     - 0
     -
     -
     -
     - `backend_first_pass.rst`
   * - second pass (p32b)
     - clock trees
     - 32
     - -1.2
     - -2
     - -1.2
     - -0.7
     - +29.1 SS, +15.4 FF (func)
     -
     -
     -
     - 3,804 func and 5 shift hold buffers
     - `backend_second_pass.rst`
   * - second pass (p32b)
     - global route
     - 32
     - +0.6
     - 0
     -
     -
     - +11.3 SS (func)
     - 0 (18.6%)
     -
     -
     -
     - `backend_second_pass.rst`
   * - second pass (p32b)
     - detailed route, extracted
     - 32
     - +9.8
     - 0
     -
     -
     - +4.2 (func), -33.3 (shift)
     - 0
     - 0 (router)
     - 48,047
     -
     - `signoff_p32b.rst`
   * - clean rebuild (p32)
     - global route
     - 32
     - +0.1
     - 0
     -
     -
     - +11.3 SS (func)
     - 0 (18.6%)
     -
     -
     - 3,533 func and 5 shift hold buffers
     - `signoff_clean.rst`
   * - clean rebuild (p32)
     - detailed route, extracted
     - 32
     - +4.3
     - 0
     -
     - -21.8 (scan_en free)
     - +1.2 (func), -56.1 (shift)
     - 0
     - 0 (router)
     -
     -
     - `signoff_clean.rst`
   * - clean rebuild (p32)
     - sign-off
     - 32
     - +4.3
     - 0
     - +4.3
     - +6.8
     - +1.2 FF (func), -56.1 SS (shift)
     - 0
     - 0
     - 58,828
     - 7,704.7
     - `signoff_clean.rst`
   * - closure trial A
     - global route
     - 32
     - -0.01
     - 0
     -
     -
     - +11.2 SS (func)
     - 0 (18.5%)
     -
     -
     -
     - `closure_trials.rst`
   * - closure trial B
     - global route
     - 32
     - +1.2
     - 0
     -
     -
     - +10.2 SS (func)
     - 0
     -
     -
     -
     - `closure_trials.rst`
   * - first closure run (6660f63)
     - sign-off
     - 32
     - +8.0
     - 0
     - +8.0
     - +164.3
     - +4.0 FF (all modes)
     - 0
     - 0
     - 59,528
     - 7,749.5
     - `signoff_record.rst`
   * - run of record (cf5cd60)
     - sign-off
     - 32
     - +7.6
     - 0
     - +7.6
     - +150.0
     - +5.0 FF (all modes)
     - 0
     - 0
     - 59,479
     - 7,746.6
     - `signoff_record.rst`
   * - trial D (new stagger targets)
     - detailed route, own check
     - 32
     - +0.3 (global route)
     -
     -
     -
     - +10.1 SS (func, global route)
     - 0
     - 0 (router)
     - 59,538
     - 7,751.0
     - `signoff_record.rst`
   * - whole run (e7bf040)
     - sign-off
     - 32
     - -6.1
     - -19.9
     - -6.1
     - +151.6
     - +8.9 FF (all modes)
     - 0
     - 0
     - 59,118
     - 7,737.3
     - `signoff_e7bf040.rst`
   * - ECO stage on the e7bf040 routed database
     - ECO (own extraction)
     - 32
     - +2.55
     - 0
     -
     -
     - +10.1 FF (func)
     -
     - 0 (router)
     -
     -
     - `signoff_e7bf040.rst`
   * - run of record (ca378a1)
     - sign-off
     - 32
     - +3.5
     - 0
     - +3.5
     - +217.5
     - +9.9 FF (func)
     - 0
     - 0
     - 59,082
     - 7,736.8
     - `signoff_ca378a1.rst`
   * - former run of record (a9fd009, replaced machine)
     - sign-off
     - 32
     - +3.5
     - 0
     - +3.5
     - +217.5
     - +9.9 FF (func)
     - 0
     - 0
     - 59,082
     - 7,736.8
     - `signoff_a9fd009.rst`
   * - trial G (GROUP_BALANCE=1, from 4_0_scan of a9fd009)
     - global route
     - 32
     - +0.83
     - 0
     -
     -
     - +11.00 (func, estimate)
     - 0
     -
     -
     -
     - `closure_trials.rst`
   * - trial H (delay ahead of the earliest groups)
     - global route
     - 32
     - -0.05
     - 0
     -
     -
     - +10.17 (func, estimate)
     - 0
     -
     - 
     - 
     - `closure_trials.rst`
   * - trial J (gates hung again, lead aimed at 80 ps)
     - global route
     - 32
     - +0.58
     - 0
     -
     -
     - +10.33 (func, estimate)
     - 0
     -
     - 57,905 (standard)
     - 7,650.0
     - `closure_trials.rst`
   * - trial K (lead read against a fresh mean, aimed at 50 ps)
     - global route
     - 32
     - +0.14
     - 0
     -
     -
     - +10.39 (func, estimate)
     - 0
     -
     - 57,303 (standard)
     - 7,606.1
     - `closure_trials.rst`
   * - whole run (00c931e)
     - sign-off
     - 32
     - -10.5
     - -122.9
     - -10.5
     - +189.3
     - +9.9 FF (func)
     - 0
     - 0
     - 57,369 (standard)
     - 7,611.5
     - `signoff_00c931e.rst`
   * - trial L (ECO reads the constraints after the parasitics, from 5_2_route of 00c931e)
     - ECO stage, then sign-off slack only
     - 32
     - +1.26
     - 0
     -
     - +189.47 (flow, before its ECO)
     - +9.52 FF (func)
     - 
     - 0 (router)
     -
     -
     - `closure_trials.rst`
   * - trial M (macro clock gates held closed in the flow's shift constraints; views of 00c931e)
     - views read-back
     - 32
     -
     -
     -
     -
     -
     -
     -
     -
     -
     - `closure_trials.rst`
   * - whole run (2737213)
     - sign-off
     - 32
     - +1.3
     - 0
     - +1.3
     - +189.5
     - +9.5 FF (func)
     - 0
     - 0
     - 57,329 (standard)
     - 7,608.6
     - `signoff_2737213.rst`
   * - trial N (ECO setup margin 10 ps, from 5_2_route of 00c931e)
     - ECO stage
     - 32
     - +5.81
     - 0
     -
     - +188.42 (ECO shift pass)
     - +9.54 FF (func)
     -
     - 0 (router)
     -
     -
     - `closure_trials.rst`
   * - run of record (d91177d)
     - sign-off
     - 32
     - +5.8
     - 0
     - +5.8
     - +188.4
     - +9.5 FF (func)
     - 0
     - 0
     - 57,329 (standard)
     - 7,608.6
     - `signoff_d91177d.rst`
   * - whole run at eafa59c (documents only after d91177d)
     - sign-off
     - 32
     - +5.8
     - 0
     - +5.8
     - +188.4
     - +9.5 FF (func)
     - 0
     - 0
     - 57,329 (standard)
     - 7,608.6
     - `signoff_eafa59c.rst`
   * - trial O (ECO setup in three rounds on the extraction, from 5_2_route of d91177d, 4 threads)
     - ECO stage, finish, sign-off's slack and electrical checks
     - 32
     - +15.2
     - 0
     - +15.2
     - +189.3
     - +9.5 FF (func)
     -
     - 0 (router)
     -
     -
     - `closure_trials.rst`

   * - flip limit ECO on the final database of eafa59c (release 1.1, 10 threads, stage by stage)
     - patch, ECO stage, finish, sign-off of the ECO
     - 32
     - +13.3
     - 0
     - +13.3
     - +188.7
     - +10.1 FF (func)
     - 0
     - 0
     - 57,388 (standard)
     - 7,616.9
     - `eco_flip_limit.rst`
   * - whole run at fadd9a0: release 1.0, then the flip limit ECO (release 1.1), 12 threads
     - sign-off of both
     - 32
     - +5.8 (1.0), +13.3 (1.1)
     - 0
     - +5.8 (1.0), +13.3 (1.1)
     - +188.4 (1.0), +188.7 (1.1)
     - +9.5 FF (1.0), +10.1 FF (1.1)
     - 0
     - 0
     - 57,329 (1.0), 57,388 (1.1)
     - 7,608.6 (1.0), 7,616.9 (1.1)
     - `signoff_fadd9a0.rst`

Figures of the bench come from ``signoff run --only bench``; the latest are in
the README's table.
