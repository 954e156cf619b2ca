Integration notes
=================

Tornio-PDEC is delivered as one hardened block, ``tornio_pdec``, for the
baseband's top level, which carries two of them on one register ring. This
page lists what you need to place and connect release 1.4 of the block. The
ports, protocols and registers are in the interface specification, and the
design is not yet signed off (Tornio-PDEC, section Open items and known
weaknesses).

Placement
---------

The block is a rectangle of 206.496 by 164.970 um (width to height 1.252)
at P = 32. Its pins sit by edge: the LLR input, ``clk`` and ``rst_n`` on the west,
the decoded output on the east, the register ring on the north, and the test
ports on the south. Place it with the LLR pins facing the demapper, because
the LLR inputs have only 400 ps of budget.

The block uses M1 to M7 for signals. One third of the M7 tracks, as 33 strips
2.016 um wide every 6.144 um over the whole height, is kept free for routes
that cross the block. M8 and M9 carry the block's supply mesh, in straps
1.8 um wide with one VDD and one VSS strap every 6 um. Each supply is fed
from the bumps above the block, a 50 um array with VDD and VSS in a
checkerboard, VDD first at (25, 25) um from the block's lower-left corner,
which gives six bumps to each net. Every 20 um pad is crossed by an M9 strap
of its net. Sign-off takes each bump's feed point on the M9 strap of its net
nearest the bump centre (``signoff/tornio_pdec.bumps.toml``), so those
points lie a few um from the bump centres.

Supply and IR drop
------------------

The specification allows a static drop of 3% a rail at 1.25 times the power
of two workloads, and in a hierarchy the levels share it, since their drops
add. Sign-off takes ideal supplies at the block's 12 bump feed points, so the
figures below are the block's own share; the chip's grid, bumps and package
above those points must stay within the rest. Static drop scales with the
current, so the block's share at 1.25 times the power is 1.25 times the
figure at the workload power. Run at 29cddd7:

.. list-table::
   :header-rows: 1

   * - workload
     - power
     - VDD drop
     - VSS drop
     - at 1.25 times the power
   * - peak decode, every codeword spending its flip budget
     - 30.19 mW
     - 1.49%
     - 1.37%
     - 1.86% / 1.72%
   * - shift with random fill
     - 12.86 mW
     - 0.52%
     - 0.56%
     - 0.65% / 0.70%

The block therefore takes 1.86% of the 3% on VDD and 1.72% on VSS in peak
decode, and leaves the chip 1.14% and 1.28% of the rail at 1.25 times the
block's power. In both workloads the worst VDD drop is at the clock delay
buffers near (121.5, 81.8) um. The worst VSS drop is at the decision memory
near (198.6, 70.3) um in peak decode and at clock buffers of the PE array
near (63.4, 33.5) um in shift. The SRAMs' power is the specification's
estimate, since their views carry none, so these figures are estimates
too. The reports are under ``build/signoff-runs/func/ir`` and
``build/signoff-runs/shift/ir`` after ``make signoff``.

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
     - at most 100 MHz
     - any phase to ``clk``; ring ports are timed against it at 100 MHz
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
for the block in its own context. At the top level, use the views' files
``tornio_pdec_MODE_CORNER.sdc`` instead, one for each mode at SS and FF. Each
defines the clocks on the block's ports and keeps the case analysis, the
crossing bounds and the scan exceptions of its mode, each under the comment
that gives its reason in the block's file. Every port budget is written as a
plain delay against the clock at the port: the clock arrival at the block's
reference register (the one nearest the mean arrival, as the block's
sign-off takes it) is added to each input delay and taken from each output
delay, its late arrival for ``-max`` and its early arrival for ``-min``. The
file's header lists these arrivals, which include a ``BUFx4_ASAP7_75t_R`` on
the clock port. Derates, propagated clocks, port drivers and loads are left
to the top level, and commands on pins inside the block are left out, since
the models were written with them.

The shift mode cuts the functional D and clock-gate enable pins of the scan
flops, because ``scan_en`` selects the scan path on every one of them. Its
views are written from the flow's own shift constraints (``shift_flow.sdc``),
which leave ``scan_en`` free: OpenSTA passes no clock through a clock gate
whose SE is held at 1, so with ``scan_en`` held high the flops behind a gate
would have no arcs in the model. They hold the 19 macro clock gates' enables
at 0, as ``scan_en`` at 1 does, so that the macro clock pins do not count
among the registers that the port budgets' reference is picked from. The tester still holds ``scan_en`` high
while it shifts.

Scan
----

The block has sixteen scan chains, ``scan_in[c]`` to ``scan_out[c]``, four in
each of the four shift-clock groups. The block's own delay line, 17 SLVT
HB4xp67 cells a step, and a few delay cells at each group mux's test input
stagger the groups. In the run at 29cddd7 the latest flop of one group and
the earliest of the next were 667.7 to 784.5 ps apart at the slow corner
and 422.0 to 476.5 ps apart at the fast one (own final check). With the
derates applied the smallest is 272.1 ps, groups 2 to 3 at the fast corner.
It is recorded for information only, because the specification's bound is
on the nominal arrivals. The tester applies ``scan_in`` and strobes
``scan_out`` 2.5 ns after the shift-clock edge at the block's reference
register, as the shift constraints of the views give it.
Hold every clock still while ``scan_en`` changes. After a shift, assert
``rst_n`` before the clocks restart and hold it for at least four ``clk``
cycles (interface specification, section Test mode). The frozen masks are
then kept.

The chain definition file ``tornio_pdec.chains`` is a hand-off view beside the
routed block. For each chain it gives the ports and the length, and for each
cell its position from ``scan_in``, whether it holds the complement of the bit
shifted in (the scan flop has only QN), its master and its instance. A chain
whose length is odd delivers its data inverted at ``scan_out``. Each chain
starts and ends near the scan ports on the south edge, and no chain starts
or ends on a functional port register. In the run at 29cddd7 the 109 flops
on the ring clock lie together in chain 0, at positions 245 to 353.

Views
-----

``make views`` writes the hand-off views into
``build/flow/results/asap7/tornio_pdec/p32/views/``, from the committed
scripts and the flow's final results, and ``make views-check`` reads every
one of them back.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tornio_pdec.gds``
     - final layout with filler, decap and tap cells, top cell ``tornio_pdec``
   * - ``tornio_pdec.lef``
     - abstract: outline, signal pins, VDD and VSS, obstructions
   * - ``tornio_pdec.v``
     - final netlist without supply pins
   * - ``tornio_pdec_pg.v``
     - final netlist with VDD and VSS on every instance, physical cells included
   * - ``tornio_pdec.spef``
     - routed parasitics, for SS, TT and FF alike
   * - ``tornio_pdec_MODE_CORNER.lib``
     - timing model, func and shift at SS and FF
   * - ``tornio_pdec_MODE_CORNER_hold.lib``
     - hold view of the same model
   * - ``tornio_pdec_MODE_CORNER.sdc``
     - constraints for the top level, func, capture and shift at SS and FF
   * - ``tornio_pdec.chains``
     - scan chain definition with the test signals
   * - ``tornio_pdec_spares.csv``
     - spare cell list (see Spare cells)

The abstract obstructs M1 to M9 over the whole block, except on M7, where
each of the 33 reserved strips is open and widened by 0.072 um on both sides
(the kit's spacing to wide metal), so that a top-level wire on any of the 32
tracks of a strip keeps its spacing to the obstruction. The block's own M7
metal lies at least 0.085 um outside the strips. VDD and VSS are pins on the
M9 straps, which pass under every bump. The signal pins lie on the block's
M4 (west and east) and M5 (north and south) tracks. Place the block with its
origin on a multiple of 0.192 um in x and 0.048 um in y, so that its M4, M5
and M7 tracks coincide with the top's.

ASAP7 has one set of extraction rules, so sign-off extracts the same
parasitics at SS, TT and FF, and the one SPEF serves all three. The chain
definition is the flow's chain file (see Scan) under a header that names the
test signals: ``test_clk`` clocks the shift, ``test_mode`` is 1 in shift and
capture, and ``scan_en`` is 1 in shift and 0 in capture.

Timing models
-------------

Each model is written by ``write_timing_model`` in a session that holds only
its own corner and mode, with the routed parasitics and propagated clocks.
The port driver and load of the block's constraints are recorded there but
not applied, because ``write_timing_model`` counts the driver's delay into
every arc, and a load set after the parasitics stays in the clock-to-output
arcs (26 ps at SS in the views built at 6179d10). Capture uses the func
model.

A model gives each output one clock-to-output arc, from its latest path, so
a top that reads only the model takes the latest path for hold as well. The
hold view lowers each of these tables by the spread between the latest and
the earliest path of its port, measured as the model was. In the run at
29cddd7 that is up to 29.3 ps at SS in func and 223.5 ps at SS in shift,
where the delay line stretches the spread of group 3. Read the model
with ``read_liberty -max`` and the hold view with ``read_liberty -min``.
Outputs that the mode cuts keep the latest path in both.

The models carry no derates, because ``write_timing_model`` leaves them out
(see the margin below). Bounds that ignore
clock latency (``rst_n`` in func and capture, ``scan_in`` in func) cannot be
checked through a model, whose arcs have the block's clock latency taken off
already: they are met inside the block, and a top that reads the model sees
them by about that latency too optimistic.

``make views-check`` times each model in a small top and the flat netlist
with the SPEF and the block's own constraints, both with a
``BUFx4_ASAP7_75t_R`` at every input and 10 fF at every output, and compares
the worst slack of every port. The whole check takes about 10 minutes, most
of it in flat timing, and ``checks/views_selftest.sh`` shows each read-back
failing on a damaged copy of the views.

.. list-table:: Largest difference, model against flat timing, in the run at 29cddd7
   :header-rows: 1

   * - view
     - setup at inputs
     - hold at inputs
     - clock to output, latest
     - clock to output, earliest
   * - func SS
     - +6.6 ps
     - +5.3 ps
     - +8.3 ps
     - -8.5 ps
   * - func FF
     - +4.8 ps
     - -4.6 ps
     - +5.1 ps
     - -5.4 ps
   * - shift SS
     - +7.0 ps
     - -5.6 ps
     - +5.2 ps
     - -4.1 ps
   * - shift FF
     - +10.0 ps
     - -9.5 ps
     - -6.9 ps
     - +7.5 ps

The views described here are those of release 1.4, built by one ``make
signoff`` from a clean checkout at 29cddd7.

A positive difference means that the model shows more slack than flat
timing. A model fails the check when any port differs by more than 18 ps.
The models' arcs start from an ideal edge at each port, while a driver at
the top sees the port's net as one lumped load. In the views built at
6179d10 (on the routed database of that time), the heaviest port net,
``test_clk``'s 37 fF, took a ``BUFx4_ASAP7_75t_R`` about 15 ps longer as a
lump at SS than as the routed net did in flat timing, and a data port's own
net added up to 3 ps. A clock port driver counted into the arcs, the fault
that the check is there to catch, moved every input arc by 25 ps there.

The same comparison with the block's 5% derates in the flat timing, made
once at 6179d10, shows what the models leave out: at SS in func, flat
timing had 11 to 46 ps less
slack than the model at every port. Keep at least that margin at the top
level, or derate the model's instance there.

Spare cells
-----------

The block carries spare cells in its base layers, so that a later change of
function can be made in metal alone. The flow places them on the routed
database after its ECO stage, in 97 clusters over the standard-cell area
(1,455 cells), none under a macro or in its halo. None of them is used. Each
cluster holds the same 13 cells and two tie cells:

.. list-table::
   :header-rows: 1

   * - kind
     - master
     - per cluster
   * - ``nand2``, ``nor2``, ``inv``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``, ``INVx1_ASAP7_75t_R``
     - 2 each
   * - ``buf``, ``aoi21``, ``oai21``
     - ``BUFx2_ASAP7_75t_R``, ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 1 each
   * - ``mux2`` (with an ``inv`` for the select)
     - ``AO22x1_ASAP7_75t_R``
     - 1
   * - ``xnor2``
     - ``XNOR2x2_ASAP7_75t_R``
     - 1
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 2
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - 2

Every standard cell of the block lies within 18 um (Manhattan, centre to
centre) of a spare of each kind. The spare list
``views/tornio_pdec_spares.csv`` gives each spare with its cluster, kind,
master, place, orientation and tie net, and the instances are named
``spare_NNN_KIND_I`` (for example ``spare_017_nand2_1``), so a script finds
them with ``spare_*``. Every input is on the cluster's tie net
(``spare_NNN_low_logic`` for the gates, ``spare_NNN_low_flops`` for the
flops' ``CLK``, ``D``, ``SE`` and ``SI``) and every output is open. The
spares are ``dont_touch`` with placement status ``FIRM``, so no repair
sizes or removes them and no detailed placement moves them.

A metal-only change uses them as follows:

1. Pick the nearest unused spare of the kind you need from the list. At SS a
   wire costs about 1.6 ps/um on each leg, including the slower slew at the
   load, so a gate inserted into a net 18 um away adds about 55 ps (Spare
   cell ECO plan, section Largest distance to a spare).
2. Clear the ``dont_touch`` of the spares that you use, because it stops
   their reconnection (ODB-0370).
3. Take the inputs that you use off the tie net and connect them and the
   output in the netlist. Leave the spare's other inputs on the tie net.
4. For a flop, connect ``CLK`` to a leaf net of the clock group of the flops
   around it and ``SE`` to the scan enable of that group, and put ``SI`` and
   ``QN`` into a chain of the same group next to it. Write the chain
   definition again and generate the scan patterns from it.
5. Open the incremental global route, remove the wires of every net that you
   changed, the tie nets included, route them and run the detailed route to
   0 violations, as the spare stage (``eco/spares/place.tcl``) does.

An AOI21 with ``B`` left on the tie net serves as a NAND2, and an AO22 with
both inputs of a pair on one net as an OR2, so the kinds of a cluster cover
more functions than their names. ``eco/crc_flag/rewire.tcl`` is a worked
example of such a change, written for the spares of release 1.2.

The change may edit the signal wiring of M1 (the router's short pin-access
segments) to M7 and the vias V1 to V6. It must leave as they are: every cell
and its place (the base layers, up to each cell's own M1 shapes), the supply
grid (the M1 and M2 rails and the M5 to M9 straps with their vias), the
M7 strips reserved for the top level, the pins and the outline. Sign the
change off with a configuration of its own whose ``[frozen]`` table keeps
``pins``, ``pin_order``, ``outline`` and ``base_layers``, with
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
held at 0.

Release 1.4
-----------

Release 1.4 has the function of release 1.3, with ``FLIP_LIMIT`` and
``ERROR.crc_fail`` in the RTL, and a layout of its own. The ports, the pin
plan, the outline, the macros and the M7 reservation are those of release
1.3, so the block drops into the same slot and a driver written for release
1.3 needs no change. If you come from release 1.3, note the following:

- Every view is new. Take the GDS, LEF, netlists, SPEF, timing models,
  constraints and chain definition from the views folder (see Views), and
  generate the scan patterns again from the new chain definition.
- The M8 and M9 straps (see Placement) replace release 1.3's straps of
  1.6 um at a 10 um pair pitch, so the abstract's VDD and VSS pins on M9
  are new. Connect the supplies to them again.
- IR drop is taken at the plan's 12 bump feed points, where release 1.3 was
  fed at 24 points. Budget the chip's share from the figures in Supply and
  IR drop.
- No functional port register sits at a chain head or tail, so the
  chain-end offsets in ``signoff/tornio_pdec.offsets.toml`` waive no port
  register in func, and every port register is held to its port budget and
  to the 50 ps port skew.
- Six clock buffers of group 2 are SLVT, which brings the output registers
  within the 50 ps port skew. In the run at 29cddd7 the latest port
  register, ``u_core.u_output.dec_data[38]``, is clocked 43.6 ps after the
  mean at SS.
- The 97 spare clusters are free (see Spare cells), and the list of release
  1.3 with its used spares no longer applies.

Known limits
------------

- The block is not signed off. In the run at 29cddd7 sign-off's mutant bar
  is open (24 of 30 mutants caught, 26 needed), and the verdict is
  ``SIGNOFF OPEN``.
- In the run at 29cddd7 setup at SS has 9.2 ps of margin inside the block
  and hold at FF 9.7 ps, and the models carry no derates (see above). Time
  hold inside the block again when the top is timed flat.
- The SRAM views are typical only, and sign-off derates them by 10%; paths
  through them are estimates, and so is the SRAMs' share of power and IR.
- Sign-off's DRC deck ran on a drawn sample of the die's windows (72 of
  357 in the run at 29cddd7) and leaves out the rule classes that stock
  blocks break too.
- ``rst_n`` in func and capture and ``scan_in`` in func are bounds without
  clock latency, met inside the block and not checkable through a model.
