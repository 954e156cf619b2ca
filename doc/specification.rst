Tornio-PDEC specification
=========================

Tornio-PDEC is a dynamic SC-flip polar decoder for one 5G NR URLLC baseband
channel. It decodes codewords of N = 128, 256, 512 and 1,024 bits whose
information bits end in a CRC-11 or CRC-24C, by successive cancellation (SC)
with min-sum updates. When the CRC fails, it retries with up to eight flip
attempts, chosen from a sorted list of one- and two-position flip sets. The
block is one flat level, ``tornio_pdec``, in ASAP7 at a 1.0 GHz core clock,
with about 50,000 standard cells and 12 SRAM macros, and full scan with four
staggered shift-clock groups.

The ports, the LLR and output streams, the register ring and the register map
are specified in the interface document (Tornio-PDEC interface). This document
gives the decoding algorithm in its fixed-point form, the micro-architecture,
clocking, resets and the floorplan. The SC update rules and partial-sum
recursion are those of "A Low-Complexity Improved Successive Cancellation
Decoder for Polar Codes" (Afisiadis, Balatsoukas-Stimming and Burg),
Sections II-B and III.

Code and notation
-----------------

A codeword of N = 2^n bits (n = 7 to 10) carries K information bits in the
positions that its profile's frozen mask leaves open. The polar transform is
x = u F^(n) with F = [[1, 0], [1, 1]], in natural order without bit
reversal, so that the first half of x is enc(u[0:N/2]) XOR enc(u[N/2:N]) and
the second half is enc(u[N/2:N]).

The K information bits are the payload followed by its CRC. The CRC is
computed over the payload in order, with a zero initial value, no reflection
and no final inversion, and its parity bits follow the payload most
significant bit first. A decoded word therefore passes when the CRC register,
fed with all K information bits in decoding order, ends at zero.

.. list-table:: CRC polynomials
   :header-rows: 1

   * - CRC
     - generator
     - register value (without the leading term)
   * - CRC-11
     - D^11 + D^10 + D^9 + D^5 + 1
     - ``0x621``
   * - CRC-24C
     - D^24 + D^23 + D^21 + D^20 + D^17 + D^15 + D^13 + D^12 + D^8 + D^4 + D^2 + D + 1
     - ``0xB2B117``

The register is updated one bit at a time: the feedback is the register's
top bit XOR the information bit, the register shifts left by one, and the
polynomial is XORed in when the feedback is 1.

Frozen sets are built by the reference model from Bhattacharyya parameters
(z = 0.5 at the channel, 2z - z^2 for the first half of a split and z^2 for
the second half, recursively). The K positions with the smallest parameter
carry information, ties going to the higher index. Any mask can be written
into a profile, so the decoder does not depend on this construction.

Fixed-point formats
-------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - range
   * - channel LLR
     - 6-bit two's complement
     - -32 to 31, positive favours bit 0
   * - tree LLR
     - 8-bit two's complement
     - -127 to 127 (symmetric saturation)
   * - metric
     - 13-bit unsigned
     - 0 to 8,191, never saturates (the largest is below 6,400)
   * - penalty p(x)
     - 2-bit unsigned
     - 0 to 3

Channel LLRs enter the tree sign-extended to 8 bits. For two tree LLRs a (from
the first half of a node) and b (from the second half):

- f(a, b) = s * min(|a|, |b|), where s is -1 when exactly one of a and b is
  negative, else +1.
- g(a, b, beta) = sat(b + a) when beta = 0, and sat(b - a) when beta = 1, where
  sat clips to -127 and 127.
- The hard decision of an LLR L is 1 when L < 0, else 0.

The penalty of a decision magnitude x = |L| approximates
4 ln(1 + exp(-x/4)), rounded to the nearest integer:

.. list-table::
   :header-rows: 1

   * - x
     - 0
     - 1 to 3
     - 4 to 8
     - 9 and above
   * - p(x)
     - 3
     - 2
     - 1
     - 0

SC decoding
-----------

A node of 2^s LLRs, alpha[0 : 2^s], has a left child with
f(alpha[i], alpha[i + h]) and a right child with
g(alpha[i], alpha[i + h], beta[i]), for i < h = 2^(s-1), where beta is the
partial-sum vector of the left child (the polar encoding of the bits that the
left child decided). After the right child is done the node's own partial sum
is (beta_left XOR beta_right, beta_right). The root holds the N channel LLRs,
and leaf i gives the decision LLR L_i of bit u_i.

Bit u_i is 0 when position i is frozen, and otherwise the hard decision of L_i,
inverted when i is in the attempt's flip set. Frozen bits are never flipped.

Flip attempts
-------------

The first attempt decodes with an empty flip set. During it, every
information position i gets the single-flip metric

    M({i}) = |L_i| + S_i,   S_i = sum of p(|L_k|) over information positions k <= i,

and is inserted into the flip list. The list holds at most 16 entries in
ascending order of metric. Each entry is a flip set of one position, or of two
positions i < j, with its metric and a tried flag. A new entry goes behind
every entry whose metric is equal to or below its own, so ties keep their
order of insertion, and the entry that falls off the end (or the new one, if
it would be 17th) is dropped.

When the first attempt fails its CRC, each further attempt takes the first
untried entry of the list, marks it tried and decodes with its flip set.
While an attempt with a single flip set {i} runs, every information position
j > i gives a pair candidate

    M({i, j}) = M({i}) + |L_j| + sum of p(|L_k|) over information positions i < k <= j,

with the LLRs of that attempt. The candidates are collected in a second
16-entry list with the same order rule, emptied at the start of every attempt.
When the attempt fails, its candidates are inserted into the flip list in
ascending order, by the same rule. Attempts with a pair never add entries.
Because the list keeps at most 16 entries, only the best 16 candidates of an
attempt can ever reach it, so the second list loses nothing.

Decoding ends at the first attempt whose CRC passes, after nine attempts, or
when no untried entry is left. The output then carries the bits of the passing
attempt, or those of the first attempt with the CRC flag clear, and the number
of attempts made (1 to 9). A codeword sent with the CRC flag clear is
counted in ``FAIL_COUNT`` and, from release 1.3, sets the sticky flag
``ERROR.crc_fail`` (Tornio-PDEC interface, section Registers).

Every attempt equals an SC decode from scratch with its flip set. The decoder
gets there without decoding from scratch: an attempt whose smallest flip
position is i resumes at the start of leaf block b = floor(i / 64), and takes
everything that the bits below 64b determine from the first attempt, which is
the base copy and is never overwritten by a later attempt.

Micro-architecture
------------------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - input buffer
     - ``pdec_input_buffer``
     - four codeword slots of channel LLRs in six ``fakeregfile_64x64``; load and decode overlap
   * - tree banks
     - ``pdec_tree_bank``
     - banks A and B, each two ``fakeram7_64x256`` giving a 512-bit word of 64 tree LLRs
   * - processing array
     - ``pdec_pe_array``, ``pdec_pe``
     - P processing elements, each an f and a g on 8-bit LLRs
   * - lower tree
     - ``pdec_lower_tree``
     - the LLRs of stages 6 down to 1 of the current leaf block, in flops, and its own f and g units
   * - partial sums
     - ``pdec_partial_sum``
     - the decided bits of the current leaf block and the left partial sums of stages 7 to 10, in flops
   * - leaf and CRC
     - ``pdec_leaf_crc``
     - leaf decisions, frozen masks of eight profiles in one ``fakeram7_128x64``, CRC-11 and CRC-24C, information-bit packing
   * - metric and sorter
     - ``pdec_metric_sorter``
     - the penalty sums and metrics, the flip list, the pair list, and the decision memory (one ``fakeregfile_128x64``)
   * - sequencer
     - ``pdec_sequencer``
     - stage schedule, attempts, resume and replay, slot hand-over
   * - output
     - ``pdec_output``
     - 64 information bits a beat with CRC flag and attempt count
   * - registers
     - ``pdec_regs``
     - configuration and status registers, the core side of the ring handshake
   * - ring node
     - ``pdec_ring_node``
     - the register ring on ``ring_clk``
   * - clock and test control
     - ``pdec_clock_ctrl``
     - group clock muxes, the shift-clock delay line, reset synchronizers

The macros, clock gates, clock muxes, delay cells and synchronizers sit
behind one wrapper each: ``pdec_ram_64x256``, ``pdec_ram_128x64``,
``pdec_regfile_64x64``, ``pdec_regfile_128x64``, ``pdec_clock_gate``,
``pdec_clock_mux``, ``pdec_delay_cell`` and ``pdec_sync``. The kit ships no
usable simulation model for these macros, so the project has its own in
``rtl/models``. Their timing views are typical-only, so every SRAM path
carries the 10% derate and is an estimate.

Schedule
~~~~~~~~

The tree above stage 6 is split in leaf blocks of 64 bits, N/64 of them.
Decoding a codeword walks the blocks in order. For each block the sequencer
runs the upper operations that produce the block's stage-6 LLRs, and then the
lower tree decodes the 64 bits.

An upper operation computes f or g for one node of 2^s LLRs (s = 7 to n) and
writes its child's 2^(s-1) LLRs. It produces one 64-LLR word per array pass.
For output word k it reads input words k and k + 2^(s-7), the node's first and
second half. Above stage 6 a node's first-half words are in bank A and its
second-half words in bank B, so one cycle reads both halves. The child's
first-half words are written to bank A and its second-half words to bank B. A
stage-7 operation writes its single word into the lower tree's stage-6
registers instead. The root (stage n) reads the channel LLRs from the input
buffer, whose 384-bit word holds 64 LLRs, so each root word takes two reads.

.. list-table:: Upper operations before block t (t > 0)
   :header-rows: 1

   * - step
     - operation
   * - 1
     - with j = 1 + (number of trailing zeros of t), g at stage 6 + j, using the left partial sum of stage 6 + j - 1
   * - 2
     - f at stages 6 + j - 1 down to 7, in that order

Block 0 takes f at stages n down to 7. For N = 128 the root is stage 7 and
block t = 1 takes only the g at the root.

The banks are single-port, so a bank is read or written in a cycle, never
both. Reads and writes of one operation are interleaved, and the next
operation starts after the last write of the one before. The loop from bank
read to write-back takes four cycles at P = 64 and five at P = 32.

The lower tree decodes its block with one node operation a cycle. For a node
of stage s (2 to 6), f writes the stage s - 1 registers from the stage s
registers, the left child is decoded, g writes the stage s - 1 registers
again, and the right child is decoded. A stage-1 node is one leaf operation:
it computes L_0 = f(a, b), decides u_0, computes both g candidates, lets u_0
select one as L_1 and decides u_1, all in one cycle. A block therefore takes
62 node operations and 32 leaf operations.

The partial sum for a g in the lower tree is read from the polar encoding of
the block's decided bits: after k butterfly stages the encoder holds the
encoding of every aligned group of 2^k bits, and a left child's partial sum is
one such group. At the end of a block its 64 bits are encoded, and the upper
partial sums are updated:

.. code-block:: text

   x = enc64(block bits); level = 6; index = t
   while index is odd:
       x = (B[level] XOR x, x); level = level + 1; index = index / 2
   if level < n: B[level] = x

B[6] to B[9] hold 64, 128, 256 and 512 bits. A g at stage s reads its partial
sum from B[s - 1], 64 bits for each output word.

Cycle count
~~~~~~~~~~~

The design is built at P = 32, which the first synthesis chose (51,522 cells
against 56,166 at P = 64). Each bank word then takes two array passes, so a
new word starts every three cycles and the loop from bank read to write-back
takes five cycles instead of four. The decoder waits for nothing but the
steps below, so the cycle of every step of a codeword, and of its first
output beat, follows from the profile (N = 2^n and the frozen mask) and the
flip sets of its attempts alone. The reference model computes it
(``schedule`` in ``model/pdec_model.py``), and the test vectors carry the
result.

Cycles are cycles of ``clk``. A beat is taken in the cycle in which its valid
and ready are both high, and an output changes at the start of the cycle
named. With tz(x) the number of trailing zeros of x:

1. Start. The decoder decodes one codeword at a time, and starts one only
   when the output of the one before it is done. It starts a codeword in
   cycle C = max(B, T) + 4, where B is the cycle in which the codeword's last
   LLR beat is taken and T the cycle in which the last output beat of the
   codeword before it is taken (no T for the first codeword after a core
   reset).
2. Attempts. The first attempt starts in cycle A = C + 1 and starts block 0
   in A + 1. A flip attempt starting in cycle A and resuming at block r reads
   its checkpoint in A + 1, replays blocks 0 to r - 1 in the next r cycles,
   waits for the checkpoint to load and starts block r in A + 5 + max(r, 2).
3. Blocks. A block t that starts in cycle S spends u = 3 x 2^m + 2m - 2 cycles
   on its upper operations, where m = n - 6 for block 0 and m = 1 + tz(t)
   otherwise: an operation that writes W words takes 3W + 2 cycles, and 6 at
   stage 7. The lower tree then runs from S + 1 + u for 94 cycles, and issues
   leaf operation k in cycle S + 1 + u + o(k), with o(0) = 5 and
   o(k) = o(k - 1) + 2 + tz(k), so o(31) = 93. The next block starts in
   S + 96 + u.
4. Check. Let L be the cycle of the attempt's last leaf operation (leaf 31
   of block N/64 - 1). The attempt's check ends in cycle
   X = max(L + 5, Ls, Lw), where:

   - Ls is the sorter's end. The candidates of a leaf operation issued in
     cycle l enter the queue in l + 5: in the first attempt every
     information bit of the leaf is a candidate, in a single-flip attempt
     {i} every information bit after i, and in a pair attempt none. The
     sorter takes one candidate a cycle in order of arrival, and Ls is two
     cycles after it takes the attempt's last one, or L + 4 if there is
     none.
   - Lw is the end of the decision-memory writes. The first attempt asks for
     a checkpoint write in cycle S + 1 of each block and a block-bits write
     in S + 96 + u, the cycle after the block. Every attempt asks for a
     packed-word write in l + 2 when the leaf operation issued in l
     completes a word of 64 information bits, and in L + 3 when its
     information count then ends off a word boundary or is 0. A request made
     in cycle c is pending from c + 1. In every cycle the memory serves one
     pending request, a packed word first, then block bits, then a
     checkpoint, and Lw is two cycles after it serves the last one.

5. Next attempt. When the attempt passes or is attempt ``FLIP_LIMIT`` + 1
   (the ninth at the reset value), the decoder finishes in cycle F = X + 1.
   Otherwise it selects the next entry of the flip list in E = X + 1, or
   after a single-flip attempt in E = X + 4 + q, when q = min(16, its pair
   candidates) entries have been merged, one a cycle. The next attempt
   starts in A = E + 1, or, when no untried entry is left, the decoder
   finishes in F = E + 1.
6. Output. ``dec_crc_ok`` and ``dec_attempts`` take the codeword's values in
   F + 2 and keep them until the next codeword's (they are 0 after a core
   reset). The first output beat is offered in F + 5, and each further beat
   in the cycle after the one before it is taken.

The count holds for the masks that the mask RAM holds. The masks survive a
scan shift when the core reset is asserted as the clocks restart (interface
specification, section Test mode).

At N = 1,024 a first attempt that passes offers its first beat 1,818 cycles
after C. With ``dec_ready`` held high the last beat follows (beats - 1)
cycles later and the next codeword starts 4 cycles after that, so
back-to-back codewords leave every (first beat - C) + beats + 3 cycles:
1,818 + 8 + 3 = 1,829 for profile 7 when they pass at once, against the
2,400 allowed. The first attempt takes at most 1,813 cycles from its start to
that of the next attempt, and a flip attempt at most 1,838 (one that resumes
at block 0 and merges 16 pairs), so a codeword that spends its
budget offers its first beat at most 1 + 1,813 + 7 x 1,838 + 1,823 = 16,503
cycles after C, against the 21,600 allowed. The workload vectors leave at
most every 12,481 cycles. At P = 64 the block testbench measured 1,765 and
12,097 cycles for the same codewords.

Memory maps
~~~~~~~~~~~

.. list-table:: Input buffer (six regfiles, one address each, 384 bits a word)
   :header-rows: 1

   * - address
     - contents
   * - 16 x slot + w
     - channel LLRs 64w to 64w + 63 of the codeword in slot 0 to 3; regfiles 0 to 2 hold the even beat 2w, regfiles 3 to 5 the odd beat 2w + 1, and LLR k of a beat sits in bits 6k to 6k + 5 of its 192 bits

.. list-table:: Tree banks (per bank, 64 words of 512 bits)
   :header-rows: 1

   * - words
     - contents
   * - 0 to 7
     - stage-9 nodes, 4 words each (node j at 4j)
   * - 8 to 15
     - stage-8 nodes, 2 words each (node j at 8 + 2j)
   * - 16 to 23
     - stage-7 nodes, 1 word each (node j at 16 + j)
   * - 32 to 55
     - the same layout for the current flip attempt
   * - 24 to 31, 56 to 63
     - unused

The first attempt writes and reads the base area (words 0 to 31). A flip
attempt resuming at block b writes the flip area (32 to 63), and reads a node
from the base area when the node's first leaf lies below 64b, else from the
flip area. A node's first leaf below 64b means it was computed from bits that
equal the first attempt's, so its base copy is valid.

.. list-table:: Decision memory (one regfile, 128 words of 64 bits)
   :header-rows: 1

   * - words
     - contents
   * - 0 to 15
     - information bits of the first attempt, packed, 64 to a word in decoding order
   * - 16 to 31
     - information bits of the current flip attempt, packed the same way
   * - 32 to 47
     - decided bits of each leaf block of the first attempt
   * - 48 to 63
     - checkpoint at the start of block t (word 48 + t): CRC register in bits 23:0, information-bit count in bits 34:24
   * - 64 to 127
     - unused

.. list-table:: Frozen-mask RAM (128 words of 64 bits)
   :header-rows: 1

   * - word
     - contents
   * - 16 x profile + t
     - frozen flags of bits 64t to 64t + 63, bit k of the word for bit 64t + k; 1 means frozen

Resume and replay
~~~~~~~~~~~~~~~~~

A flip attempt with smallest flip position i resumes at block b = i / 64:

1. It reads the checkpoint of block b, loading the CRC register and the
   information-bit count.
2. It replays blocks 0 to b - 1: each block's decided bits of the first
   attempt are read from the decision memory and pushed through the same
   encoder and partial-sum update as a decoded block, one block a cycle.
3. It loads the packing register with the first attempt's packed word that
   holds the count, so the partial word keeps its lower bits.
4. It decodes from block b with its flip set, writing the flip area of the
   banks and the flip area of the packed bits.

The output of a passing flip attempt takes packed words below count / 64
from the first attempt's area and the rest from the flip area.

Sorter
~~~~~~

Leaf operations produce up to two information bits a cycle. The metric unit
adds their penalties to the running sum in order and passes each candidate
through a four-entry queue to the sorter, which inserts one entry a cycle:
it compares the new metric against all 16 entries and shifts in one cycle.
The sequencer stalls leaf operations while the queue cannot take two more.
That never happens: leaf operations are issued at most every second cycle,
so at most two leaf operations' candidates (four) are on their way to the
queue and the queue holds at most two. The cycle count (see Cycle count)
has no stall.
At the end of a failed single-flip attempt the pair list is merged into the
flip list, one entry a cycle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.0 ns
     - the decoder, all macros and the registers
   * - ``ring_clk``
     - 10 ns or longer
     - the ring node, asynchronous to ``clk``
   * - ``test_clk``
     - 5.0 ns
     - scan shift of every flop, asynchronous to both

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks timed
     - constraints
   * - func
     - 0
     - 0
     - ``clk``, ``ring_clk``
     - ``constraints/tornio_pdec_func.sdc``
   * - capture
     - 1
     - 0
     - ``clk``, ``ring_clk`` at their functional periods
     - ``constraints/tornio_pdec_capture.sdc``
   * - shift
     - 1
     - 1
     - ``test_clk`` through the staggered taps
     - ``constraints/tornio_pdec_shift.sdc``

Every flop belongs to one of four clock groups, each holding 24 to 26% of
the flops. A group is a set of RTL slices, not a region: the large units are
split by lane, bit or entry index, and the top level connects each slice to
its group clock. Group 0 holds the ring node. ``pdec_clock_ctrl`` gives each
group its own clock mux, which passes ``clk`` (``ring_clk`` for the ring
node's flops) unless ``test_mode`` and ``scan_en`` are both high, in which
case it passes ``test_clk`` delayed by g steps of a delay line built from
kit delay cells. The tester holds all clocks still while ``scan_en`` changes.

Adjacent groups are at least 400 ps apart at every corner, from the latest
flop of one to the earliest of the next. A step must therefore be at least
400 ps plus the group skew at FF, and at most about 1.1 ns at SS, because
the scan port budgets count from the mean arrival of the four groups. In
func and capture the four group trees are balanced together, since paths
between groups are ordinary 1 ns paths there. Each macro is clocked about
50 ps ahead of the flops that feed it, which covers its 50 ps hold
requirement without hold buffers.

Clock gates are explicit, with the test enable on ``scan_en``. The SRAM clock
gates are the exception: their enable is forced low while ``scan_en`` is
high, so no macro is clocked in shift and no macro input is a shift path.

A shift leaves scan data in the mask RAM's port registers, and the core reset
needs four ``clk`` edges to clear them (two synchronizer stages, the leaf and
CRC unit's reset register and the port register). Four plain flops in that
unit (``mask_hold``) load ones while ``scan_en`` is high and shift in zeros
afterwards, and the mask RAM's clock enable is held low while the last of
them is set. They are the only flops off the scan chains, because a scan flop
would hold chain data after a shift. The mask RAM is therefore not clocked in
the first four cycles of a capture either.

Clock trees
~~~~~~~~~~~

Each tree is built by the flow's tree builder to the plan below and then
adjusted by the flow's own steps, which measure the built tree. The limits
that sign-off holds them to are a clock slew of at most 60 ps at TT on every
register clock pin and, at every corner, every port register within 50 ps
of the mean arrival of its clock.

.. list-table::
   :header-rows: 1

   * - tree
     - root and sinks
     - insertion and skew targets
   * - ``clk``, groups 0 to 3
     - the group mux, then about 1,700 flops and the register clock gates of
       the group
     - at most 600 ps at SS; within a group at most 100 ps at SS; the four
       groups balanced together, their means within 40 ps at SS
   * - ``ring_clk``
     - the ring mux, then the 109 flops of the ring node
     - at most 300 ps at SS; skew at most 30 ps
   * - macro clocks
     - 19 macro clock gates (ICGx4), each on a tree net of its group
     - each macro clock pin 50 ps ahead of the mean flop arrival at FF,
       within 40 ps
   * - shift path
     - ``test_clk`` through the delay line to the test input of each group
       mux, and of the ring mux
     - adjacent groups at least 400 ps apart at every corner (the flow
       aims at 445, 465 and 510 ps at FF before routing); the ring flops
       within 20 ps of the mean of group 0

Every tree uses BUFx12 (LVT) as root and tree buffer, and no other cell.
Sinks are clustered at most 16 to a leaf buffer, within 30 um, and each leaf
buffer is then moved to the middle of its sinks, because the builder leaves
a leaf of a small gated tree at its branch point, up to 45 um from its
flops. Clock wires are estimated on M5 while the trees are built and routed
on M4 to M7. The trunks get no non-default rule, because their slew is met
without one and the rule's double spacing would take M4 to M7 tracks. The
maximum capacitance is the kit's, and the slew target of the builder is its
own default, since the leaf buffers drive 16 sinks at most.

The port registers of ``clk`` (the input and output registers of the
``llr_*`` and ``dec_*`` ports) are balanced to the mean arrival of the
group flops within 25 ps at SS. A register further away is moved to a net
of its own tree (one behind the same clock gate or mux) whose driver gives
the mean, within 80 um of it.

The tree builder balances the four group muxes' subtrees from its own
estimate, and the macro clock gates are not in it. After the tree the flow
hangs the 19 macro clock gates, each on the tree net within 100 um whose
arrival gives the 50 ps lead, measured at nominal delays against the mean
earliest arrival of the ``clk`` flops at FF, which it reads again after every
move. It then measures the mean arrival of each group at SS, takes out a
delay buffer of the tree builder that only the latest group's mux input
sees, and puts BUFx12 delay buffers ahead of the ``clk`` input of the
earliest group's mux, one at a time, while that group is more than one and
a half buffer delays early. The balance moves the groups' arrivals, so the
macro clock gates are then hung again.

In shift the ring flops take the group-0 tap through the ring tree, which is
about 100 ps shorter at FF than the group-0 tree, so chain hops between
them and group-0 flops would need hold delay. The flow puts delay cells
(HB4xp67 SLVT, about 34 ps each at FF) ahead of the ring mux's test input
until the ring flops' mean meets that of group 0, which also lets the ring
flops sit anywhere in a group-0 chain. These cells add no hold-buffer area.
The same cells are put ahead of the test input of groups 1 to 3, one group
after the other, where the spacing from the group before falls short of
its target at FF. The targets (445, 465 and 510 ps for groups 1, 2 and 3)
are 440 ps plus the amount by which the routed spacing came out below the
estimate from placement in a full run (4, 22 and 67 ps). The spacing is measured from the latest flop of one group to
the earliest of the next. Both ends include the range of the cells' input
capacitance, which the timer takes at its low end for the earliest arrival
and at its high end for the latest. Along the delay line this range alone
separates the earliest and the latest arrival by about 5% of the line's
delay (31, 60 and 87 ps at the group 1 to 3 taps at FF), so the spread of
a group grows with its index.

As built in the run of record at commit d91177d: the 51 cells of the line,
three delay cells ahead of the ring mux, and none, two and five ahead of
the test inputs of groups 1, 2 and 3, so the shift path runs through 17, 36
and 56 cells to the group 1 to 3 muxes. In release 1.4 (run at 29cddd7) the
spacing from the latest flop of one group to the earliest of the next came
out at 784.5, 701.8 and 667.7 ps at SS, 582.8, 529.4 and 508.9 ps at TT and
476.5, 436.9 and 422.0 ps at FF. In func at SS the groups' insertion
(latest arrival) is 408.8, 396.1, 404.7 and 368.3 ps and the ring's
92.1 ps, within their targets, and the skew within a group at most 92.9 ps
(ring 3.1 ps). The group means, 359.7, 365.2, 349.9 and 343.8 ps, are
21.4 ps apart, within the plan's 40 ps, and the 19 macro clock pins lead
the mean flop arrival at FF by 16.6 to 58.2 ps, within 50 ps plus or minus
40. Sign-off measured a clock slew of 49.1 ps at TT and a port skew of
43.6 ps at SS.

The former run of record at a9fd009, whose flow had neither the group balance nor
the second hanging of the macro clock gates, missed two of these targets:
group means 54.0 ps apart and macro clock leads of 3.9 to 43.5 ps (design
review, rows 23 and 24).

There are no asynchronous resets, because no scan flop of the kit has one.
``rst_n`` and ``ring_rst_n`` are active low and pass two synchronizing flops
into their domains, which are reset synchronously. In test mode each reset
port drives its domain directly.

Core reset alone
~~~~~~~~~~~~~~~~

The decoder, the input slots, the output, the profile registers and the
counters return to their reset values. The frozen-mask RAM keeps its
contents. ``llr_ready`` and ``dec_valid`` are low during the reset. After it,
LLR beats are discarded until one with ``llr_first`` set. The ring keeps
passing frames, and accesses to this decoder end with the status
``CORE_RESET``.

A core-in-reset flag in the core domain is set while the core is in reset
and stays set after the reset ends, until the ring node has acknowledged it.
The ring node samples the flag through a synchronizer, ends any open access
with ``CORE_RESET``, withdraws its request and raises an acknowledge. The
core clears the flag once it sees the acknowledge and no request, and the
ring node then drops the acknowledge. Because the flag is held until it is
acknowledged, a reset shorter than a ring period is still seen. The core
performs no access while the flag is set, so a write is never repeated after
the reset.

Register access crossing
~~~~~~~~~~~~~~~~~~~~~~~~

A register access crosses between ``ring_clk`` and ``clk`` by a four-phase
handshake, with every control signal passing a two-flop synchronizer and the
data held while it is sampled:

1. The ring node loads the index, write flag and data while its request is
   low, and raises the request once the frame has ended, no access is open,
   and both the synchronized acknowledge and the core-in-reset flag are low.
2. The core sees the request two ``clk`` cycles later, copies index, flag and
   data, performs the access (a mask access waits for the decoder's mask
   reads), loads the read data and status, and raises its acknowledge.
3. The ring node sees the acknowledge two ``ring_clk`` cycles later, takes
   the data and status and drops its request.
4. The core sees the request fall and drops its acknowledge.
5. Once the ring node sees the acknowledge low, it sends the response at the
   first cycle in which neither its input nor its output is busy. The status
   becomes ``CORE_RESET`` with data 0 if the core-in-reset flag was seen at
   any time since the request rose.

The response time at the ports is given in Tornio-PDEC interface, section
Register ring.

Ring reset alone
~~~~~~~~~~~~~~~~

The ring node returns to idle and drops any open access without a response;
a write in flight may or may not have taken effect. ``ring_out_valid`` is low
during the reset. After it, the node forwards nothing and decodes nothing
until it has seen ``ring_in_valid`` low for a cycle, so it never takes a byte
in the middle of a frame for a header. The node samples ``ring_in_valid``
during the reset as well, so a frame can start in the first cycle after the
reset (Tornio-PDEC interface, section Resets). The decoder and its registers
are not touched.

Floorplan
---------

The block area is the standard-cell area plus 8,271 um2 of macros, at 48%
utilization, in a rectangle with width to height of 1.25. The outline is
fixed at RTL freeze from the measured area.

The RTL is frozen with the SLVT delay line of 17 cells a step. Its synthesis
at P = 32 has 51,944 standard cells of 6,487.1 um2, and the scan swap adds
0.0729 um2 to each of the 6,844 flops. The core then needs

   (6,487.1 + 498.9 + 8,270.9) um2 / 0.48 = 31,785 um2,

which at 1.25:1 is 199.33 x 159.46 um. The height is rounded up to whole
rows of 0.27 um (159.570 um), and 1.25 times that up to a multiple of
0.432 um, the site and the M5 pitch (199.584 um). The die adds 3.456 um at the
west and east edges and 2.7 um at the north and south, for an outline of
206.496 x 164.970 um (1.252:1). Later RTL changes need a reason from a
report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - place
     - contents
   * - west edge
     - input buffer, six regfiles in two columns of three, pins facing east, with the LLR pins beside them
   * - west of centre
     - bank A, two 64x256 macros stacked, pins facing east
   * - centre
     - processing array between the banks' pin clusters, with the lower tree and partial sums beside it
   * - east of centre
     - bank B, two 64x256 macros stacked, pins facing west
   * - east edge
     - frozen-mask RAM and decision memory, pins facing west, with the output logic and ``dec_*`` pins
   * - north band
     - sequencer, ring node and the clock-domain crossing
   * - south band
     - scan ports, clock muxes and delay line near the middle

Every macro has its pins on its left edge on M4, so each is turned to face
the logic it talks to. Signals use M1 to M7. One third of the M7 tracks is
reserved for routes that cross the block, as evenly spaced vertical routing
blockages. The power grid uses M1 and M2 rails, M5 and M6 straps, narrow M7
straps outside the reserved tracks, and M8 and M9 meshes. The bumps form a
50 um array over the block, VDD and VSS alternating in a checkerboard, the
first at (25, 25) um, and each feeds the M9 straps where they cross its 20 um
pad.
