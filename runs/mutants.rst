Mutant bar
==========

Sign-off draws 30 mutants over all modules (26 must be caught) and 20 more in
control logic (14 must be caught). The main draw has stayed at 24 of 30
through three rounds of better tests. The control draw passes. Every figure
below is from ``make mutants`` (``signoff run ... --only mutants``) at the
commit named.

.. list-table::
   :header-rows: 1

   * - commit
     - bench change
     - main draw
     - control draw
   * - cb4aab0
     - capture run, a ring write while an access is pending, checks aimed at
       the first survivors
     - 23 of 30
     - 15 of 20
   * - 9bfe9e9
     - sparse-profile vectors that run the flip list out and pass at
       attempt 9
     - 24 of 30
     - 15 of 20
   * - 54c9e6d
     - first output beat of every codeword checked at its exact cycle, from
       the schedule in the specification (section Cycle count)
     - 24 of 30
     - 17 of 20
   * - e7bf040
     - none (mask RAM hold after a shift, in the RTL)
     - 24 of 30
     - 17 of 20
   * - ca378a1
     - none (thread count of the flow); the draw and the verdicts are the
       same as at e7bf040
     - 24 of 30
     - 17 of 20
   * - a9fd009
     - none; run twice on the replaced machine, inside the run of record and
       on its own (``-j 3``), with the same draw and verdicts
     - 24 of 30
     - 17 of 20
   * - 2737213
     - none (flow only); same draw, same survivors (1, 3, 12, 22, 24, 27)
     - 24 of 30
     - 17 of 20
   * - d91177d
     - none (flow only); run of record, same draw and survivors
     - 24 of 30
     - 17 of 20
   * - eafa59c
     - none (documents only); whole run, same draw, verdicts and survivors
     - 24 of 30
     - 17 of 20

The cycle-exact check was the third attempt. It was aimed at the survivors
that could at worst stall the decoder for a cycle, since a stall moves the
first output beat. None of the six main-draw survivors stalls it, so the
check caught two control mutants that change only timing and none of the
main draw.

Survivors
---------

Two more main-draw mutants (15 and 19) are set aside by sign-off, because
they change only a RAM clock gate while ``scan_en`` is high. The six that
survive are listed with their reasons in the testbench guide, section What
the bench does not reach. In short:

- A term of bit 10 in the flip-list comparison for entry 4. Entry 4 never
  holds a metric with bit 10 set.
- ``leaf`` inverted in ``next_info``, and ``next_info[0]`` stuck at 0 in
  ``in_flight``. The sum that ``leaf_allow`` compares with 8 never reaches 8
  with or without either mutant.
- A position bit of flip-list entry 11. No attempt takes an entry past 7.
- A stage of the shift-clock delay line. The RTL has no chains, and the
  reset after a shift restores every state that an output depends on.
- Bit 0 of the first write-data byte of the ring node, inverted on every
  field load. A well-formed write loads it an even number of times, and
  other frames are dropped.

At ca378a1 the survivors were read again in the run's own list and in the
netlist that sign-off simulates (``mutated.v``), to check that each reason
above answers the mutant as drawn:

.. list-table::
   :header-rows: 1

   * - number
     - change as sign-off gives it
     - what was read
   * - 1
     - ``equal_above & a[i]`` stuck at 0 in ``metric_not_above``, in the
       logic of ``flip_keep_next``
     - The stuck term is bit 10 of the register of flip-list entry 4, the
       ``a`` side of the comparison, so it matters only when entry 4 is
       valid and holds a metric of 1,024 or more. Once entry 4 is valid the
       list holds the first five information bits' metrics, each at most
       4 x 3 + 3 + 127 = 142 (penalty total, own penalty, magnitude), and
       entries only move towards the end.
   * - 3, 22
     - ``leaf`` inverted in ``next_info``; ``next_info[0]`` stuck at 0 in
       ``in_flight``
     - The bound in the testbench guide: the sum that ``leaf_allow``
       compares with 8 stays at 7 or less with either mutant.
   * - 12
     - the output of delay stage 29 inverted at the input of stage 30
     - Groups 2 and 3 take the inverted test clock in shift only. The RTL
       has no chains, the macro clocks are gated off in shift, the mask RAM
       is held shut for four cycles after it, and the core is in reset
       until the functional clocks run again.
   * - 24
     - bit 3 of the first position of flip-list entry 11 inverted at its
       register
     - At the k-th flip attempt k - 1 entries are tried, so the first
       untried entry is at most entry 7; entry 11 is read only as the
       taken entry.
   * - 27
     - bit 0 of the data-byte-0 case value inverted, in the logic of
       ``req_wdata``
     - The inverted value is loaded in every cycle that loads a field:
       in a write frame once as the inverted data byte 0 and three times as
       its own inverse, so it ends correct; ``req_wdata`` is read only in a
       write, and only after the frame has ended.

Sign-off replaces a mutant that its own proof shows to change no output.
In the run of record and the run at eafa59c, the proof logs in the mutants
folder were read for the six survivors: for 1, 3, 22, 24 and 27 each log is
empty, so the proof ended at its time limit with no answer, and for 12 the
proof reports SATISFIABLE on a model that its log calls combinational (no
registers), where the inverted delay stage reaches an output as logic,
while in simulation it only clocks flops in shift. The report counts 0 mutants proved equivalent. Sign-off's
documentation allows that its analysis may not finish on a large design.

No port shows any of them, so the row ``tornio_pdec:mutants:all`` stays in
``signoff/pending`` with 24 of 30. It keeps a release from being cut, since
the release bars allow nothing open.
