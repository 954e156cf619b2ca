Integration notes
=================

Tornio-PDEC is delivered as one hardened block, ``tornio_pdec``, for the
baseband's top level, which carries two of them on one register ring. This
page lists what you need to place and connect it. The ports, protocols and
registers are in the interface specification, and the design is not yet
signed off (see the README).

Placement
---------

The block is a rectangle of 206.1 by 164.7 um (width to height 1.25) at
P = 32. Its pins sit by edge: the LLR input, ``clk`` and ``rst_n`` on the west,
the decoded output on the east, the register ring on the north, and the test
ports on the south. Place it with the LLR pins facing the demapper, because
the LLR inputs have only 400 ps of budget.

The block uses M1 to M7 for signals. One third of the M7 tracks, as 33 strips
2.016 um wide every 6.144 um over the whole height, is kept free for routes
that cross the block. M8 and M9 carry the block's supply mesh. Each supply is
fed from the bumps above the block, a 50 um array with VDD and VSS in a
checkerboard and the first bump at (25, 25) um from the block's lower-left
corner, through the M9 straps under each 20 um pad.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - relation
   * - ``clk``
     - 1.0 GHz
     - decoder; LLR and output ports are timed against it
   * - ``ring_clk``
     - 100 MHz
     - asynchronous to ``clk``; ring ports are timed against it
   * - ``test_clk``
     - 200 MHz
     - scan shift only; asynchronous to both

The port budgets count from the mean clock arrival at the block's registers,
so the top level must balance its clock to that mean. Both resets are
synchronized inside the block, and each can be asserted alone (the interface
specification, section Resets).

Ring addressing
---------------

A node takes a request whose hop count is 0 and passes others on with the
count reduced by one. With two decoders on one ring, the first is reached with
hop count 0 and the second with hop count 1. Keep one access outstanding on
the whole ring.

Constraints
-----------

The three mode files in ``constraints/`` (func, capture, shift) are written
for the block in its own context. At the top level, read them for the block's
internal paths, and give the block's ports the top's own budgets. The shift
mode cuts the functional D and clock-gate enable pins of the scan flops,
because ``scan_en`` selects the scan path on every one of them.

Scan
----

The block has sixteen scan chains, ``scan_in[c]`` to ``scan_out[c]``, four in
each of the four shift-clock groups. The block's own delay line, 17 SLVT
HB4xp67 cells a step, clocks the groups about 1.04 ns apart at the slow corner
and 0.59 ns apart at the fast one (mean group arrivals after the clock trees, second backend pass),
so the tester applies ``scan_in`` and strobes ``scan_out`` 2.5 ns after the
mean shift-clock edge. Hold every clock still while ``scan_en`` changes.

The chain definition file ``tornio_pdec.chains`` is a hand-off view beside the
routed block. For each chain it gives the ports and the length, and for each
cell its position from ``scan_in``, whether it holds the complement of the bit
shifted in (the scan flop has only QN), its master and its instance. A chain
whose length is odd delivers its data inverted at ``scan_out``. Chain 0 starts
with the 109 flops on the ring clock.

Views
-----

``make views`` writes the views for the top level beside the final database:
a timing model for SS and one for FF (``tornio_pdec_SS.lib``,
``tornio_pdec_FF.lib``), each from a session that holds only its own corner
and from the func constraints without the port driver, so that neither a
corner's delays nor the driver's are counted into the other's arcs; the
abstract LEF; and the func SDC as the block read it. The GDS, the netlist, the
DEF and the SPEF are the flow's ``6_final`` files.
