CRC flag ECO (release 1.3)
==========================

Release 1.3 adds ``ERROR.crc_fail`` to the routed database of release 1.2
by a metal-only change. The plan is ``eco/crc_flag/plan.rst``, reviewed
before the sign-off run (rows 39 to 43 of the design review), and the
script is ``eco/crc_flag/rewire.tcl``. Every figure below comes from one
stage-by-stage run on 2026-12-24 at 12 threads, on release 1.2's final
database of the run at 715aee9 (MD5 ``b57d84fdded0e890b8e4561abed3010e``):
``make crc-layout``, then ``make crc-signoff`` (the synthesis of the
patched copy, the views, both sign-off configurations, the views read-back
and the own checks), 80 min in all beside a CI run. The first sign-off run
ended ``SIGNOFF FAIL`` with the mutants as its only failure, because their
pending row was written while that run was under way. A second run of
``signoff/tornio_pdec_crc_flag.toml --record`` (32 min), with the row in
place from its start, gave the verdict below and the same figures. The
whole ``make signoff`` at 16e8fad (``signoff_16e8fad.rst``) built the same
final database, byte for byte, and its main sign-off report
repeated every figure but the RTL simulation time.

Rewiring
--------

The script checked the driver of each of the eleven tapped nets and that
each of the 13 planned spares was unused, cleared their ``dont_touch``,
moved their pins off the tie nets, put the flop into chain 0 after
position 138 and moved ``eco_fl_rdata[1]/B`` onto the new read term. The
incremental route of the 30 changed nets (17 new, 11 tapped, two tie nets)
ended with 0 violations, and the whole stage with the flow's finish took
17 min::

   Chain 0, after position 138: u_regs.fail_count[0]$_SDFFE_PP0P_ to u_regs.fail_count[1]$_SDFFE_PP0P_, 2.4 um of new scan wire
   Clock clknet_leaf_9_u_clock_ctrl.g_group\[0\].u_mux.clk_out_regs, scan enable net15904
   Routed 30 nets, 0 violations

The final database has MD5 ``679f55e486778ad3facd29dc702832d1``.
``runs/crc_flag.png`` (``make crc-picture``) shows the register unit's
corner from 176 to 196 um in x and 116 to 144 um in y, with clusters 002
(below) and 033 (above) and the new nets highlighted, over the cells and
the reserved M7 strips.

Sign-off
--------

``signoff/tornio_pdec_crc_flag.toml``: ``SIGNOFF OPEN``, 29 passed (the 28 of release 1.2 and the faults check). Only the mutants are
open, on the row ``tornio_pdec-crc_flag:mutants:all``: 24 of 30, control 17
of 20, the same draw and survivors as release 1.2.
``signoff/tornio_pdec_crc_flag_shift.toml --only power,ir``: power and IR pass (12.939 mW, against 12.938 mW in release 1.2).

The frozen check passed on all four keeps (pins, pin order, outline,
``base_layers``: 0 changes each), and the goals hold ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0. The router
rerouted only the 30 changed nets (``nets_rerouted`` 30, against 778 for
release 1.2's spares). Equivalence proved 6,876 of 6,876 registers' next
states against the synthesis of the patched RTL, the flag among them,
although the spare flop stores its complement. The gate-level bench passed
24 of 24 runs, and the faults check caught each hand-made fault of the
flag:

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
   * - ``not_sticky``
     - run ``flips``: "ERROR reads 0x00000000, expected 0x00000002"
   * - ``clear_ignored``
     - run ``core_reset`` then ``crc_fail``: "ERROR reads 0x00000002, expected 0x00000000"
   * - ``clear_wins``
     - run ``core_reset`` then ``crc_fail``: "a write of 0x2 to ERROR leaves ERROR.crc_fail set for a failure from offset 18 on, and reads place the access at offset 17"

Release 1.2 against release 1.3
-------------------------------

From the sign-off reports of release 1.2's stage-by-stage run (equal
database) and of this run. No slack moved by more than 0.3 ps, since no
worst path passes the new logic.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup, func and capture, SS / TT / FF (ps)
     - +13.0 / +144.6 / +197.9
     - +13.0 / +144.6 / +197.6
   * - hold, func and capture, SS / TT / FF (ps)
     - +16.0 / +14.9 / +10.1
     - +16.0 / +14.9 / +10.1
   * - setup, shift, SS / TT / FF (ps)
     - +188.0 / +826.9 / +1,156.4
     - +188.0 / +826.9 / +1,156.4
   * - hold, shift, SS / TT / FF (ps)
     - +22.4 / +19.9 / +10.7
     - +22.4 / +19.9 / +10.7
   * - IR drop, peak decode, VDD / VSS
     - 1.83% / 2.00% (30.132 mW)
     - 1.83% / 2.00% (30.133 mW)
   * - IR drop, shift with random fill, VDD / VSS
     - 0.67% / 0.82%
     - 0.67% / 0.82%
   * - power, peak decode (mW)
     - 30.132
     - 30.133
   * - leakage at TT (mW)
     - 1.63417
     - 1.63417
   * - registers
     - 6,856
     - 6,857
   * - wire length (um)
     - 419,410
     - 419,512

Group 0 clock, which gained the register, from the own final check at SS
(the same in both releases to 0.1 ps): latest arrival 353.2 ps, skew
67.6 ps, mean 323.1 ps. On its leaf net ``clknet_leaf_9``, read by
OpenSTA with sign-off's parasitics and constraints:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - sinks
     - 16
     - 17
   * - arrival at the sinks, func SS (ps)
     - 561.6 to 562.9
     - 561.4 to 562.5
   * - slew at the sinks, func SS (ps)
     - 24.7 to 25.2
     - 24.5 to 24.8
   * - arrival at the sinks, func FF (ps)
     - 342.3 to 343.8
     - 342.3 to 343.7

The new paths, in the same OpenSTA sessions (ps). The flag's D path and the
read term meet the plan's estimates, and the hold at the flag's D (32.2 ps
at FF) matches release 1.2's ``fail_count[0]/D`` (32.9 ps), as row 39 of
the review expected.

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup func SS
     - hold func FF
     - hold capture FF
     - hold shift FF
   * - ``spare_002_flop_0/D`` (the flag)
     - +260.0
     - +32.2
     - +32.2
     - not timed (D is cut in shift)
   * - ``spare_002_flop_0/SI``
     - +859.0
     - +22.5
     - +22.5
     - +22.5
   * - ``u_regs.ack_rdata[1]/D``
     - +166.4 (+165.3 before)
     - +46.8 (+47.0)
     - +46.8 (+47.0)
     - not timed
   * - ``u_regs.fail_count[1]/SI``
     - +849.3 (+857.2)
     - +26.1 (+23.3)
     - +26.1 (+23.3)
     - +26.1 (+23.3)

Spares and own checks
---------------------

Every own check passed on the new database: the chain trace (6,853 of
6,853 scan flops, chain 0 with 438 cells, lengths 423 to 438, 3.55%), the
floorplan check (22 of 22, largest group 25.36%), the final check (19 of
19: hold buffers 5.05%, SLVT 9.66%, M7 reservation 33.86% with no block
wire on it, shift spacing at SS, TT and FF as in release 1.2, group 0
insertion 353.2 ps and skew 67.6 ps at SS, macro clock lead 17.5 to
69.7 ps at FF), the shift simulation (16 of 16 chains, chain 0's 438 cells
each holding its bit with ``output_inverted 0``), the four-state simulation
on the patched RTL (9 of 9) and the spare check (11 of 11). The views
read-back passed 77 of 77 (largest difference 15.6 ps, against 15.4 ps in
release 1.2).

The spare check lists the 13 used spares with their nets and judges the
1,427 unused ones as before. The inventory and the largest distance from a
logic cell to an unused spare of each kind:

.. list-table::
   :header-rows: 1

   * - kind
     - used
     - left
     - farthest (um), release 1.2 in brackets
   * - nand2
     - 3
     - 189
     - 15.82 (15.50)
   * - nor2
     - 3
     - 189
     - 15.25 (14.55)
   * - inv
     - 1
     - 191
     - 14.58 (14.58)
   * - buf
     - 0
     - 96
     - 14.74 (14.74)
   * - aoi21
     - 2
     - 94
     - 16.82 (15.01)
   * - oai21
     - 1
     - 95
     - 17.87 (15.47)
   * - mux2
     - 2
     - 94
     - 17.79 (15.80)
   * - xnor2
     - 0
     - 96
     - 15.66 (15.66)
   * - flop
     - 1
     - 191
     - 15.28 (15.28)

The oai21 and mux2 now reach 17.87 and 17.79 um near the register unit,
within the 18 um limit, so a further change there should take those kinds
from clusters 081 or 058 and allow for the distance.

Second build at 52b280a
-----------------------

To try the new part of ``make signoff`` before a whole run, a fresh clone
at 52b280a, with an empty build folder holding only the final databases of
releases 1.0 and 1.1 from the run at 715aee9 and release 1.1's patched
copy, ran release 1.2's build and then the recipe's last step as the
Makefile writes it (release 1.2's sign-off in the background beside
release 1.3's build, then release 1.3's sign-off), at 12 threads:

.. list-table::
   :header-rows: 1

   * - part
     - time
     - result
   * - release 1.2 build, with a CI run beside it
     - 35 min (17:39 to 18:14)
     - final database MD5 ``b57d84fdded0e890b8e4561abed3010e``, equal to the run at 715aee9
   * - release 1.3 build (synthesis of the copy, rewiring, finish, views)
     - 32 min (18:14 to 18:46)
     - final database MD5 ``679f55e486778ad3facd29dc702832d1``, equal to the stage-by-stage run
   * - release 1.3 sign-off
     - 27 min for the main configuration, 15 for the shift workload, then the views read-back and the own checks
     - ``SIGNOFF OPEN``, 29 passed, only mutants open; views 77 of 77

Release 1.2's sign-off did not run in it. Its first step, the check of
release 1.1's copy (``make eco-src``), and the same step called by release
1.3's build wrote one temporary file of input sums at the same moment, and
one of them removed it under the other (``rm: cannot remove
'build/eco/flip_limit/inputs.sha256.new'``), so release 1.2's part stopped
at once and release 1.3's went on alone. Each caller of the two copy
checks now writes a temporary file of its own. Five rounds of three such
checks started together then ran without an error. Because release 1.2's
sign-off was missing, the 32 min of release 1.3's build were not measured
beside it, and the time of the last step with both is still an estimate.

What was not run
----------------

The whole ``make signoff`` from a clean checkout with release 1.3 ran at
16e8fad in 5 h 56 min (``signoff_16e8fad.rst``). That is 26 min more than
the 5 h 30 min wanted; the parts' times and where the time went are in that
record.
``signoff run --release`` was not run, because the mutant row is open.
