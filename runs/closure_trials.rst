Closure trials at global route
==============================

These runs restarted from the clean rebuild's placed database and took the
changed stages to global route, where each idea was judged before a full
run. ``trial A`` ran the new chains, trees, port-register and stagger steps;
``trial B`` added the electrical repair with the mux select nets freed and
the port registers kept within 30 um of their new driver; ``trial C`` took
trial B's trees through global route again with the case analysis on
``test_mode`` and ``scan_en`` lifted during the repair. Figures come from
the flow's own log lines and from a probe that routes the database again and
reads it at one corner.

Ring tree in shift
------------------

At FF the ring flops arrived 98.6 ps ahead of the group-0 mean in shift
(stagger stage, trial A)::

    group 0     1625 flops, earliest   255.8, mean   290.3, latest   337.6 ps
    group ring   109 flops, earliest   183.6, mean   191.8, latest   193.3 ps
    Delay line: 33.5 ps a cell at FF
    Ring tree 98.6 ps ahead of group 0: 3 delay cells on its test input
    group ring   109 flops, earliest   272.9, mean   285.3, latest   286.9 ps

With the ring tree balanced, the hops into and out of the ring segment need
no delay of their own. Shift hold at SS on the probe after global route was
+47.1 ps (trial B), against -56.1 ps on that hop in the clean rebuild.

Shift spacing
-------------

The clean rebuild's final database, read with its SPEF at FF and no
derates, showed the earliest and latest arrival at the group muxes drifting
apart along the delay line::

    group 0 mux Y: min 98.032204 max 101.240128
    group 1 mux Y: min 621.668396 max 653.253723
    group 2 mux Y: min 1161.033081 max 1220.774170
    group 3 mux Y: min 1689.581421 max 1776.383911

The gap stays with no derate at all and with wires estimated from
placement, so it is not the OCV derate or the extraction. The HB4xp67 SLVT
cell's input pin has ``rise_capacitance_range (0.593316, 0.894471)``, and
the timer loads each stage with the low end for the earliest arrival and the
high end for the latest. The trees of groups 2 and 3 were also about 22 ps
shorter at FF than those of groups 0 and 1 (func means 198.5, 200.2, 177.3
and 178.7 ps). The stagger stage measures the spacing after the trees and
adds cells at each group mux's test input in turn (trial A)::

    Group 1: spacing 429.2 ps, 1 delay cells on its test input
    Group 2: spacing 419.1 ps, 1 delay cells on its test input
    Group 3: spacing 390.6 ps, 2 delay cells on its test input
    Spacing at FF, nominal: 459.8, 449.8, 449.7 ps

The own final check on trial A's tree database gave SS 861.0 / 778.5 /
758.2 ps, TT 598.3 / 567.0 / 561.8 ps and FF 459.9 / 449.5 / 450.7 ps
nominal, and FF 403.1 / 337.7 / 281.6 ps with the derates.

Chain tails and slew
--------------------

The chains were cut from one serpentine over the whole core, and in the
clean rebuild their tails lay 70 to 229 um from the ``scan_out`` pins. The U
chains of trial A end 6 to 115 um from them (placement order, before the
second stitch). ``repair_design`` then ran after the leaf-ordered stitch
without stopping, since the only dont_touch load that had stopped it
(``scan_ring_hop_0_0/A`` on net ``_01135_``, RSZ-3006) is gone. At global
route of trial A the probe still found the select net of the five clock
muxes at 406 ps (limit 320 ps), because its nets had been dont_touch since
the floorplan, and a few long nets of placement buffers at up to 350 ps.
Trial B freed the select nets but the resizer still skipped them: it leaves
constant nets alone, and ``test_mode`` and ``scan_en`` are constant in func.
Trial C lifts that case analysis for the repair.

Clock slew and port skew
------------------------

.. list-table:: Probe at global route
   :header-rows: 1

   * - run
     - clock pins over 60 ps at TT
     - worst clock slew at TT
     - worst port register from the mean at SS
   * - clean rebuild (sign-off)
     - 14
     - 88.6 ps
     - 54.7 ps
   * - trial A (port registers moved within 80 um)
     - 8
     - 76.8 ps
     - 32.6 ps
   * - trial B (within 30 um)
     - 1
     - 77.0 ps
     - 43.8 ps

Trial A's moves hung port registers on leaf nets up to 70 um away, which
gave them 76 ps of clock slew, so trial B keeps them within 30 um. The last
pin over in trial B, ``u_tree_bank.a_enable``, was hung by the tree builder
on a branch net 65 um from its buffer, so the tree stage now moves such a
flop to the nearest leaf net of its tree.

Timing at global route
----------------------

.. list-table::
   :header-rows: 1

   * - run
     - setup before repair
     - setup after
     - hold after
     - overflow
   * - clean rebuild
     - -48.5 ps
     - +0.1 ps
     - +11.3 ps
     - none
   * - trial A
     - -54.6 ps
     - -0.01 ps
     - +11.2 ps
     - none
   * - trial B
     - -49.2 ps
     - +1.2 ps
     - +10.2 ps
     - none

Not checked at these trials: detailed routing, DRC, LVS and the sign-off
command itself, which the full runs cover.

Group balance (trial G)
-----------------------

``trial G`` restarted from ``4_0_scan.odb`` of the run of record at a9fd009
and took the clock-tree repair, stagger, shift hold and global route stages
with ``GROUP_BALANCE=1`` (12 threads). After the macro clock gates were hung
on their nets, the step read the group means (SS, with the flow's derates
and the M5 clock-wire estimate) and took out one delay buffer::

    Group mean flop arrivals at SS before balancing: 561.1, 555.0, 493.2, 518.3 ps
    Removed 22.9 ps of delay buffer ahead of group 0's mux; means 537.8, 555.0, 493.2, 518.3 ps
    Group 1 is 61.8 ps late, with no delay buffer of its own ahead of its mux

Group 1 is then the latest, and its lateness lies below its mux (its tree is
the deepest), which this step does not touch. The own final check's func
session at SS, on each global-route database with the placement estimate:

.. list-table::
   :header-rows: 1

   * - database
     - group means (ps)
     - spread
     - largest skew in a group
     - setup / hold at global route after repair
     - hold buffers
   * - run of record a9fd009
     - 534.0, 528.6, 469.7, 493.6
     - 64.3 ps
     - 109.3 ps
     - +0.23 / +10.08 ps
     - 6.71%
   * - trial G
     - 512.1, 528.6, 469.7, 493.6
     - 58.9 ps
     - 109.3 ps
     - +0.83 / +11.00 ps
     - 6.46%

Global route had no overflow in either. The placement estimate reads the
trees slower than the routed extraction: on the routed database of a9fd009
the same session gave a 54.0 ps spread and at most 95.5 ps of skew. Taking
the 22.9 ps off group 0's routed mean of 344.8 ps would leave group 1
(329.1 ps) the latest and the spread near 38 ps against 40; that is an
estimate, not a run. The step is in the flow behind ``GROUP_BALANCE=1``,
off by default, so that ``make signoff`` still builds the run of record;
a whole run with it on has not been made. Not checked at this trial:
detailed routing, the ECO stage, the shift spacing after routing and
sign-off.

Group balance and macro clock lead (trials H to K)
--------------------------------------------------

All four restarted from ``4_0_scan.odb`` of the run of record at a9fd009
and took the clock-tree repair, stagger, shift hold and global route stages
(12 threads, ``GROUP_BALANCE=1``). The figures at global route come from the
own final check's func sessions run on each ``5_1_grt.odb`` (placement
estimate, nominal delays) and from its parent session with no clock sessions
(hold buffers).

``trial H`` added to the step of trial G: once the latest group has no delay
buffer of its own to take out, the earliest group gets one BUFx12 delay
buffer ahead of its mux's ``clk`` input at a time, while it is more than one
and a half buffer delays early, so that no group passes the latest::

    Removed 22.9 ps of delay buffer ahead of group 0's mux; means 537.8, 555.0, 493.2, 518.3 ps
    Group 1 is 61.8 ps late, with no delay buffer of its own ahead of its mux
    Delay buffer group_balance_2_0 (23.4 ps) ahead of group 2's mux, 61.8 ps early; means 538.5, 555.0, 516.8, 518.3 ps
    Delay buffer group_balance_2_1 (22.8 ps) ahead of group 2's mux, 38.2 ps early; means 538.5, 555.0, 540.2, 518.3 ps
    Delay buffer group_balance_3_2 (23.2 ps) ahead of group 3's mux, 36.7 ps early; means 538.5, 555.6, 540.2, 541.7 ps

The own check given the plan's macro clock lead (each macro clock pin
50 ps ahead of the mean flop arrival at FF, within 40 ps) then failed on the
routed database of a9fd009 itself: leads 3.9 to 43.5 ps, the mean-flop
arrival of ``clk`` at 174 ps. The tree stage had reported 31.2 to 87.1 ps.
The step hangs each of the 19 macro clock gates on a tree net and measured
the leads against a mean flop arrival read once, while the gates still hung
on the group roots; their load made that mean 27 ps later than with the
gates hung (295.2 against 268.5 ps in trial J). Trial H moved group arrivals
after the gates were hung, which would shift their leads again, so it was
not taken further.

``trial I`` ran the balance before the gates were hung. With the 19 gates
on the group roots the group means read 753.0, 712.1, 492.4 and 585.9 ps,
and the step put six buffers ahead of group 2 and 3's muxes. The balance is
only meaningful with the gates hung, so the trial was stopped in the repair.

``trial J`` hung the gates, balanced the groups and hung the gates again
(mean read anew at the second hanging), with the lead aimed at 80 ps on the
belief that routing takes 30 ps off the estimate. On the databases of
a9fd009 the estimate at global route and the routed leads differ by 5 ps on
average (mean 30.8 against 25.7 ps; single gates 32 ps below to 19 ps
above), so the 30 ps were the stale mean, not routing. Trial J's leads at
global route were 36.3 to 112.1 ps, seven pins over 90 ps.

``trial K`` reads the mean flop arrival of ``clk`` (ring node's flops left
out) anew after every move of the gates, measures the tree steps at nominal
delays as the plan and the check do (the constraints, read again before the
repair, bring the derates back), aims the lead at 50 ps, and hangs the gates
again after the balance::

    Group mean flop arrivals at SS before balancing: 532.5, 529.2, 474.6, 507.5 ps
    Removed 21.8 ps of delay buffer ahead of group 0's mux; means 510.3, 529.2, 474.6, 507.5 ps
    Group 1 is 54.6 ps late, with no delay buffer of its own ahead of its mux
    Delay buffer group_balance_2_0 (22.3 ps) ahead of group 2's mux, 54.6 ps early; means 511.0, 529.2, 497.1, 507.5 ps
    Macro clock gates hung again after the group balance
    Macro clock lead, round 4: mean flop arrival 285.4 ps, largest error 26.5 ps

.. list-table:: At global route, placement estimate, nominal
   :header-rows: 1

   * - database
     - group means at SS (ps)
     - spread
     - largest skew in a group
     - macro clock lead at FF
     - setup / hold after repair
     - hold buffers
   * - run of record a9fd009
     - 534.0, 528.6, 469.7, 493.6
     - 64.3 ps
     - 109.3 ps
     - 5.8 to 64.6 ps
     - +0.23 / +10.08 ps
     - 6.71%
   * - trial H
     - 512.8, 529.2, 514.6, 515.8
     - 16.4 ps
     - 109.3 ps
     - not read
     - -0.05 / +10.17 ps
     - not read
   * - trial J
     - 529.1, 531.6, 510.0, 509.7
     - 21.9 ps
     - 89.3 ps
     - 36.3 to 112.1 ps
     - +0.58 / +10.33 ps
     - 5.70%
   * - trial K
     - 509.2, 524.6, 500.2, 499.6
     - 25.0 ps
     - 91.8 ps
     - 41.2 to 75.9 ps
     - +0.14 / +10.39 ps
     - 5.15%

None overflowed at global route. The shift spacing estimates of the stagger
stage in trial K were 449.3, 413.3 and 377.6 ps at FF before its delay
cells (0, 2 and 5 cells, as at a9fd009). Trial K's steps went into the flow
as the default (``GROUP_BALANCE=1``) and were taken through a whole run
(``runs/signoff_00c931e.rst``).

ECO port budgets (trial L)
--------------------------

The whole run at 00c931e (``runs/signoff_00c931e.rst``) missed setup at SS
in sign-off by 10.47 ps, from ``dec_ready`` to ``u_core.u_output.word[4]``,
with 33 endpoints, while the ECO stage's last summary of that run read
-2.52 ps with one violator. A session of one corner (SS) on the ECO's output
database with its extracted SPEF read -10.47 ps, as sign-off did, and on the
ECO's input (``5_2_route.odb``) that path had +16.6 ps. On the output, the
path runs through ``hold21371`` (BUFx2, 35.0 ps), which the ECO's hold
repair had put on ``dec_ready``.

The port budgets count from the register whose clock arrival is the mean,
which the constraints pick when they are read (``at_mean_arrival``). The ECO
read them before the parasitics, so it picked its reference register on a
database with no wire load, timed the port paths against that register,
and repaired hold and setup against budgets that sign-off does not use.
The ECO now reads the parasitics first, then the constraints, then the
parasitics again for the output load that the constraints set.

``trial L`` ran the changed ECO stage on ``5_2_route.odb`` and the input
SPEF of the run at 00c931e (12 threads). Before its repair it read the same
worst setup as before (-5.14 ps at SS) but hold at FF of +4.06 ps against
+0.84 ps, and it added 26 cells and resized 2, against 66 and 2, with 0
router violations after 998 s of detailed route. Its summary after the
repair, and fresh one-corner sessions on its output database and SPEF:

.. list-table::
   :header-rows: 1

   * - reading
     - func setup SS
     - func hold SS
     - func setup FF
     - func hold FF
   * - ECO summary, trial L
     - +1.26 ps
     - +16.36 ps
     - +198.02 ps
     - +9.52 ps
   * - one-corner sessions, trial L
     - +1.26 ps, 0 endpoints miss
     - +16.36 ps
     - +197.82 ps
     - +9.52 ps, 0 endpoints miss
   * - sign-off, run at 00c931e
     - -10.47 ps, 33 endpoints miss
     - see its record
     - see its record
     - see its record

``dec_ready`` to ``u_core.u_output.word[4]`` has +16.43 ps in trial L, with
no hold buffer on it. The shift pass changed nothing, as in the run.

The flow's fill, final and GDS stages then ran on trial L's output in the
checkout of 00c931e (its own stages' results set aside), and ``signoff run
signoff/tornio_pdec.toml --only slack`` passed 51 of 51 items:

.. list-table:: Trial L, sign-off slack (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, capture
     - +1.3
     - +144.5
     - +197.8
     - +16.4
     - +15.2
     - +9.5
   * - shift
     - +189.5
     - +827.8
     - +1,157.0
     - +22.3
     - +19.9
     - +11.4

The worst setup path at SS is now ``u_core.u_sequencer.pipe[0][167]`` to
``u_core.u_pe_array.g_slice[0].result_slice[123]``, a path inside the core.
A second ``signoff run ... --only routing,electrical,clocks,drc`` on the same
database passed all four: 0 router violations, 0 DRC violations (258 rules),
worst slew 316.5 ps at SS, clock slew 35.2 ps at TT and port skew 27.8 ps at
SS. The views, power, IR, the gate-level bench and the own checks were not
run on this database, and it is not a whole run.

Shift views' reference register (trial M)
-----------------------------------------

In the whole run at 00c931e the views read-back failed the shift model at
SS by up to 40.8 ps on every scan port. The flow's shift constraints leave
``scan_en`` free, so the macro clock gates pass the clock there and the 19
macro clock pins count among the registers whose mean arrival the port
budgets count from. At SS in shift the mean falls between two groups: the
views session took ``u_core.u_pe_array.g_slice[2].a_slice[58]/CLK`` (2405.0
ps late), as sign-off's shift mode did (its setup report counts the
``scan_in`` budgets from that pin), and the read-back's flat session took
``u_core.u_input_buffer.g_regfile[0].u_regfile.u_regfile/rclk`` (2364.0 ps
late).

``flow/stagger.tcl`` now writes the flow's shift constraints with the 19
macro clock gates' enables held at 0 ahead of the lines that pick the
reference, as ``scan_en`` at 1 holds them in shift. ``trial M`` wrote that
file for the final database of 00c931e by the changed generator's text,
wrote the shift views at SS and FF again with ``flow/views.tcl`` and ran
``checks/views.sh`` with ``STEPS=models MODEL_VIEWS="shift_SS shift_FF"``:
10 of 10 passed. Largest differences, model against flat: shift SS
+11.0 ps (setup at ``scan_in[0]``), shift FF +10.9 ps (setup at
``scan_in[12]``). The written shift constraints count from the same
register as before. The flow's own stages that read the file (the stagger,
the shift hold repair and the ECO stage's shift pass) were not run with it.

ECO setup margin (trial N)
--------------------------

Trial L left +1.26 ps of setup at SS after the ECO. Its worst paths all run
from ``u_core.u_sequencer.pipe[0][167]`` to ``result_slice`` registers of
``u_core.u_pe_array.g_slice[0]``: the control bit fans out through three
placement buffers to about 130 loads, and the wire of the last one
(``place15463``, BUFx5, 66 loads, 52.7 fF) takes up to about 100 ps at SS
to its farthest load. The ECO's setup repair stops at 0 ps, so whatever
the hold repair and the reroute take after it comes off the sign-off
margin.

``trial N`` ran the ECO stage of main with ``repair_timing -setup
-setup_margin 10`` from the same input as trial L (``5_2_route.odb`` and the
input SPEF of the run at 00c931e, shift constraints of that run, 4 threads).
The repair found 15 endpoints under the margin, swapped 3 cells to SLVT
(``place15463`` among them) and ended at +15.93 ps by its own estimate; the
hold repair then added 24 buffers, as in trial L. Detailed route: 2,371 s,
0 violations. The ECO's summary after the reroute (a one-corner session on
its output database and SPEF read the same +5.81 ps of setup at SS):

.. list-table::
   :header-rows: 1

   * - reading
     - func setup SS
     - func hold SS
     - func setup FF
     - func hold FF
   * - ECO summary, trial L (no margin)
     - +1.26 ps
     - +16.36 ps
     - +198.02 ps
     - +9.52 ps
   * - ECO summary, trial N (margin 10 ps)
     - +5.81 ps
     - +16.43 ps
     - +198.03 ps
     - +9.54 ps

The worst path in trial N runs to ``result_slice[64]`` through
``place15452`` (BUFx10, 68 loads), whose cells the repair did not change; it
read +5.88 ps in trial L. Why the repair's estimate put that path above
+15.9 ps was found later, on the run of record's databases
(``runs/eco_gap.rst``): a swapped cell loads the path's net, and the
resizer then estimates that net from placement, 23 ps short of the
extracted wire delay. The shift pass changed nothing in either trial. The
flow's ECO stage now repairs setup to a 10 ps margin. The cause of the thin
margin, a control net of about 130 loads spread over a slice of the PE
array, is untouched: a wire-length limit for the placement stage's
electrical repair, or a copy of the register per slice, was not tried.

ECO setup in rounds on the extraction (trial O)
-----------------------------------------------

``runs/eco_gap.rst`` shows why the ECO's setup repair stops short: a cell
that it edits makes the resizer estimate the edited net from placement, and
on the long control net the estimate is 23 ps short of the extracted wire
delay. ``trial O`` ran the ECO stage with the setup repair in rounds: after
each round the input SPEF is read again, which puts the extracted wires back
on every net that kept its name, and another round runs while setup at SS
reads under the 10 ps margin, for at most three rounds. It ran from the run
of record's routed database and input SPEF (``5_2_route.odb`` and
``eco_input.spef`` of d91177d), from a scratch copy of the ECO stage with
that loop, with 4 threads, in a later session. ``ECO_SETUP_ROUNDS=3`` now
selects the same loop in ``flow/eco.tcl``; the default, 1, keeps the flow
of the run of record.

.. list-table::
   :header-rows: 1

   * - step
     - repair's own end figure
     - setup at SS on the extracted wires after it
     - cells changed
   * - round 1
     - +15.93 ps
     - +7.51 ps
     - 3 to SLVT, as in the run of record
   * - round 2
     - +15.93 ps
     - +9.42 ps
     - 1 to SLVT
   * - round 3
     - +15.01 ps
     - +15.00 ps
     - 3 to SLVT

The slew repair (2 buffers) and the hold repair (24 buffers) came out as in
the run of record. 1,364 nets were routed again (1,186 in the run of
record); detailed route 2,996 s, 0 violations. The ECO's summary after the
reroute, on its own extraction:

.. list-table::
   :header-rows: 1

   * - reading
     - func setup SS
     - func hold SS
     - func setup FF
     - func hold FF
     - shift setup SS
     - shift hold FF
   * - ECO summary, run of record (one round)
     - +5.81 ps
     - +16.43 ps
     - +198.03 ps
     - +9.54 ps
     - +188.42 ps
     - +10.72 ps
   * - ECO summary, trial O (three rounds)
     - +15.24 ps
     - +16.98 ps
     - +197.82 ps
     - +9.50 ps
     - +189.31 ps
     - +10.69 ps

Trial O's database was then taken through the flow's finish (fill and
final database, ``make -o 5_3_fillcell.odb 6_final.odb`` in a build folder
holding the whole run at eafa59c with trial O's ECO output in place) and
sign-off's slack and electrical checks (``signoff run ... --only
slack,electrical -j 4``, each with its own ``--out``). Both passed (51 of 51
and 19 of 19 items):

.. list-table:: Sign-off on trial O's final database (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, capture
     - +15.2
     - +144.3
     - +198.1
     - +17.0
     - +15.6
     - +9.5
   * - shift
     - +189.3
     - +827.7
     - +1,157.0
     - +22.3
     - +19.9
     - +10.7

The GDS, DRC, LVS, IR, the views and the other sign-off checks were not run
on it.
A reread SPEF puts a split net's whole old wiring on the part that kept its
name: in trial O one net that the slew repair split (``net15448``) drew
1,001 warnings that its former loads are no longer on it, and it read
pessimistic until the final extraction. Trial O is not the flow of main: a
whole run with it, at 12 threads, was not made in this session, and it is
the next candidate for the run of record.
