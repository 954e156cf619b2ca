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
   * - 09311e2
     - none; ``patience`` 360 for the proofs (section Proofs), same draw,
       verdicts and survivors
     - 24 of 30
     - 17 of 20
   * - flip limit ECO (release 1.1)
     - the ECO's bench patch, on the patched copy
       (``signoff/tornio_pdec_flip_limit.toml``, runs/eco_flip_limit.rst);
       the same draw, verdicts and survivors as release 1.0, and no mutant
       drawn in the logic that the ECO adds
     - 24 of 30
     - 17 of 20
   * - 29cddd7 (release 1.4)
     - none; the RTL holds the flip limit and CRC flag of releases 1.1 and
       1.3; whole run of record (``signoff_29cddd7.rst``), same survivors
       (1, 3, 12, 22, 24, 27)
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

Proofs
------

Sign-off replaces a mutant that its own proof shows to change no output. For
a survivor the proof is one ABC run, and its command line is in the mutants
folder (``proofs/proofN.log.cmd``). It reads the mutant's model, builds a
miter with the unmutated model, removes what no output sees, merges
equivalent registers (``&lcorr``, ``&scl``), proves equivalent signals by
induction (``&scorr``) and then runs ``dprove``. The model is the RTL as
Yosys reads it, with the memories mapped to registers and every register
starting at 0. Each instance of a kit cell is cut out, so its input pins are
outputs of the model and its output pins are inputs. The whole model has
6,877 registers, 1,955 inputs and 1,043 outputs, and the miter 13,754
registers and 201,043 AND nodes.

.. list-table:: Proof of each survivor
   :header-rows: 1

   * - number
     - run at 09311e2, patience 360
     - runs of record (d91177d, eafa59c), patience 4
   * - 1, 3, 22, 24, 27
     - CPU limit 20 s, empty log, no answer
     - CPU limit 20 s, empty log, no answer
   * - 12
     - SATISFIABLE in 0.00 s on a combinational miter
     - the same
   * - 95, 102, 106 (control draw)
     - CPU limit 20 s, empty log, no answer
     - the same

The run at 09311e2 (``signoff run ... --only mutants -j 8``, 274 s) raised
``patience`` from 4 to 360 to give each undecided proof 30 minutes. Every
proof command still read ``prlimit --cpu=20``, and so it did with
``patience = 360`` set in the top configuration file instead (uncommitted,
same result). The proof's limit does not follow ``patience``, so sign-off
can't give these proofs more time, and ``patience`` is back at 4. The draw
and the verdicts were those of the run of record: 24 of 30 and 17 of 20, the
same survivors, 0 proved equivalent.

The logs are empty because ABC is stopped at the limit before it writes its
output. To see where the time goes, the same command was run by hand on the
unmutated model against itself, without a limit (a miter of two equal
models, so every step is at its cheapest). Reading, the miter and the
clean-up took 2.1 s, ``&lcorr`` 4.0 s and ``&scl`` 0.3 s, and ``&scorr`` took
35.0 s to reduce the miter to nothing. Signal correspondence alone therefore
needs more than 20 s of CPU on a model of this size before ``dprove``
starts, and none of the five survivors' proofs can answer inside the limit.

For survivor 12 the miter has no registers in the cone of its output, so ABC
skips the sequential steps ("The network is combinational") and runs a
combinational check, which reports SATISFIABLE. The inverted signal is the
input of the delay cell of stage 30, a kit cell that the model cuts out, so
that input pin is itself an output of the model and differs in every state.
In the design the pin carries only the delayed ``test_clk`` to the cells
further down the line and to the clock multiplexers of groups 2 and 3, which
select it only in shift (``test_mode`` and ``scan_en`` high). In simulation
it clocks flops in shift only, and no port value depends on its polarity
(see the table above).

No port shows any of them, so the row ``tornio_pdec:mutants:all`` stays in
``signoff/pending`` with 24 of 30. It keeps a release from being cut, since
the release bars allow nothing open.

Release 1.2, the spare cell ECO, keeps the RTL and bench of release 1.1,
so sign-off draws the same mutants there and the same nine survive (24 of
30, control 17 of 20, in the ECO's stage-by-stage run, ``eco_spares.rst``).
The spare cells are added to the layout only and are not in the RTL, so no
mutant can fall in them. The row ``tornio_pdec-spares:mutants:all`` stands
in ``signoff/pending`` for it.

Release 1.3, the CRC flag ECO, patches ``pdec_regs`` of release 1.1's RTL
and adds a run to the bench. Sign-off drew the same mutants and the same
nine survive (24 of 30, control 17 of 20, in the ECO's stage-by-stage run,
``eco_crc_flag.rst``); none of the draw falls in the flag's logic. The
flag is exercised by the bench's ``crc_fail`` run and by three hand-made
faults (not sticky, clear ignored, clear winning over a failure), which
sign-off's faults check plants in a copy of the project and which each
fail the bench. The row ``tornio_pdec-crc_flag:mutants:all`` stands in
``signoff/pending`` for it.
