ECO setup estimate against the extraction
=========================================

In the run of record at d91177d the ECO stage's setup repair ended at
+15.93 ps by its own estimate, and the extraction after its reroute read
+5.81 ps at SS, on the path from ``u_core.u_sequencer.pipe[0][167]`` to
``u_core.u_pe_array.g_slice[0].result_slice[64]``, whose cells the repair
had not changed. ``runs/eco_gap.tcl`` repeats the func pass of
``flow/eco.tcl`` up to the end of its setup repair, on that run's routed
database (``5_2_route.odb``) and input SPEF (``eco_input.spef``), and
reports that path before the repair, in the repair's own view after it, and
with every wire estimated from placement. It ran in a later session, with 3
threads, on the run's build folder, by the command that ``make eco-gap``
gives for a build folder. The repair came out as in the
run: 2 slew buffers, 15 endpoints under the margin, 3 cells swapped to
SLVT (``_56211_``, ``_58396_``, ``place15463``), +15.930 ps at the end.

.. list-table::
   :header-rows: 1

   * - reading at SS
     - net of ``place15452/Y`` (68 loads): cap
     - wire delay to ``_59024_/A``
     - slew there
     - ``_59024_`` (AND2x2)
     - slack to ``result_slice[64]``
   * - extracted, before the repair
     - 52.77 fF
     - 55.30 ps
     - 174.1 ps
     - 72.9 ps
     - +7.59 ps
   * - the repair's own view, after it
     - 50.64 fF
     - 32.28 ps
     - 109.7 ps
     - 60.3 ps
     - +40.61 ps
   * - every wire from placement, after it
     - 50.64 fF
     - 32.37 ps
     - 109.3 ps
     - 60.3 ps
     - +40.60 ps
   * - extracted, after the ECO's reroute (the run's summary)
     - 52.96 fF
     - 56.39 ps
     - 176.5 ps
     - 73.4 ps
     - +5.81 ps

Cause. ``_58396_``, one of the 3 swapped cells, is a load of the same
68-load net as the path. Once a pin of a net changes, the resizer estimates
that net again from placement, and drops its extracted parasitics: the net
then reads 23 ps less wire delay and 65 ps less slew at ``_59024_``, and
every path through it, ``result_slice[64]``'s among them, about 33 ps
better than extracted. The path was under the 10 ps margin from the start
(+7.59 ps) but was never repaired, since in the repair's view it stood at
+40.61 ps. The reroute of that net, which the swap brought on, took a
further 1.8 ps. The same holds for any long net with an edited pin, so a
setup margin alone does not make the repair's end figure a bound.

Tried since, as trial O (``runs/closure_trials.rst``): the setup repair in
up to three rounds, with the input SPEF read again after each, read +15.24
ps at SS by the ECO's own extraction, from the same routed database, and
+15.2 ps in sign-off's slack check. Not
tried: estimating edited nets from the global routes instead of from
placement, or keeping the repair off loads of long nets. A change of the
ECO stage needs a whole run of its own; main keeps the flow of the run of
record.
