.. ======================================================================
.. mutant_proofs.rst : equivalence runs on surviving mutants 20 and 25
.. ======================================================================

============================================
Equivalence Runs on Surviving Mutants 20, 25
============================================

Mutants 20 and 25 of the sign-off mutant check survived every bench run of
the third whole sign-off run, and the check's own proof left both
undecided. Each was rebuilt as a script of ``tests/cases/`` that changes a
copy of one RTL file, synthesized with the project's synthesis script, and
compared with the unchanged RTL by the equivalence checker, with
``scan_en`` held at 0 and both resets named (``make eq-mutants``). Mutant
25 was proved equal. The proof of mutant 20 ended without an answer, so
mutant 20 remains a survivor, and the claim that it changes no output rests
on the reasoning of section 4.

1 The mutants
=============

The two mutants, as the sign-off check numbers and describes them, are
listed below with the script that rebuilds each one.

======  ==================================  ===================================================
Mutant  Script                              Change
======  ==================================  ===================================================
20      ``mutant20_entry_valid.sed``        ``rtl/bank_scheduler.sv`` line 124: bit 2 of
                                            ``entry_valid & ~entry_release`` stuck at 0 in
                                            exchange bank 2 (``BANK_ID`` 2), so the third
                                            write-buffer entry loses its held valid bit
25      ``mutant25_flow_projection.sed``    ``rtl/bank_schedule.sv`` line 48: ``~read`` stuck
                                            at 0 in ``g_flow_bank[3].flow_ahead``, in the
                                            first look-ahead step (k = 1) and bit 3 of the
                                            occupancy, so that bit loses its idle term
                                            ``~read & ~write & above[4]``
======  ==================================  ===================================================

The bank and the step were read from the check's mutated netlist, where
mutant 20 sits on bit 2 of the six-bit AND in ``u_xch_bank2`` and mutant 25
on the inverter of ``read_booked[1]`` that feeds bit 3 of the first step.
The scripts limit each change to that instance, by ``BANK_ID`` and by the
generate and loop indices.

2 Runs
======

Each run copies the sources, applies the script, synthesizes the copy,
writes the reference from the unchanged sources and runs the equivalence
checker with four threads and a budget of 1,200 s. Each reset is held for
three cycles, the shortest that the interface allows. Only a proof passes.

Mutant 20 is compared on the whole block. Mutant 25 is compared on the
issue stage alone (``tests/cases/mutant25_issue_unit.sv``, at the block's
write-buffer depth of 6), which holds the flow-bank projection and the
masks that book its reads and writes. The rest of the block is the same in
both designs, so a proof for every input of the issue stage after its reset
holds for the block.

Two further runs check the method. The unchanged RTL passes through the
same synthesis and job. Mutant 22 of the same check (chip enable of flow
bank 0 stuck at 0 outside BIST, which the bench catches) must end with a
difference, which ``make eq-mutants-bad`` requires. The results are listed
below. The control was run by hand with the job of the block mutants, the
next three rows are the final runs of the make targets, and the others are
earlier runs of the same jobs, with the resets held for four cycles or not
named.

========================  ======  ================  ===============================  ========
Design                    Unit    Start             Outcome                          Time (s)
========================  ======  ================  ===============================  ========
unchanged RTL (control)   block   reset             proved equal                     8
mutant 22                 block   reset             differs at the chip enable of    64
                                                    flow bank 0, frame 12
mutant 25                 issue   reset             proved equal                     20
mutant 20                 block   reset             no answer, budget spent          865
mutant 25                 issue   any power-up      differs from some power-up, no   331
                                                    difference after reset
mutant 25                 block   reset             no answer, budget spent          1,047
mutant 20                 block   any power-up      no answer, budget spent          962
mutant 25                 block   any power-up      no answer, budget spent          962
========================  ======  ================  ===============================  ========

On the whole block the checker found no relation between the registers of
the two designs within its budget, for either mutant and either start, and
its search from reset found no input sequence that makes them differ at an
output or a macro pin. A further pair of block runs, which let the
registers without reset take any value after reset, also ended without an
answer (778 s and 786 s). On the issue stage alone mutant 25 was proved in
20 s, and the run from any power-up state shows that the proof needs the
reset (section 4). ``make eq-mutants`` fails on mutant 20, as a check that
cannot decide must.

3 Simulation probe
==================

A probe outside the project ran the unchanged design and both mutants side
by side under the testbench, compared every output at every core cycle,
and counted the cycles in which the mutated signal itself differed. Over
the twelve bench runs and two more random seeds, no output differed. The
mutated points were reached. The ``buffer_empty`` flag of exchange bank 2
differed from the unchanged design's in 254 cycles (mutant 20), and the
projected occupancy of flow bank 3 in 17 cycles (mutant 25). Every
``buffer_empty`` difference fell in the running state. A BIST start was
then written on the register port at 151 times, 4 ns apart, during the
bank bursts of the ``one_bank`` run. No output differed, and at each point
where the pipeline fell idle in the draining state every exchange write
buffer was already empty. In all fourteen bench runs the write buffer of
exchange bank 2 never held more entries than the bank schedule's projected
occupancy of that bank.

4 Reasoning
===========

Mutant 25 changes ``flow_ahead`` only when ``read_booked[1]`` is 0, and
``flow_ok`` reads ``flow_ahead`` only when ``write_booked[5]`` is 1. Both
shift registers advance together from reset, and every flow write booking
comes with a read booking of the same bank (``flow_write_mask`` is a subset
of ``flow_read_mask``), so ``write_booked[5]`` implies ``read_booked[1]``
in every state that reset reaches. The mutant then cannot change
``flow_ok``. The proof on the issue stage confirms this, and it fails from
power-up states that break the rule.

Mutant 20 has two readers. The entry's valid register loads
``entry_valid_next`` only while its clock gate is open, on a load, a
release or reset, and each of these gives the same value with or without
the mutant when ``scan_en`` is 0. The flag ``buffer_empty``, however, is
registered from ``entry_valid_next`` in every cycle, so it rises one cycle
early when entry 2 is the only entry held. The probe shows this under the
bench. An earlier note on this mutant named the clock gate alone and
missed this path. The flag is read only by the engine control, in the
draining state, together with ``pipeline_idle``. An early flag there would
start BIST one cycle early, which shows at ``event_ready`` and in the
register status. ``pipeline_idle`` needs the issue stage idle, and so the
projected occupancy of exchange bank 2 (``exchange_level``) at 0. The
mutant is therefore equal to the design if that projection never falls
below the entries that the write buffer holds. This holds while the bank
drains whenever it is not read, that is, while no clear or BIST runs with
entries in the buffer. The rule is not proved. No bench run can catch the
mutant while the rule holds, and the rule is internal to the block, so
only an assertion in the RTL or a proof can check it.
