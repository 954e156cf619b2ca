Design review
=============

The plan of Tornio-PDEC was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below has its failing case, its severity, the fix that
the plan took (or the reason for none) and the test or run that covers it. A
later change of the architecture adds rows in the same form.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At N = 1,024 the list holds 16 single positions and attempts 2 to 9 take singles 1 to 8. Pairs were to be added only after every single had failed, so no pair was ever tried and a codeword with two channel errors left after 21,600 cycles with its CRC failed.
     - serious
     - A list entry is a flip set of one or two positions. A failed single-flip attempt inserts its pair candidates by metric into the same list, and each attempt takes the best untried entry.
     - bench run ``flips`` (codewords that only a pair corrects); the reference model's list order, checked by its own tests
   * - 2
     - Flip candidates at 300 and then 700: the attempt for 700 resumed at 640 with the CRC register, bits 300 to 639 and running metric of the attempt for 300, so a codeword that the flip at 700 corrects was reported failed or sent with wrong bits.
     - serious
     - Every attempt resumes from a checkpoint of the first attempt (upper-tree LLRs, partial sums by replay, CRC register, information-bit count). The first attempt's bits are a base copy that no later attempt writes.
     - bench run ``flips`` (a correcting flip after an earlier failed flip in an earlier block); the reference model asserts that every attempt equals a from-scratch SC decode with its flip set
   * - 3
     - A cell count nearest 50,000 at P = 48 would need lane rotation and a 256-bit holding register that the banks lack.
     - moderate
     - P is a power of two, 32 or 64. Both are synthesized and the count nearer 50,000 chooses P, with the throughput checked at that value.
     - first synthesis at both values, recorded in the runs table
   * - 4
     - A bank macro clocked with its group in shift, driven from a group one step earlier, needed about 450 ps of hold delay at FF, which cost about 870 ps of setup at SS in func.
     - serious
     - The SRAM clock gates are forced off while ``scan_en`` is high, so no macro is clocked in shift.
     - shift-mode timing at SS and FF shows no macro check; the shift simulation through every chain
   * - 5
     - With the lower tree and partial sums in one horizontal band, that band's group held about half of the scan flops against the 27% limit.
     - serious
     - Groups are RTL slices with 24 to 26% of the flops each, not regions.
     - own check of group shares and chain lengths on the synthesized and final netlists
   * - 6
     - With a step of about 880 ps at SS, the chain heads and tails of groups 1 and 2 sat about 440 ps from the mean clock arrival, over the 250 ps allowed at a 5 ns period.
     - moderate
     - Every chain head and tail is listed as an offset register with the stagger as the reason. Functional ports are cut in shift with a written reason.
     - sign-off clocks check in shift at SS, TT and FF
   * - 7
     - Padding 2,125 macro inputs with five hold buffers each gave about 775 um2, 9.4% of the cell area, against the 8% limit.
     - serious
     - Each macro is clocked about 50 ps ahead of the flops that feed it, and the regfile write masks are tied off.
     - own check of hold-buffer area by class on every routed run
   * - 8
     - A core reset during a ring write cleared the acknowledge within 2 ns, which the 10 ns ring clock could miss, so the ring hung or reported success and the write was repeated after the reset.
     - moderate
     - A core-in-reset level is synchronized into ``ring_clk``. The ring node ends open requests with an error status, and the core ignores requests until the ring has dropped its own.
     - bench run ``reset_handshake`` (a core reset at each phase of a ring write, and an access right after it)

Findings on the interface
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 9
     - A core reset held from 12 to 17 ns, between ring edges at 10 and 20 ns, during an open register write: a core-in-reset level that rises and falls between two ring edges is never sampled, the ring node waits for an answer, the core waits for the request to drop, and the register port hangs until a ring reset.
     - serious
     - The core-in-reset flag stays set after the reset until the ring node's synchronized acknowledge has returned and the request is seen low, however short the reset.
     - bench run ``reset_handshake`` (short resets between ring edges, swept across the write in 1 ns steps)
   * - 10
     - Four slots hold codewords of profile 2 and the first three spend their flip budgets. Software rewrites the mask of profile 2 while the fourth still waits, so its attempts read a mixture of old and new masks and the queued codewords decode with the wrong mask.
     - serious
     - A profile is bound when a codeword's first beat is taken. A write of a profile or mask word that any held codeword uses answers ``BUSY`` and changes nothing. The decoder's mask reads go ahead of register accesses on the mask RAM.
     - bench run ``ring`` (``BUSY`` while a codeword of the profile is held, and a write racing the first beat)
   * - 11
     - A read for this decoder followed at once by a write for the other decoder on the ring: the read's answer is ready a few ring cycles later while the write's bytes pass, and with one byte lane and no ready the answer or the write is damaged. After a ring reset released mid-frame, a data byte can be taken for a header and write a register.
     - serious
     - Frames are separated by an idle cycle, and the master keeps one access outstanding on the whole ring. After a ring reset the node ignores bytes until an idle cycle. A node starts its response only on an idle input.
     - bench runs ``ring`` (forwarding, malformed frames) and ``ring_reset`` (reset mid-frame)
   * - 12
     - A core reset after 10 of the 32 beats of a 1,024-bit codeword: counting beats from the profile shifts every later codeword, and ending on ``llr_last`` decodes 22 new beats with 10 stale ones.
     - serious
     - The port gains ``llr_first``. After a core reset, and after any framing error, beats are discarded until one with ``llr_first``.
     - bench runs ``core_reset`` and ``llr_framing``

Changes to the architecture
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - The metric regfile was planned for the first attempt's decision LLRs, but the flip metrics need only the list entries, and a resumed attempt needs the first attempt's decided bits, checkpoints and packed output bits, which had no home.
     - moderate
     - The 128x64 regfile becomes the decision memory: packed information bits of the first attempt and of the current flip attempt, the first attempt's block bits, and a checkpoint per leaf block.
     - bench run ``flips``; the reference model's resumed-attempt assertion
   * - 14
     - The first synthesis chose P = 32. Each 64-LLR bank word then needs two array passes before its single 512-bit write, so the loop from bank read to write-back is five cycles, not the four of the plan, which assumed P = 64.
     - minor
     - None in the structure: the fakeram has no write mask, so a word is written whole. The schedule starts the next word every three cycles, and the throughput targets still hold (1,829 and 12,481 cycles against 2,400 and 21,600).
     - bench runs ``first_pass`` and ``workload`` at P = 32
   * - 15
     - The shift delay line of 12 RVT HB4xp67 cells a step gave group spacings of 313 to 386 ps at FF while a step at SS was about 1.2 ns. Its SS to FF delay ratio of 2.2, together with the group skew, leaves no step that clears 400 ps at FF and stays near 1.1 ns at SS.
     - serious
     - The line is built from SLVT HB4xp67 cells, 17 a step, whose ratio is 1.8 (about 580 ps at FF and 1.05 ns at SS on the line alone).
     - the own final checks (spacing at SS, TT and FF)
   * - 16
     - With the macro clock gates on the tree as sinks, the tree builder put delay-buffer chains of up to 600 ps in front of the regfile gates, and an ICGx1 took about 210 ps to switch a macro clock pin, so most macros were clocked late and their inputs drew most of the hold buffers.
     - serious
     - The macro clock gates are ICGx4 cells, taken off the tree while it is built and hung on an ungated tree net chosen for the 50 ps lead.
     - the clock reports of ``make cts`` (macro clock arrivals) and the own hold-buffer check
