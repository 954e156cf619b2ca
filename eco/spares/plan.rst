Spare cell ECO plan
===================

Release 1.2 of the decoder adds spare cells to the base layers, so that a
later change of function can be made in metal alone. The function is that of
release 1.1, and the spares are added as an ECO on the routed database of
release 1.1. No cell of release 1.1 moves, and everything of the change
lives in this folder. The figures below come from ``eco/spares/survey.tcl``
on the final database of release 1.1 (the whole run at fadd9a0).

What the design uses
--------------------

Release 1.1 holds 57,388 standard cells with 7,616.9 um2 of area, without
taps, fillers and decaps. The gates are mostly RVT at the smallest size, and
the registers are LVT scan flops.

.. list-table::
   :header-rows: 1

   * - family
     - cells in release 1.1
     - main size and Vt
   * - ``SDFH`` (scan flop)
     - 6,852
     - x1, LVT (6,809)
   * - ``INV``
     - 4,823
     - x1, RVT
   * - ``NAND2``
     - 3,645
     - x1, RVT
   * - ``XNOR2``
     - 3,273
     - x2, RVT
   * - ``NOR2``
     - 1,730
     - x1, RVT
   * - ``AOI21``
     - 1,274
     - x1, RVT
   * - ``OAI21``
     - 954
     - x1, RVT
   * - ``AO22`` (two-input mux)
     - 307
     - x1, RVT
   * - ``BUF``
     - 8,919
     - x2, RVT
   * - ``TIEHI``, ``TIELO``
     - 448, 21
     - x1, LVT

The library has no mux cell, so synthesis builds each two-input mux from an
``AO22``, with the select and its complement on the two AND pairs. A spare
mux is therefore an ``AO22x1`` with a spare inverter of the same cluster for
the select.

Cluster
-------

Every cluster holds the same 13 spare cells and two tie cells, 15 cells in
all, which take 6.858 um of row.

.. list-table::
   :header-rows: 1

   * - kind
     - master
     - per cluster
     - area per cell (um2)
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 0.0875
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 0.0875
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 2
     - 0.0437
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - 0.0729
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_R``
     - 1
     - 0.1166
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_R``
     - 1
     - 0.1166
   * - ``mux2``
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - 0.1312
   * - ``xnor2``
     - ``XNOR2x2_ASAP7_75t_R``
     - 1
     - 0.1604
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - 0.3645
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - 2
     - 0.0437

A cluster takes 1.764 um2 of spare cells and 1.851 um2 with its ties. Two
of the small gates are kept because a fix of one or two gates is the common
case, and an inverter often serves a mux select or a polarity.

Amount
------

Two percent of release 1.1's standard-cell area is 152.3 um2, which is 82
clusters of 1.851 um2. The distance bound below adds clusters at the edges
of the logic, where cells lie far from the rest (beside the input buffer's
macros and along the die's edges). On the final database
of release 1.1 it adds 14, so the plan is 96 clusters of 15 cells, 1,440
cells and 177.8 um2, which is 2.33% of the logic area.
``eco/spares/clusters.py`` prints the count and the share on every run,
and the sign-off configuration holds ``cells_added`` to exactly 1,440, so
that a change in the plan's count shows.

Largest distance to a spare
---------------------------

A metal-only fix connects a spare with new wires, and at SS each micron of
wire on the output of a x1 gate adds delay. The slow-corner Liberty gives
``NAND2x1_ASAP7_75t_R`` a rising delay of 31.0 ps at 2.88 fF and 49.5 ps at
5.76 fF (10 ps input slew), so 6.43 ps/fF. The platform's signal wire has
0.173 fF/um and 32 ohm/um, so the drive adds 1.11 ps/um, and the wire's own
delay is under 1 ps at 18 um. The drive alone allows 18 um of wire
for a budget of 20 ps, about one more gate at SS.

The drive is not the whole cost. The load's input slew grows with the wire
as well, and a gate inserted into an existing net needs a wire out to the
spare and one back. Timed in OpenSTA with the slow-corner Liberty as ``NAND2x1`` to
``NAND2x1`` to ``INVx1`` (10 ps input slew, 0.6 fF at the end), 3.12 fF of
wire (18 um) on one net adds 28.7 ps to the worst edge (44.3 ps to 73.0 ps),
and on both nets 53.4 ps, so a leg costs about 1.6 ps/um with the slew, and
an insertion at 18 um about 3.0 ps/um of distance. Bringing the insertion
down to 20 ps would need about 6.5 um per leg, and since the number of
clusters grows with the square of the reach, about 7.7 times the clusters
(18% of the logic area). The plan keeps the 2% share and states the cost: a
spare at the limit suits a path with about 55 ps of slack at SS, and a
nearer one costs less in proportion.

The limit is therefore 18 um, measured as the Manhattan distance from the
centre of any standard cell of release 1.1 to the centre of the nearest
unused spare of each kind on the final database. Every cluster holds every
kind, so the limit is the same for each kind. The cluster centres are
planned within 15 um of every cell, which leaves 3 um for the legalizer's
displacement of each spare from its centre. A route longer than the
Manhattan distance adds its detour to the delay.

Spread
------

``eco/spares/clusters.py`` places the centres from the positions and areas
of the release's standard cells:

1. Divide the core into 16 um tiles and start one centre at the
   area-weighted centroid of each of the 82 tiles with the most logic area.
2. Move the centres by 30 rounds of area-weighted k-means, so that each
   cluster serves about the same logic area and clusters lie denser where
   the logic is denser (the PE array, the metric sorter, the lower tree,
   the sequencer, the leaf and CRC unit, the input buffer, the output and
   the ring node).
3. While any cell lies farther than 15 um from every centre, add a centre
   at the farthest such cell.

An area-weighted centroid can fall on a macro when logic lies on both of
its sides. Before step 3, every centre inside a macro or its 1.08 um halo
is moved to the nearest point 0.5 um outside the halo, so that the
legalizer's displacement stays small and step 3 measures from the moved
centres. The rows are cut around every macro by its halo, so the legalizer
can place no spare under a macro or in its halo.

Connections and names
---------------------

- Every input of a gate is tied to the cluster's first ``TIELO``, net
  ``spare_NNN_low_logic``, and the ``CLK``, ``D``, ``SE`` and ``SI`` of both
  flops to the second, net ``spare_NNN_low_flops``. The flops therefore
  never toggle, lie on no clock tree and are on no chain.
- Every output is left open.
- Instances are named ``spare_NNN_KIND_I`` (for example
  ``spare_017_nand2_1``) and the ties ``spare_NNN_tie_logic`` and
  ``spare_NNN_tie_flops``, so that a later script finds them with
  ``spare_*``.
- Every spare and tie is ``dont_touch``, so that no repair sizes, buffers or
  removes it, and its placement status is ``FIRM``, so that no later
  detailed placement moves it.
- A spare flop is unused while its ``CLK``, ``D``, ``SE`` and ``SI`` are all
  on a spare tie net, and the project's own checks leave only unused spare
  flops out of the chain, clock group and group-share counts. A spare flop
  that a later change uses is counted as an ordinary flop, so a chain or
  clock mistake in that change shows. The spare check judges the unused
  spares and lists the used ones.

The ECO
-------

``make spares-layout`` runs ``eco/spares/place.tcl`` on the final database
of release 1.1:

1. Remove the fillers and decaps, which frees the empty sites.
2. Create the clusters' cells at their centres, with every release cell
   ``LOCKED``, and legalize them with ``detailed_placement``. The release's
   cells get their status back after it.
3. Connect the tie nets, open the incremental global route, route the new
   nets and run the detailed route, which must end with 0 violations.
4. Fill the empty sites with the fillers and decaps of every Vt flavour, as
   the ECO stage of the release does.

The flow's own finish then writes the final database, netlist and SPEF, and
the GDS. There is no timing repair, since no path of the release changes.

Sign-off
--------

``signoff/tornio_pdec_spares.toml`` (``tornio_pdec-spares``) includes the
same locked limits and takes the design file of release 1.1's patched copy
and its synthesis. Its ``[frozen]`` table starts at release 1.1's final
database and keeps pins, pin order, outline and placement, with no
exception. Its goals are ``cells_moved`` at most 0, ``cells_added`` exactly the
plan's count (1,440, within the bar of twice that count), and the flip
limit's throughput goals of release 1.1. ``signoff/tornio_pdec_spares_shift.toml`` gives the shift
workload's power and IR.

Checks
------

- Sign-off of both configurations, with the same mutant draw as release
  1.1 and only the mutant row open.
- The project's own checks on the new database: chains, floorplan, final
  check (group shares, SLVT share, hold buffers, M7 reservation, spacing at
  SS, TT and FF, clock-tree plan), shift simulation through the 16 chains
  and the four-state simulation.
- ``checks/spares.tcl``: cluster count, count and area per kind, the
  largest distance from any standard cell to each kind (at most 18 um),
  every spare input on a spare tie net, every spare output open, no spare on
  a chain or a clock net, ``dont_touch`` and ``FIRM`` on every spare.
- A before-and-after table of release 1.1 and 1.2: timing per mode and
  corner, IR per rail for both workloads and leakage. Any move in slack over
  2 ps is traced to its cause.
