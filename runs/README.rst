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
   * - spare cell ECO on the final database of release 1.1 from the run at fadd9a0 (release 1.2, 12 threads, stage by stage)
     - cluster plan, placement, tie nets, route, fill, finish, sign-off of the ECO
     - 32
     - +13.0
     - 0
     - +13.0
     - +188.0
     - +10.1 FF (func)
     - 0
     - 0
     - 58,828 (standard, 1,440 spares)
     - 7,794.7
     - `eco_spares.rst`
   * - CRC flag ECO on the final database of release 1.2 from the run at 715aee9 (release 1.3, 12 threads, stage by stage)
     - rewiring of 13 spares, incremental route, finish, sign-off of the ECO
     - 32
     - +13.0
     - 0
     - +13.0
     - +188.0
     - +10.1 FF (func)
     - 0
     - 0
     - 58,828 (standard, 13 spares used)
     - 7,794.7
     - `eco_crc_flag.rst`
   * - whole run at 16e8fad: releases 1.0, 1.1, 1.2 and 1.3, 12 threads
     - sign-off of all four
     - 32
     - +5.8 (1.0), +13.3 (1.1), +13.0 (1.2, 1.3)
     - 0
     - +5.8 (1.0), +13.3 (1.1), +13.0 (1.2, 1.3)
     - +188.4 (1.0), +188.7 (1.1), +188.0 (1.2, 1.3)
     - +9.5 FF (1.0), +10.1 FF (1.1, 1.2, 1.3)
     - 0
     - 0
     - 57,329 (1.0), 57,388 (1.1), 58,828 (1.2, 1.3)
     - 7,608.6 (1.0), 7,616.9 (1.1), 7,794.7 (1.2, 1.3)
     - `signoff_16e8fad.rst`

Figures of the bench come from ``signoff run --only bench``; the latest are in
the README's table.

Releases
--------

The design has five named releases, and none is signed off. Release 1.0
is commit eafa59c, release 1.1 is commit fadd9a0, release 1.2 is commit
715aee9 and release 1.3 is commit b867960. Each has its verdict, its open
items and its hand-off in its own record: release 1.0 in
``signoff_d91177d.rst`` (section Release 1.0), release 1.1 in
``eco_flip_limit.rst`` and ``signoff_fadd9a0.rst`` (section Release 1.1),
release 1.2 in ``eco_spares.rst`` and ``signoff_715aee9.rst``, and release
1.3 in ``eco_crc_flag.rst`` and ``signoff_16e8fad.rst``. Release 1.4, the
shipping one, is the function of release 1.3 laid out afresh from one RTL,
with IR at the plan's 12 bumps, no functional port register at a chain end
and a port clock stage (``signoff_618fdd9.rst``, run of record
``signoff_29cddd7.rst``). The ECO scripts of
releases 1.1 to 1.3 run at 16e8fad and not on main.

Whole runs
----------

The run of record of release 1.4 is one uninterrupted ``make signoff``
from a clean checkout at 29cddd7 (``signoff_29cddd7.rst``). Its verdict is
``SIGNOFF OPEN`` with 27 checks passed, the lock not applicable in a clean
clone, and only the mutant bar open; every own check passed and the target
exited with status 0. Two earlier runs led to it (``signoff_618fdd9.rst``):

- The whole run at 618fdd9, without the port clock stage, failed sign-off's
  port skew check (56.4 ps at SS against 50) and exited with make's status
  2.
- The run at 134d706 from that run's spare-stage database, with the port
  clock stage, gave ``SIGNOFF OPEN`` with 28 checks passed and the final
  database that the run of record repeated byte for byte.

The run of record of release 1.0 is one uninterrupted ``make signoff``
from a clean checkout at commit d91177d (``signoff_d91177d.rst``). Its
verdict is ``SIGNOFF OPEN`` with 27 checks passed. Three more whole runs
bracket it:

- The run at 2737213, one commit earlier and without the ECO stage's setup
  margin, gave the same verdict with +1.3 ps of setup at SS
  (``signoff_2737213.rst``).
- The run at eafa59c, the first commit whose README has the section Release
  1.0, repeated the run of record. It gave the same final database (byte
  for byte), the same verdict and every figure of sign-off's report but a
  simulation time (``signoff_eafa59c.rst``).
- The run at fadd9a0 built release 1.0 with the same figures and then the
  flip limit ECO of release 1.1 in one ``make signoff``
  (``signoff_fadd9a0.rst``).

The whole runs at 715aee9 and 16e8fad built releases 1.0 to 1.2 and 1.0 to
1.3 (``signoff_715aee9.rst``, ``signoff_16e8fad.rst``).

Run times and thread count
--------------------------

The whole run at 29cddd7 took 2 h 51 min at the default of 12 threads on a
15-core machine with nothing beside it, and the one at 618fdd9 2 h 53 min
with a second flow run beside it for part of that time.
The run of record of release 1.0 took 2 h 46 min, and the whole run at
16e8fad, releases 1.0 to 1.3, 5 h 56 min with nothing beside it.

OpenROAD's results repeat exactly only at the same thread count, so a run
that is compared with a recorded one must keep the default (``make
signoff THREADS=12``). At that count the runs at 1bf0228, 618fdd9 and
29cddd7 gave the same spare-stage database, byte for byte
(``fb7dfd417883616889c31bd7c1eb8cfa``), with or without other runs beside
them, and the runs at 134d706 and 29cddd7 the same final database
(``bdcd4466b6ec1f6960eb75eba3a37672``).

RTL freeze
----------

RTL freeze is declared. The RTL of the SLVT shift delay line is frozen, and
the outline that it gave at 48% utilization (core 199.584 x 159.570 um, die
206.496 x 164.970 um) is fixed in ``flow/setup.tcl`` and is a locked goal
(die area at most 34,066 um2). The arithmetic is in the specification,
section Floorplan. One RTL change came after the freeze, for a failing
gate-level test (review row 22). The mask RAM's port is held shut for four
``clk`` cycles after a shift by four plain flops, which stay off the chains.

Known weaknesses
----------------

These are weaknesses of release 1.4, not limits of the specification.

- The mutant bar is missed (24 of 30 caught, 26 needed). The survivors and
  the four attempts are in ``mutants.rst``.
- Setup at SS has 9.2 ps of margin and hold at FF 9.7 ps (run at 29cddd7).
  The worst setup paths run from one sequencer control register through an
  86-load net across a slice of the PE array. The ECO stage's repair reads
  that net from placement once it has touched a load, 23 ps better than
  extracted (``eco_gap.rst`` for the same effect in release 1.0), and the
  three rounds of ``ECO_SETUP_ROUNDS`` read the old SPEF on changed nets,
  which reported -12.0 ps where the extraction after the reroute gave
  +7.2 ps. A top level that times the block flat should check hold inside
  it again.
- The port clock stage decides on SPEF read back in a session of its own.
  An extraction in the same session gave clock arrivals about 170 ps
  earlier on the same database (``signoff_618fdd9.rst``); the cause was
  not found.
- The spare stage needed three of its four retries after DRT-1231 on flop
  scan pins beside new spares.
- Port skew at SS has 6.4 ps of margin (43.6 ps against 50), met only after
  the port clock stage's six SLVT swaps; by ``port_skew.tcl`` the latest LLR
  input register at SS is 49.7 ps from the mean of the port registers alone
  (``signoff_29cddd7.rst``).
- Sign-off's DRC deck judges only the windows of its default draw, and does
  not judge the markers in 17 rules that stock blocks break too. Other draws
  were run only on the layout of releases 1.0 to 1.3 (``drc_seeds.rst``).
- With the derates applied, the shift spacing at TT and FF falls below
  400 ps. The specification's bound is on the nominal arrivals, and the
  derated figures are recorded for information.
- Results repeat only at the same thread count (section Run times and
  thread count).

Repository
----------

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``doc/``
     - the specification, the interface, the design review, integration notes
   * - ``rtl/``
     - SystemVerilog RTL, one module per file; ``rtl/models/`` has the macro
       simulation models
   * - ``tb/``
     - the block testbench, written from the interface specification
   * - ``model/``
     - the bit-exact reference model and the vector generator
   * - ``tests/``
     - vectors (``tests/cases/``) and unit benches (``tests/unit/``)
   * - ``constraints/``
     - SDC for the func, capture and shift modes
   * - ``flow/``
     - the physical flow (OpenROAD-flow-scripts with the block's own Tcl)
   * - ``checks/``
     - the project's own target checks
   * - ``eco/``
     - the ECOs of releases 1.1 to 1.3 (plans, patches and scripts, which
       run at 16e8fad), and the spare cell placement that the flow runs
   * - ``signoff/``
     - the sign-off configuration and the specification's locked limits
   * - ``runs/``
     - run records, the layout pictures and report excerpts
