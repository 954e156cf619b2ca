CRC failure flag ECO plan
=========================

Release 1.3 adds ``ERROR.crc_fail`` (bit 1 of index ``0x02``) to the routed
database of release 1.2 by a metal-only change. The flag is set in every
cycle in which ``FAIL_COUNT`` counts, is cleared by a write to ``ERROR`` with
bit 1 at 1, and stays set when both happen in one cycle. It is built from the
spare cells of release 1.2, so every cell and every fill cell stays where it
is, and only signal wires and vias change. The RTL change is
``eco/crc_flag/rtl.patch`` on release 1.1's patched copy:

.. code-block:: systemverilog

   if (event_sent & event_fail)
     error_crc_fail <= 1'b1;
   else if (write_ok & (access_index == INDEX_ERROR) & access_wdata[1])
     error_crc_fail <= 1'b0;

with ``error_crc_fail`` cleared by the core reset and read as bit 1 of
``ERROR``.

Release nets that the change taps
---------------------------------

The script ``eco/crc_flag/rewire.tcl`` finds each net by its name in the
release 1.2 netlist and stops unless the net is driven by the cell and pin
below. Signals of the register unit are inverted where the flop gives only
QN.

.. list-table::
   :header-rows: 1

   * - name in the plan
     - net
     - driver
     - signal
   * - ``index_low``
     - ``_40198_``
     - ``_82709_/Y`` (AND3)
     - ``access_index[2:0] == 3'b010``
   * - ``index_high``
     - ``_40217_``
     - ``_82728_/Y`` (AND3)
     - ``access_index[7:3] == 0``
   * - ``write_ok``
     - ``_45883_``
     - ``_89704_/Y`` (AND4)
     - the write condition of ``ERROR``, the fourth input of the framing clear ``_92327_``
   * - ``wdata1``
     - ``mask_wdata[33]``
     - ``_48697_/Y`` (INV of ``access_wdata[1]``'s QN)
     - ``access_wdata[1]``
   * - ``sent_n``
     - ``net14972``
     - ``place14974/Y`` (buffer of ``event_sent``'s QN)
     - ``~event_sent``
   * - ``fail_n``
     - ``_01314_``
     - ``u_core.u_output.event_fail$_SDFF_PP0_/QN``
     - ``~event_fail``
   * - ``run``
     - ``net15743``
     - ``place15745/Y`` (BUFx5)
     - ``~rst`` of the register unit
   * - ``execute_n``
     - ``_06692_``
     - ``u_regs.access_state[2]$_DFF_P_/QN``
     - not in EXECUTE (one-hot state bit 2)
   * - ``mask_n``
     - ``_06693_``
     - ``u_regs.access_state[1]$_DFF_P_/QN``
     - not in MASK (one-hot state bit 1)
   * - ``write_n``
     - ``_01237_``
     - ``u_regs.access_write$_DFFE_PP_/QN``
     - the access is a read
   * - ``flip_read``
     - ``eco_fl_read[1]_net``
     - ``eco_fl_read[1]/Y``
     - release 1.1's read term of ``FLIP_LIMIT`` bit 1

The framing clear ``_92327_`` is the AND4 of ``access_wdata[0]``,
``index_low``, ``index_high`` and ``write_ok``, so the flag's clear takes the
same three nets with ``access_wdata[1]``. The read data flop
``u_regs.ack_rdata[1]`` takes its D from release 1.1's OR2
``eco_fl_rdata[1]``, whose B input is the flip limit's read term. The flag's
read term joins that term, as release 1.1's did, and is qualified the same
way: EXECUTE, not MASK, not in reset and a read. Outside EXECUTE the term is
0, so the read data stay as they are while the acknowledge is high.

Logic
-----

The flag's flop stores ``~crc_fail`` at D, so its QN is the flag itself
(net ``eco_crc_flag``). With ``clear = index_low & index_high & write_ok &
wdata1`` and ``fail = event_sent & event_fail``:

   D = ~(run & (fail | (crc_fail & ~clear)))

and the read term is

   read = (index_low & index_high & ~execute_n) & (mask_n & run & write_n & crc_fail) | flip_read

Every gate is of a spare kind. There is no TIEHI, and none is needed: an
AOI21 with B left on its cluster's tie-low net serves as a NAND2, and an AO22
with both inputs of a pair on one net serves as an OR2. New nets are named
``eco_crc_`` and the gate's name.

.. list-table::
   :header-rows: 1

   * - gate
     - spare
     - function
     - inputs
   * - ``select_n``
     - ``spare_033_nand2_0``
     - NAND2
     - ``index_low``, ``index_high``
   * - ``clear_n``
     - ``spare_002_nand2_0``
     - NAND2
     - ``wdata1``, ``write_ok``
   * - ``keep_n``
     - ``spare_002_oai21_0``
     - OAI21, ``~((select_n | clear_n) & crc_fail)``
     - ``select_n``, ``clear_n``, ``eco_crc_flag``
   * - ``keep``
     - ``spare_002_inv_0``
     - INV
     - ``keep_n``
   * - ``fail``
     - ``spare_002_nor2_0``
     - NOR2
     - ``sent_n``, ``fail_n``
   * - ``next``
     - ``spare_002_mux2_0``
     - AO22 as OR2
     - ``fail`` on A1 and A2, ``keep`` on B1 and B2
   * - ``next_n``
     - ``spare_002_aoi21_0``
     - AOI21 as NAND2, B on ``spare_002_low_logic``
     - ``run``, ``next``
   * - flag
     - ``spare_002_flop_0``
     - SDFHx1, D ``next_n``, QN ``eco_crc_flag``
     - see Clock and Scan
   * - ``answer``
     - ``spare_033_nor2_0``
     - NOR2
     - ``select_n``, ``execute_n``
   * - ``idle_n``
     - ``spare_033_nand2_1``
     - NAND2
     - ``mask_n``, ``run``
   * - ``flag_read_n``
     - ``spare_033_aoi21_0``
     - AOI21 as NAND2, B on ``spare_033_low_logic``
     - ``write_n``, ``eco_crc_flag``
   * - ``flag_read``
     - ``spare_033_nor2_1``
     - NOR2
     - ``idle_n``, ``flag_read_n``
   * - ``read``
     - ``spare_033_mux2_0``
     - AO22
     - ``answer`` and ``flag_read``, ``flip_read`` on B1 and B2; drives ``eco_fl_rdata[1]/B``

Cluster 002 (centre 184.5, 125.1 um) lies 3.4 um from the centre of the
tapped cells, and takes the next-state logic and the flop, next to
``FAIL_COUNT`` and the output unit's event flops. Cluster 033 (187.1,
138.7 um), the next nearest, 12.8 um away, takes the read term, next to the
index decode and the access state flops. Each connection's length, from the
new pin to the nearest pin that the net had before (or to the driver on a
new net), as ``make crc-plan`` prints it:

.. list-table::
   :header-rows: 1

   * - new pin
     - net
     - length (um)
   * - ``spare_033_nand2_0/A``, ``/B``
     - ``index_low``, ``index_high``
     - 6.5, 9.8
   * - ``spare_002_nand2_0/A``, ``/B``
     - ``wdata1``, ``write_ok``
     - 3.1, 5.5
   * - ``spare_002_oai21_0/A1``
     - ``eco_crc_select_n``
     - 15.6
   * - ``spare_002_nor2_0/A``, ``/B``
     - ``sent_n``, ``fail_n``
     - 1.5, 1.2
   * - ``spare_002_aoi21_0/A1``
     - ``run``
     - 0.9
   * - ``spare_033_nor2_0/B``
     - ``execute_n``
     - 7.6
   * - ``spare_033_nand2_1/A``, ``/B``
     - ``mask_n``, ``run``
     - 8.0, 2.2
   * - ``spare_033_aoi21_0/A1``, ``/A2``
     - ``write_n``, ``eco_crc_flag``
     - 6.0, 14.4
   * - ``spare_033_mux2_0/B1``, ``/B2``
     - ``flip_read``
     - 9.9
   * - ``eco_fl_rdata[1]/B``
     - ``eco_crc_read``
     - 10.1
   * - ``spare_002_flop_0/CLK``, ``/SE``, ``/SI``
     - leaf clock, ``net15904``, ``_00955_``
     - 0.9, 0.8, 0.6
   * - ``u_regs.fail_count[1]$_SDFFE_PP0P_/SI``
     - ``eco_crc_flag``
     - 1.5

The connections inside a cluster are 0.3 to 2.5 um.

Clock
-----

The flop's CLK joins ``clknet_leaf_9_u_clock_ctrl.g_group[0].u_mux.clk_out_regs``,
the leaf net of ``u_regs.fail_count[0]`` 0.9 um away, which has 16 sinks.
From the leaf up, the net passes ``clkbuf_leaf_9``, ``clkbuf_1_1_0`` and
``clkbuf_0`` of the register tree, ``clkbuf_regs_3_clk``, the group 0 delay
buffers and the group 0 clock mux ``u_clock_ctrl.g_group[0].u_mux.u_mux``
(AO22x2). There is no clock gate on the way, so the flop is clocked in every
cycle and misses no failure and no write. No clock cell is added. Sign-off's
equivalence check proves the next state against the patched RTL.

Scan
----

The flop joins chain 0 (group 0, the group of its clock) between
``u_regs.fail_count[0]$_SDFFE_PP0P_`` (position 138) and
``u_regs.fail_count[1]$_SDFFE_PP0P_``. Both sit on the same leaf net, and
``fail_count[1]``'s SI takes ``fail_count[0]``'s QN directly. The script picks
the hop with the smallest sum of distances from the flop to its two
neighbours (0.9 and 1.5 um between cell centres, 2.4 um) among group 0 chain
hops whose two flops share a leaf net, so neither new shift path crosses a
leaf. SE joins
``net15904``, the scan enable buffer that drives ``fail_count[0]`` and
``fail_count[1]``. The flop adds one inversion, so every later cell of chain
0 and its ``scan_out[0]`` change polarity. The script rewrites the chain file
with the new position, the flipped inversion column and ``output_inverted
0`` for chain 0, whose length goes from 437 to 438. The sixteen chains then
hold 423 to 438 flops (6,853 in all, mean 428.3), within 2.3% of the mean
and 3.5% of each other.

Timing
------

The spare plan's cost is about 1.6 ps per um of a leg at SS, slew included.
The longest legs are ``eco_crc_select_n`` (15.6 um, about 25 ps) and
``eco_crc_flag`` to cluster 033 (14.4 um, about 23 ps). Before the change,
release 1.2 has these margins (ps) at the endpoints that the new logic
drives or resembles, from OpenSTA on release 1.2's final database with the
parasitics and constraints of its sign-off run:

.. list-table::
   :header-rows: 1

   * - endpoint
     - func setup SS
     - func hold FF
     - capture hold FF
     - shift hold FF
   * - ``u_regs.ack_rdata[1]/D``
     - 165.3
     - 47.0
     - 47.0
     - not timed (D is cut in shift)
   * - ``u_regs.error_framing/D``, a path like the flag's
     - 329.5
     - 41.1
     - 41.1
     - not timed
   * - ``u_regs.fail_count[1]/SI``, the chain hop that is split
     - 857.2
     - 23.3
     - 23.3
     - 23.3

The deepest new path to ``ack_rdata[1]`` adds the NAND2, NOR2 and AO22 of
cluster 033 and about 25 um of wire, about 110 ps at SS, against more than
150 ps of setup margin there. The flag's D path (a tapped net, NAND2, OAI21,
INV, AO22, AOI21, about 140 ps with its wire at SS) starts at flops whose
paths to ``error_framing`` have over 300 ps of margin.

For hold, the shortest new paths into the flag start on other leaf nets.
``run`` comes from the core reset synchronizer (``clknet_leaf_20``) through
the reset buffers and reaches D through one AOI21, and ``fail_n`` comes
from ``u_core.u_output.event_fail`` (group 2's tree) through the NOR2, AO22
and AOI21. The same two nets reach ``u_regs.fail_count[0]/D``, on the
flag's own leaf net, through one AND3 and through an OR3 and AND3; that
endpoint has 95.1 ps of hold margin at SS and 32.9 ps at FF in release 1.2,
and the new paths are a gate longer or the same length, so they are expected
to hold with a similar margin. The flag's own loop (QN, OAI21, INV, AO22,
AOI21, D) stays on one leaf net and is four gates deep. The shift paths
into and out of the flop are on the same leaf net as the hop they replace,
with under 2 um of wire each, so their hold margin stays near that of the
hop (23.3 ps at FF). A path that misses after routing takes a nearer spare
or a spare buffer (``spare_002_buf_0`` is free), never a new cell.

The leaf net ``clknet_leaf_9`` goes from 16 to 17 sinks. The specification
clusters at most 16 sinks to a leaf buffer when the tree is built, and the
flop adds 0.6 fF of pin and about 1 um of wire to a BUFx12 that drives about
16 fF, so its slew and the arrival at its 16 flops move by about a
picosecond. Release 1.1 already hangs 20 sinks on ``clknet_leaf_6`` in the
same way. The only group 0 leaf nets with fewer sinks, ``clknet_leaf_20``
and ``clknet_leaf_21``, lie 58 and 170 um away.

Inventory
---------

The change uses 13 of the 1,248 spare gates and flops (the 1,440 spare
cells less the 192 tie cells): 12 gates and one flop.

.. list-table::
   :header-rows: 1

   * - kind
     - used
     - left
   * - nand2
     - 3 (``spare_002_nand2_0``, ``spare_033_nand2_0``, ``spare_033_nand2_1``)
     - 189
   * - nor2
     - 3 (``spare_002_nor2_0``, ``spare_033_nor2_0``, ``spare_033_nor2_1``)
     - 189
   * - inv
     - 1 (``spare_002_inv_0``)
     - 191
   * - buf
     - 0
     - 96
   * - aoi21
     - 2 (``spare_002_aoi21_0``, ``spare_033_aoi21_0``)
     - 94
   * - oai21
     - 1 (``spare_002_oai21_0``)
     - 95
   * - mux2
     - 2 (``spare_002_mux2_0``, ``spare_033_mux2_0``)
     - 94
   * - xnor2
     - 0
     - 96
   * - flop
     - 1 (``spare_002_flop_0``)
     - 191

The tie cells stay, and each used gate's other inputs stay on the tie net.
Cluster 002 keeps a nand2, a nor2, an inv, the buf, the xnor2 and a flop,
and cluster 033 two invs, the buf, the oai21, the xnor2 and both flops. The
aoi21 and the mux2 are used up in both, and cluster 033's nand2 and nor2
too, so the nearest unused ones of those kinds are in cluster 081 (196.6,
130.3 um) or back in cluster 002. The spare check gives the largest distance
from any logic cell to an unused spare of each kind after the change.

Steps
-----

1. Check each tapped net's driver and that every planned spare is unused.
2. Clear the used spares' dont_touch, which kept the resizer off them.
3. Move each planned pin off its tie net onto its net, split the chain hop,
   and move ``eco_fl_rdata[1]/B`` onto the read term.
4. Destroy the wires of every changed net (the tie nets included) and route
   them incrementally, with every other wire kept, to 0 violations.
5. Write the database. The flow's finish writes the netlist, the SPEF and
   the GDS, with the fill left as it is.

Sign-off (``tornio_pdec-crc_flag``) starts its ``[frozen]`` table at release
1.2's final database and keeps pins, pin order, outline and
``base_layers``, with every ``cells_*`` figure held at 0.
