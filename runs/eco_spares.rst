Spare cell ECO on the release 1.1 database
==========================================

Release 1.2 adds 96 clusters of spare cells to the base layers of release
1.1, so that a later change of function can be made in metal alone. It is
made as an ECO on the routed database of release 1.1, and the function is
that of release 1.1. The plan and its derivation are in
``eco/spares/plan.rst``, its review in the design review (rows 34 to 38),
the ECO script in ``eco/spares/place.tcl`` and its make targets in
``eco/spares/layout.mk``. The integration notes (section Release 1.2) say
how a metal-only change uses the spares.

This record is of the ECO's first complete run, made stage by stage at 12
threads on the final database of release 1.1 from the whole run at fadd9a0
(MD5 ``a62c3efb824cfa63b8d16a2f653d7639``, the database of that run's
excerpts). Releases 1.0 and 1.1 were not built again here. The final
database of this run has MD5 ``b57d84fdded0e890b8e4561abed3010e``. A whole
``make signoff`` that builds all three releases in one run from a clean
checkout has not been made yet.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - stage
     - what ran
     - result
   * - cluster plan (``eco/spares/clusters.py``)
     - 82 clusters for 2% of 7,616.9 um2, from the 82 tiles of 16 um with
       the most logic, 30 rounds of area-weighted k-means, centres moved off
       the macros and halos, then centres added until every cell lies
       within 15 um of one
     - 0 centres on a macro; after k-means the farthest cell lay 31.6 um
       from a centre; 14 centres added, 96 clusters, 2.33% of the logic
       area
   * - placement (``eco/spares/place.tcl``)
     - fillers removed, 1,440 cells and 192 tie nets created at the
       centres, ``detailed_placement`` with every release cell locked
     - largest displacement from a centre 3.38 um, ``check_placement``
       clean
   * - route
     - incremental global route of the new nets, detailed route
     - 0 violations after six iterations (1,340, 855, 824, 222, 27, 0),
       no DRT-1231; 17 minutes for the whole script
   * - fill and finish
     - fillers and decaps of every Vt flavour, then the flow's finish and
       GDS in the ``spares`` folder
     - ``6_final.odb``, ``6_final.gds`` in 2 min 19 s
   * - sign-off, shift power and IR, own checks, views
     - ``signoff/tornio_pdec_spares.toml`` (with ``--record``),
       ``signoff/tornio_pdec_spares_shift.toml --only power,ir``, the own
       checks, ``make views`` and ``make views-check`` for the ``spares``
       folder
     - see below

Verdicts
--------

``signoff/tornio_pdec_spares.toml`` gives ``SIGNOFF OPEN`` with 28 checks
passed. Only the mutant bar is open, on the row
``tornio_pdec-spares:mutants:all`` of ``signoff/pending``: 24 of 30 caught,
26 needed, control draw 17 of 20, the same draw and the same survivors (1,
3, 12, 22, 24, 27 and control 95, 102, 106) as release 1.1. The spares are
not in the RTL, so no mutant can fall in them. The first run, without
``--record``, failed only the mutants and the record check, which needs the
configuration's rows in ``runs/signoff.csv``; the second wrote them.
The shift configuration (``--only power,ir``) passed power and IR.

Frozen check against release 1.1's final database: pins, pin order, outline
and placement 0 changes each. ``cells_added`` 1,440 (the goal holds it to
exactly the plan's 1,440), ``cells_moved`` 0, ``cells_removed`` 0,
``cells_resized`` 0, ``nets_rerouted`` 778 (the 192 tie nets and 586 nets
of release 1.1 that the detailed router moved beside them). Equivalence
with release 1.1's synthesis passed, with 6,856 registers; the 192 spare
flops are dead logic, and neither the equivalence nor the structure check
(latches, loops, constant outputs, undriven nets) reported them. The
constrained and clocks checks passed with the spare flops' clock pins tied
to a constant, which review row 34 had expected to fail.

Release 1.1 against release 1.2
-------------------------------

Worst slack from sign-off's reports (ps), release 1.1 from the whole run at
fadd9a0 and release 1.2 from this run:

.. list-table::
   :header-rows: 1

   * - mode, check
     - SS 1.1
     - SS 1.2
     - TT 1.1
     - TT 1.2
     - FF 1.1
     - FF 1.2
   * - func and capture, setup
     - +13.3
     - +13.0
     - +144.3
     - +144.6
     - +198.1
     - +197.9
   * - func and capture, hold
     - +16.1
     - +16.0
     - +15.0
     - +14.9
     - +10.1
     - +10.1
   * - shift, setup
     - +188.7
     - +188.0
     - +827.4
     - +826.9
     - +1,156.8
     - +1,156.4
   * - shift, hold
     - +22.3
     - +22.4
     - +19.9
     - +19.9
     - +10.7
     - +10.7

No slack moved by more than 0.7 ps, so no move needed tracing. The small
moves come from the 586 release nets that the detailed router moved beside
the new tie nets.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - power, peak decode
     - 30.131 mW
     - 30.132 mW
   * - leakage in the peak decode run (TT)
     - 1.6336 mW
     - 1.6342 mW
   * - static IR, peak decode, VDD and VSS
     - 1.83%, 2.00%
     - 1.83%, 2.00%
   * - power, shift with random fill
     - 12.937 mW
     - 12.938 mW
   * - leakage in the shift run (TT)
     - 1.6212 mW
     - 1.6219 mW
   * - static IR, shift, VDD and VSS
     - 0.67%, 0.82%
     - 0.67%, 0.82%
   * - placed cells, cell area
     - 57,388, 7,616.9 um2
     - 58,828, 7,794.7 um2
   * - DRC
     - 0 violations on the default draw of 72 windows
     - 0 violations on the same draw; 44,685 markers in the 17 stock-rule
       classes, not judged

Spares
------

.. list-table::
   :header-rows: 1

   * - kind
     - master
     - count
     - area (um2)
     - farthest standard cell (um)
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 192
     - 16.80
     - 15.50
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 192
     - 16.80
     - 14.55
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 192
     - 8.40
     - 14.58
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 96
     - 7.00
     - 14.74
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_R``
     - 96
     - 11.20
     - 15.01
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_R``
     - 96
     - 11.20
     - 15.47
   * - ``mux2``
     - ``AO22x1_ASAP7_75t_R``
     - 96
     - 12.60
     - 15.80
   * - ``xnor2``
     - ``XNOR2x2_ASAP7_75t_R``
     - 96
     - 15.40
     - 15.66
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 192
     - 69.98
     - 15.28
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - 192
     - 8.40
     -

In all, 1,440 cells and 177.76 um2, 2.33% of release 1.1's logic area. The
farthest standard cell lies 15.80 um from a ``mux2`` spare, under the 18 um
limit. ``runs/spares.png`` (written by ``make spares-picture`` with
``eco/spares/picture.py``) shows the spares in red, the spare flops in
purple, the cells in grey and the macros with their halos in blue.

Own checks
----------

Every own check passed on the new database:

- chain trace 16 chains, 6,852 scan flops, 192 unused spare flops left out;
- floorplan check, with 6,856 flops on group clocks and the scan group
  shares of release 1.1;
- final check 19 of 19 (spacing at FF 445.3, 429.6 and 452.0 ps, as in
  release 1.1; M7 1,056 of 3,119 tracks; hold buffers 5.05% and SLVT
  9.66%, both now of an area and a count that include the spares, 5.16% and
  9.90% without them as in release 1.1);
- shift simulation 16 of 16 chains;
- spare check (``checks/spares.tcl``) 11 of 11: 96 complete clusters,
  masters as planned, every input on a spare tie net, every output open,
  tie nets reaching spares only, no spare in the chain file or on a clock
  net, every spare ``FIRM`` and ``dont_touch``, and the distances above.

The views of release 1.2 (``make views`` for the ``spares`` folder, and
the spare list ``views/tornio_pdec_spares.csv`` from ``eco/spares/list.tcl``,
1,440 lines) read back 77 of 77 with ``make views-check``, the largest
difference between a model and flat timing being 15.4 ps (func SS, setup at
``llr_data[158]``), and ``checks/views_selftest.sh`` caught 15 of 15 damaged
copies of them. The four-state check passed 9 of 9 on release 1.1's RTL.

The spare check was seen to fail on a bad input: with cluster 000 removed
(``eco/spares/damage.tcl``, ``make spares-check-selftest``) it gave
``FAIL clusters: 95 clusters`` and ``FAIL distance to each kind: farthest
20.63 um, 8 kinds over``. The same target also moves the clock of
``spare_000_flop_0`` onto a group 0 leaf, as a metal-only change that
forgot the chain would, and the chain trace then gave ``FAIL the chains
hold every scan flop (6852 of 6853, 191 unused spare flops left out)``,
while the spare check listed the flop as used.

The first final check failed four of its targets, because its clock
sessions traced the spare flops' clocks to a tie cell (192 flops "clocked
from" ``spare_NNN_tie_flops``); the sessions now leave unused spare flops
out as the other scan counts do. The first views read-back failed two of
its 77 items for the same kind of reason: the chain read-back counted the
spare flops as scan flops off every chain, and the SPEF read-back counted
the 1,248 open spare outputs as drivers without parasitics. Both now leave
them out, and an unused spare flop is recognized by its connections
(``flow/spares.tcl``, ``checks/views.py``). The first fix of the SPEF
read-back took a net list of one empty element for a net, so the second
read-back still failed that item (76 of 77); the third, with the pin's own
net tested, passed 77 of 77.

Not run
-------

- The whole ``make signoff`` from a clean checkout, with releases 1.0 and
  1.1 rebuilt beside the new one and their MD5 compared with the run at
  fadd9a0.
- ``signoff run --release``, whose bars allow nothing open.
- No metal-only change has used a spare yet, so the steps in the
  integration notes have not been tried.
