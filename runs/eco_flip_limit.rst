Flip limit ECO on the release 1.0 database
==========================================

Release 1.1 adds the register ``FLIP_LIMIT`` (index ``0x06``, reset value
8), with which firmware bounds the flip attempts of a codeword from 0 (a
plain SC decoder) to 8 (the behaviour of release 1.0). It is made as an ECO
on the routed database of release 1.0. Its plan, patches, netlist patch and
make targets are under ``eco/flip_limit/``. The RTL, bench and model changes
are patches that make applies to a copy, the netlist patch is
``eco/flip_limit/patch.tcl``, and the release's scripts rebuild the release
database as before. The plan and its review (review rows 28 to 33)
are in ``eco/flip_limit/plan.rst`` and the design review, and the register's
rows are in the interface specification.

This record is of the ECO's first complete run, made stage by stage on the
final database of the whole run at eafa59c, which is byte-identical to the
run of record's. The release's flow was not run again here. The whole
``make signoff`` from a clean checkout at fadd9a0, which rebuilt the release
and then the ECO at 12 threads, repeated every figure of this record
(``runs/signoff_fadd9a0.rst``).

How it ran
----------

.. list-table::
   :header-rows: 1

   * - stage
     - what ran
     - result
   * - reference
     - the patched copy (``make eco-src``) synthesized by the release's
       synthesis stage into the ``flip_limit`` folder
     - ``u_regs.flip_limit[3:0]`` and ``u_core.u_sequencer.last_attempt[3:0]``
       among 6,856 flops
   * - patch (``eco/flip_limit/patch.tcl``, 10 threads)
     - fillers removed, 58 cells created and connected, 4 flops stitched
       into chain 0 after ``u_regs.ack_rdata[0]`` (0.6 um away) and 4 into
       chain 7 after ``u_core.u_sequencer.attempts[3]`` (0.8 um away), new
       cells legalized with every other cell locked (largest displacement
       2.3 um), 93 nets routed again
     - 0 router violations after 3 iterations (186, 21, 0)
   * - equivalence on the patched database (sign-off, ``--only equiv``)
     - before the ECO stage
     - 6,875 of 6,875 registers' next states proved against the reference
   * - ECO stage (``flow/eco.tcl``, ``ECO_FROZEN=1``, ``ECO_SETUP_ROUNDS=3``,
       10 threads)
     - func pass: setup repair in rounds on the extracted wires, hold repair;
       shift pass; finish with fill
     - func: 1 buffer added, 1 cell swapped to another Vt, 105 nets routed
       again in 930 s with 0 violations; shift: no change
   * - finish
     - the flow's fill, final report and GDS for the ``flip_limit`` folder
     - ``6_final.odb``, ``6_final.gds``
   * - sign-off (``signoff/tornio_pdec_flip_limit.toml``, ``-j 8``), shift
       power and IR (``signoff/tornio_pdec_flip_limit_shift.toml``), own
       checks, views
     - in parallel on the final database
     - see below

The ECO stage's own summaries (extracted wires, func mode):

.. list-table::
   :header-rows: 1

   * - point
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - release 1.0 routed database, before the patch (run of record)
     - +5.81
     - +16.4
     - +197.9
     - +9.5
   * - patched database, before the ECO stage
     - +5.80
     - +15.98
     - +197.93
     - +9.02
   * - after the ECO stage
     - +13.31
     - +16.06
     - +197.93
     - +10.12

The new logic does not lie on the worst paths: the change moved setup at SS by
0.01 ps and hold at FF by 0.48 ps before the repair. The setup repair of
trial O, restricted to Vt swaps and new buffers so that no release cell moves,
then raised setup at SS from +5.8 to +13.3 ps with one buffer and one swap.

Sign-off of the ECO
-------------------

``signoff run signoff/tornio_pdec_flip_limit.toml --record`` (12 threads,
after a first run at 8 threads without ``--record`` that gave 120 of the same
121 figures, all but the simulation time):

.. code-block:: text

   PASS  frozen       4 of 4 items passed
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
   PASS  equiv        6 of 6 items passed
   PASS  slack        51 of 51 items passed
   PASS  goals        7 of 7 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN tornio_pdec-flip_limit (not signed off): 28 passed; open: mutants;
     not applicable: antenna, rebuilt, levels, faults, record
   figures: cells_added=59 cells_removed=0 cells_resized=1 cells_moved=0 nets_rerouted=188

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func and capture
     - +13.3
     - +144.3
     - +198.1
     - +16.1
     - +15.0
     - +10.1
   * - shift
     - +188.7
     - +827.4
     - +1,156.8
     - +22.3
     - +19.9
     - +10.7

Static IR drop (limit 2.4% at the workload power): peak decode 30.13 mW,
VDD 1.83%, VSS 2.00%; shift with random fill 12.94 mW, VDD 0.67%, VSS
0.82% (``signoff/tornio_pdec_flip_limit_shift.toml --only power,ir``). DRC:
0 violations on the default draw of windows, 44,102 markers in the stock
rule classes. Mutants: 24 of 30, control 17 of 20, the same draw and
survivors as release 1.0.

Own checks on the ECO's database: the chain trace passed (16 chains, 6,852
scan flops), the floorplan check 22 of 22, ``checks/final.tcl`` 19 of 19
(chains 423 to 437 cells, 3.31%; largest group 25.36%; SLVT 9.90%; hold
buffers 5.16%; shift spacing at FF 445.3, 429.6 and 452.0 ps), the shift
simulation 16 of 16 chains and the four-state check 9 of 9 on the patched
RTL. The views read-back passed 77 of 77 (largest model-to-flat difference
16.0 ps, func SS hold at ``llr_data[158]``).

Not run here: a whole ``make signoff`` from a clean checkout, which builds
release 1.0 and then the ECO under make at the pinned 12 threads. The stages
of this record ran at 10 threads. That run was made later, at fadd9a0
(``runs/signoff_fadd9a0.rst``): every figure above came out the same; the
databases' bytes were not compared, since this record's database was lost
with the machine.

What failed on the way
----------------------

- The first patch marked every release cell ``dont_touch`` so that the
  repair would leave them alone. The resizer then stopped with ODB-0370 when
  it tried to put a buffer at a pin of a kept cell, and the flow's electrical
  repair frees ``dont_touch`` cells while it runs. ``ECO_FROZEN`` replaced it
  (review row 31).
- The first patch gated the new index's answer with ``access_state[2]``
  alone. Sign-off's equivalence check on that patched database found
  ``ack_rdata[3:0]`` and ``ack_status[0]`` different from the reference; the
  access case decodes ``EXECUTE`` with ``MASK`` clear and below the core
  reset. Two more cells fixed it (review row 33).
- A net named like its driver made an illegal Verilog netlist for the
  equivalence check; new nets now take a ``_net`` suffix.
- The first chain file that the patch wrote lost its comment lines (a Tcl
  variable clobbered by ``dict with``), and the chain trace failed on 10
  unparsed lines. The script was fixed and the chain file of this run was
  corrected by hand before the own checks ran; the patch was not run again.
- The first own-check run of ``checks/final.tcl`` was stopped and restarted
  while its timing sessions still wrote the same folder, and it reported
  five sessions without verdicts. It was run again alone in its own folder
  (``build/checks/final_eco``), which the ECO's target now uses.
- The four-state check was first given the patched RTL in alphabetical
  order, with the package after its users, and did not compile; the target
  now takes the order of the ECO's design file.
