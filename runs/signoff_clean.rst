Clean rebuild and sign-off
==========================

``make signoff THREADS=8`` ran in a fresh clone at the commit of the RTL
freeze, with an empty build folder, from synthesis to GDS and sign-off. It is
the run that the README's figures come from. The clone followed the main
line for the stages that changed while it ran, so the flow it ran is this
commit's except for two later fixes that it did not get:

- synthesis through detailed routing ran at the freeze commit: chains
  without the delay cells on the ring hop;
- the ECO stage failed twice and was changed on the main line while the
  clone waited at detailed routing. The clone was brought up to date, its
  results were touched to stay newer than the new scripts, and ``make
  signoff`` was started again there. The finish pass of the ECO stage was run
  by hand once with the same settings, after the fillers of the LVT and SLVT
  flavours were added (``DPL-0050 No fillers found for LVTN``).

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 51,944 cells, 6,487.1 um2 (4 minutes)
   * - floorplan and placement
     - core 199.584 x 159.570 um, die 206.496 x 164.970 um (17 minutes)
   * - clock trees and repair
     - 3,533 func and 5 shift hold buffers; setup +1.4 ps, hold +18.1 ps; macro clock leads 27 to 74 ps at FF
   * - global route
     - no overflow (18.6% used, 524 mm); setup -48.5 ps before repair, +0.1 ps after; hold +11.3 ps
   * - detailed route
     - no violation after 44 minutes at 8 threads (425.8 mm, 613k vias)
   * - ECO, extracted
     - func setup +4.3 ps, hold +1.2 ps; shift (``scan_en`` free) hold -56.1 ps on one endpoint, left unrepaired because the ECO's incremental detailed route is switched off; 113 slew violations counted
   * - finish and GDS
     - metal fill, final report, GDS and the views (6 minutes)

The ECO stage's detailed route, on a routed database read from disk, reported
about 790,000 violations at 40% of its first pass for four rerouted nets, and
782,577 after a block-wide ``repair_design``. Repairs in the ECO stage are
therefore made only with ``ECO_REPAIR=1``, and by default it reports the
failing endpoints and keeps the routing.

Sign-off
--------

``signoff run signoff/tornio_pdec.toml`` gave ``SIGNOFF FAIL``: 22 checks
passed, crossings, slack, clocks, electrical, constrained and record failed,
and mutants stayed open on its pending row.

.. list-table:: Slack by mode and corner (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +4.3
     - +139.2
     - +206.0
     - +18.8
     - +13.5
     - +1.2
   * - capture
     - +4.3
     - +139.2
     - +206.0
     - +18.8
     - +13.5
     - +1.2
   * - shift
     - +6.8
     - +711.3
     - +1,080.0
     - -56.1
     - -28.8
     - -17.9

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - value
   * - router violations, DRC
     - 0, 0 (44,054 markers of the stock deck that the kit's own blocks also carry)
   * - LVS
     - pass (7 of 7 items)
   * - power, peak decode
     - 30.4 mW, of which 24.2 mW are the SRAM estimates and 1.6 mW leakage at TT
   * - IR drop, peak decode
     - 1.82% (12.7 mV), limit 2.4% at the workload's power (3% at 1.25 times)
   * - cells
     - 48,047 logic cells, 58,828 placed, 7,704.7 um2, 50.6% utilization
   * - clock slew, TT
     - 88.6 ps worst (limit 60 ps)
   * - port skew, func at SS
     - 54.7 ps worst (limit 50 ps), 58 of 419 port registers
   * - mutants
     - 24 of 30 (80%), control 15 of 20 (75%)

The failing items are in ``signoff/pending`` with these figures. Two of them
were judged again on this database after changes to the configuration: the
crossings check with the ring and reset entries passed (8 of 8 items,
``signoff run --only crossings``), and the constrained check passed (26 of
26 items, ``signoff run --only constrained``) once ``scan_in`` had a
one-period bound in func and capture instead of a false path.

Own checks
----------

The own checks ran by hand on the final results, with the commands of ``make
own-checks``, after the chain check's sub-make had started to rebuild the
clone from synthesis once its scripts were updated (it was stopped before it
reached the routed results, and ``make own-checks`` no longer calls make).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - chain trace (``flow/check_chains.tcl``)
     - 16 chains as in the chain file, lengths 423 to 434
   * - floorplan check on the final database
     - 22 of 22, utilization 50.57% without fill, SLVT 7.81%
   * - final check (``checks/final.tcl``)
     - 14 of 15: hold buffers 6.27% of the cell area (4.13% func, 2.14% scan paths), SLVT 7.81%, M7 reservation kept with no block wire on it, group shares up to 25.34%, chain lengths within 2.60%, every SE pin on ``scan_en``; shift spacing missed at FF
   * - shift simulation (``checks/shift_sim.sh``)
     - 16 of 16 chains, 904 bits at each output and every cell's held bit as expected, 114 s
   * - four-state simulation (``checks/fourstate.sh``)
     - 9 of 9

.. list-table:: Shift spacing, latest flop of a group to the earliest of the next (ps, nominal arrivals; derated in brackets)
   :header-rows: 1

   * - corner
     - 0 to 1
     - 1 to 2
     - 2 to 3
   * - SS
     - 739.3 (674.3)
     - 625.6 (477.5)
     - 582.5 (353.0)
   * - TT
     - 547.1 (499.3)
     - 469.7 (360.6)
     - 444.4 (275.4)
   * - FF
     - 445.6 (407.1)
     - 386.4 (298.2)
     - 369.1 (232.1)

The step between the mean group arrivals is about 1,040 ps at SS and 590 ps
at FF, so most of the loss is the spread of arrivals inside the later groups,
which grows from group 0 to group 3 and is not yet explained.

.. list-table:: Static IR drop (clean rebuild)
   :header-rows: 1

   * - workload
     - power
     - VDD
     - VSS
   * - peak decode
     - 30.4 mW
     - 1.54% (10.8 mV)
     - 1.82% (12.7 mV)
   * - shift, random fill
     - 13.1 mW
     - 0.60% (4.2 mV)
     - 1.14% (8.0 mV)

The SRAM power in both is the specification's estimate, so both drops are
estimates too.

After the run
-------------

The two fixes that came after the run were tried from its tree, with the
scripts run one at a time (variant ``p32e``). The second stitch put the five
delay cells on the ring hop, and clock-tree repair gave the same figures as
before (3,534 func and 5 shift hold buffers, setup +1.4 ps, hold +18.1 ps).
Global route then stopped in ``repair_design`` with ``RSZ-3006 Failed to
insert buffer before loads for net _01135_``, so ``repair_design`` was taken
out of the global-route stage again, and the slew misses stay open. Global
route without it then passed (setup +1.1 ps, hold +13.2 ps in func after
repair), and shift mode with the delay cells read +46.6 ps of hold at SS over
all endpoints on the global-route wires. The delay cells have not yet reached
a detailed-routed run.
