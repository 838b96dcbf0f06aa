==========================================
Aubagne-DPD Verification
==========================================

1. Testbench
============

The top-level testbench ``dpd_tb`` drives ``dpd`` through its ports alone:
samples on ``smp_data``, the register block through an AHB-Lite manager, and
both resets. A scoreboard checks every code of every cycle against the
bit-exact reference model ``dpd_model_pkg``, which was written from the
specification and has a self-test of 516 hand-computed cases
(``make model-test``). ``clk`` runs at 889 ps and ``HCLK`` at 2.0 ns (``+hclk_ns`` sets another
period), with a phase between them drawn from the seed. A faster ``HCLK``
keeps the 10 ns of fabric reset, because five of its cycles would end before
``busy`` of a taken access reaches the slave.

The runs are listed in the following table. The sign-off command builds the
bench with Verilator and runs each entry. The same bench serves ``lane``,
whose instance ``partition[0]`` is the one judged, and every copy is tested.

============================  ================================================================
Run                           Checks
============================  ================================================================
``test=workload``             every SRAM word, table entry and weight of all 32 lanes loaded
                              at random through AHB-Lite, a read-back of a quarter of every
                              lane's entries and both clamp entries, 1,500 cycles with
                              ``smp_valid`` high, then 400 cycles with every recurrent and
                              output weight and both clamp entries of each table inverted;
                              prints the throughput and the latency
``test=bypass +seed=1``       bypass toggled while samples flow, every slot fully corrected
                              or fully bypassed, ``smp_valid`` low in single cycles and
                              bursts, ``STATUS.SETTLED`` before and after settling
``test=loads +seed=1, 2``     bypass then a load back to back at drifting clock phases, with
                              ``STATUS`` read straight after the load, a load with bypass
                              clear (ERROR, no change), read-back of every target kind, ERROR
                              for size, alignment and unmapped addresses
``test=loads +seed=3``        as above with ``HCLK`` at 0.5 ns, so that every load arrives
``+hclk_ns=0.5``              before bypass settles and is held (``STATUS.SETTLED`` read
                              straight after it)
``test=resets +seed=1, 2``    each reset alone in traffic and at its minimum length, a core
                              reset at every offset of a handshake and 0.25 to 3.25 ``HCLK``
                              periods ahead of an access (ERROR, word unchanged), accesses in
                              the first ``HCLK`` cycle after each reset, a fabric reset at
                              every step of a ``CONTROL`` write that clears bypass, a fabric
                              reset 1 to 13 core cycles after a load issued right after
                              setting bypass, followed by a write that must be executed, both
                              resets together
``test=resets +seed=3``       as above with ``HCLK`` at 0.5 ns, so that the fabric reset also
``+hclk_ns=0.5``              cuts loads that the engine holds
``test=extremes +seed=1``     saturation at both ends of y, the table index clamped at both
                              ends, largest and smallest weights
============================  ================================================================

Every run also checks the slave's outputs in a fabric reset: at each
falling edge of ``HCLK`` after a rising edge that saw ``HRESETn`` low,
``HREADYOUT`` must be high, ``HRESP`` low and ``HRDATA`` zero (*Aubagne-DPD
Interface*, section 5). Every run starts in both resets, and
``test=resets`` adds fabric resets in traffic. The check fails in every run
with the reset value of ``HRESP`` inverted in the slave, and in
``test=bypass +seed=1`` with that of ``HREADYOUT`` or ``HRDATA`` inverted
(run F02).

The workload reports 32 samples per cycle and a latency of 13 cycles, found
by searching delays 1 to 24 for the only one that matches.

Registers without a reset and SRAM words start at random values in every
run, as they do in the gate-level simulation of the sign-off command. The
SRAMs, tables and weights have no value until they are loaded, and two
checks of ``test=loads`` once read words that the partial load had not
written. At Verilator's default start of zero they passed, and with random
starting values both failed at gate level and in the RTL bench. They now
read words that the load has written.

2. Coverage and mutants
=======================

Line and branch coverage over all runs passes the sign-off bar of 90%:
100% of lines and branches in ``lane`` (run L10), 98.8% of lines and 97.3%
of branches in ``dpd`` (run F01). The lines not reached are the ``default``
arms of the slave's and the engine's state machines, and the branch not
reached is the ``test_mode`` bypass of the reset synchronizer. The engine's
state that holds a load until bypass settles is reached only with a fast
``HCLK``, because at 889 ps and 2.0 ns every load arrives more than 13 core
cycles after bypass is set, so two runs use an ``HCLK`` of 0.5 ns.

The mutant check passes its bars. The survivors that remain are listed in
the following table, with the reason no test catches them.

===================================================  ========================================
Survivor                                             Reason
===================================================  ========================================
``config_engine``: ``port[3].selected`` stuck at 1   the partition 3 address register loads
                                                     every cycle, but it is read only in the
                                                     cycle when its valid bit is set, which
                                                     the same select sets, so no output
                                                     changes
``lane_datapath``: reset of ``slot_valid`` lost in   the valid bit ahead of it is still reset
lane 31                                              and the code register is cleared
                                                     directly, so the stage holds zeros after
                                                     9 reset cycles, and the minimum reset is
                                                     12 cycles
``lane_datapath``: reset of ``slot_bypass`` lost in  a core reset sets ``CONTROL.BYPASS``, so
lanes 0, 2 and 3 of the partition's own draw         the register shifts in ones during reset
                                                     and is all ones after 8 cycles, as its
                                                     reset would leave it, within the minimum
                                                     reset of 12 cycles
===================================================  ========================================

3. Own checks
=============

The checks that the sign-off command does not make are run by ``make
signoff`` and are listed in *Aubagne-DPD Runs*, with their latest results.

``make gatesim-flat`` runs every bench run on the final netlists of both
levels together, which the sign-off command never does, since it simulates
each level with the other as RTL. It uses the kit's combinational models
and flop, scan flop and clock gate models generated from the kit's Liberty
by ``scripts/gatesim_cells.py``, with zero delay and two-state values, and
starts each run from two random states. It runs outside ``make signoff``
and takes about 20 minutes.
