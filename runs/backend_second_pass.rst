Scan, clock trees and hold repair: second pass
==============================================

The first backend pass left four findings: the shift spacing missed 400 ps at
FF, capture missed setup by 290 ps, chain hops between the ring and core
clocks were unbounded crossings, and hold repair added 4,761 buffers in func
and 808 in shift. This pass took the frozen RTL (``make place``, P = 32)
through the scan and clock stages as the variant ``p32b``, at 6 threads, and
studied the macro clock lead on copies of its tree. Slack is at SS unless
noted, from ``flow/clock_report.tcl`` on ``4_cts.odb`` with wires estimated
from placement.

Delay line
----------

Twelve RVT HB4xp67 cells a step have an SS to FF delay ratio of 2.2
(measured on a 10-cell chain in OpenSTA: 1,055 ps at SS, 478 ps at FF). The
SLVT cell has 1.82 (620 and 340 ps). The line is now 17 SLVT cells a step.

.. list-table:: Mean group arrival in shift, scan_en free (ps)
   :header-rows: 1

   * - corner
     - group 0
     - group 1
     - group 2
     - group 3
     - mean step
   * - SS
     - 506
     - 1,547
     - 2,586
     - 3,656
     - 1,050
   * - FF
     - 300
     - 878
     - 1,469
     - 2,081
     - 594

From the latest flop of a group to the earliest of the next, with the 5%
derates applied to both, the FF spacing is 403, 345 and 266 ps. The derates
act on the whole line, so the spacing falls by about 0.1 of the arrival with
every step. Without derates the spacing is the step less the skew of the two
groups, about 500 ps at FF; the own final check judges the nominal arrivals
and prints the derated figure beside them.

Capture
-------

The capture miss was the reset: ``rst_n`` had its input delay counted from
the register nearest the mean clock arrival, so the 1 ns bound on the direct
reset in test mode included that register's 500 ps of latency. The bound now
counts from the clock's source edge. Capture setup after the tree went from
-289.6 ps to -1.2 ps, the same as func.

Chains
------

The 109 flops on the ring clock now form one segment at the head of chain 0,
which leaves one ``ring_clk`` to ``clk`` hop. After the tree is built the
chains are stitched again along the leaf nets (``LEAF_ORDER=1``), keeping the
group cut and the lengths (423 to 434 cells, 2.6%).

.. list-table:: Hold before repair at FF, func, on the trial tree
   :header-rows: 1

   * - chain order
     - failing endpoints
     - of them on SI pins
   * - by location
     - 2,294
     - 600
   * - by clock leaf
     - 1,759
     - 91

Shift hold repair went from 808 buffers to 5.

Macro clock lead
----------------

``p32b`` chose, for each macro clock gate, a tree net within 150 um whose
arrival gave a 50 ps lead at SS. The leads came out between -63 and +62 ps,
and ten gates were 47 to 63 ps late. The clock report showed why: the tree
builder had taken the gates as sinks and put chains of delay buffers in
front of the regfile gates, about 600 ps on the worst, and an ICGx1 took
about 210 ps to switch the 25 fF macro clock pin. Walking up a gate's own
branch could not recover the lead, because the branch's root was still late
once the gate's own delay was added.

The gates now sit out of the tree build at the ICGx4 size and are hung
afterwards on ungated tree nets, measured over four rounds. A net behind
another clock gate is refused, since the macro would then be clocked only
when that gate is open. Measured at SS the leads were 54 to 146 ps with two
gates late, but the macros' hold of 50 ps is judged at FF, where a lead
measured at SS shrinks by half. Measured at FF, on a copy of the new tree
with chains by leaf:

.. list-table:: Macro clock lead and macro hold before repair, at FF
   :header-rows: 1

   * - lead measured at
     - leads (ps)
     - macro inputs failing hold
     - their total slack (ns)
   * - SS
     - -76 to +146
     - 1,295
     - -48.0
   * - FF
     - +27 to +74
     - 374
     - -4.0

Hold repair
-----------

.. list-table:: Buffers added by hold repair
   :header-rows: 1

   * - run
     - func (margin 20 ps)
     - shift
   * - first pass, trial netlist
     - 4,761
     - 808
   * - ``p32b``, chains by leaf, gates on the tree
     - 3,804
     - 5
   * - gates off the tree, lead at SS (stopped after the tree)
     - 4,262
     - 4

After repair ``p32b`` has setup -1.2 ps in func and capture (three
endpoints, TNS -2.4 ps) and hold +29.1 ps at SS and +15.4 ps at FF.
Global routing had no overflow (18.6% of the resources, 524 mm of wire),
and repair there left setup at +0.6 ps and hold at +11.3 ps. The flow that
``make cts`` now runs, with the lead measured at FF, is in the clean rebuild
recorded with the sign-off run.
