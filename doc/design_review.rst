==========================================
Aubagne-DPD Design Review
==========================================

1. Findings
===========

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan against the requirements added findings R8 and R9. The
findings, their fixes and the test or run that covers each are given in the
following table. No requirement was eased.

====  ========  ============================================  ============================================  ==========================================
Id    Severity  Failing case                                  Fix                                           Covered by
====  ========  ============================================  ============================================  ==========================================
R1    serious   An AHB access across a core reset waits for   The core reset state is synchronized into     bench run ``test=resets``
                an acknowledge that never comes, and the      ``HCLK``; core-side accesses get ERROR while
                engine later runs the stale request.          it lasts, and the engine ignores ``req``
                                                              until it has seen it low.
R2    serious   A transfer in the first ``HCLK`` cycle after  ``HRESETn`` is the synchronous reset of the   bench run ``test=resets``
                ``HRESETn`` rises meets a slave still held    ``HCLK`` flops as it arrives.
                in reset by a synchronizer and is lost.
R3    serious   Writing bypass and then a load back to back   A load while bypass is set but not settled    bench run ``test=loads``
                gives OKAY or ERROR by clock phase.           is held until it settles.
R4    serious   L7 (two 8 x 8 products, 17-bit addend,        L7 keeps p in carry-save form, L8 does the    placed ``lane`` timing at SS, worst L7
                clamp) does not fit 889 ps at SS.             carry-propagate add, clamp and table read.    and L8 paths in the run record
R5    minor     A fabric reset both set and did not set       Only a core reset sets bypass.                bench run ``test=resets``
                bypass.
R6    minor     T3 had no valid bit aligned with the codes.   L10 loads zero for an invalid slot, and T3    bench run ``test=bypass``
                                                              turns it into 0x80.
R7    minor     A 20% sender share left too little after the  The split is 25% sender, 25% receiver, 50%    ``lane`` timing with its port budgets,
                sender's own uncertainty.                     top, each net of its level's uncertainty.     flat timing between partitions
R8    serious   After a fabric reset of two ``HCLK`` cycles,  The engine drives ``busy`` from taking an     bench run ``test=resets``
                the engine finishes an earlier access A and   access until ``ack`` falls, and the slave
                its acknowledge completes a new write B,      starts a handshake only with ``ack`` and
                which is never executed.                      ``busy`` both seen low. ``HRESETn`` lasts at
                                                              least five ``HCLK`` cycles, so ``busy`` of
                                                              any taken access reaches the slave first.
R9    serious   The DAC output budget of 580 ps leaves no     Settled in the specification: every port      sign-off timing with port delays at the
                room for 550 ps of insertion to T3 if it      delay counts from the mean clock arrival at   mean clock arrival, integration notes
                counts from the ``clk`` port.                 the port registers, and the chip delivers
                                                              the DAC and sample clocks at that arrival.
====  ========  ============================================  ============================================  ==========================================

2. Coverage on the final design
===============================

Every finding has covering runs or items on the final layouts. The final
sign-off run is C08, one ``make signoff`` of both levels from a clean
clone, in which ``lane`` signed off with the figures of run L10. Figures
that the record of C08 does not give are those of run T05, an earlier
layout of the top from the same RTL, and are marked with its name. Bench
runs are judged on the RTL by the sign-off item ``bench`` and on the
synthesized and final netlists by ``gatesim``, which starts every run from
three random states and from all ones. In the sign-off of ``lane`` the
eight partitions are the ``lane`` netlist and the top is RTL. In the
sign-off of ``dpd`` the top is its netlist and the partitions are RTL. The
project's ``make gatesim-flat`` runs every bench run on both final
netlists together, from two random starts, and passed on C08. Timing items
use the extracted layout with 5% OCV and the specification's uncertainty.
The covering runs and items are listed in the following table with the run
that gave each figure, and every item listed passed in C08.

====  ========================================  ========================  ==========================================
Id    Bench runs and sign-off items             Netlist                   Result and run
====  ========================================  ========================  ==========================================
R1    ``bench`` and ``gatesim``,                RTL, synthesized and      BENCH PASS with 0 errors in 511 transfers
      ``test=resets,seed=1``,                   final netlist of the      a run (T05), both ERROR exits reached
      ``test=resets,seed=2`` and                top (C08)                 (F01), and every start passes at both
      ``test=resets,seed=3,hclk_ns=0.5``                                  netlists (L10, C08)
R2    as R1, with the accesses in the first     as R1                     as R1
      ``HCLK`` cycle after each reset
R3    ``bench`` and ``gatesim``,                as R1                     BENCH PASS with 0 errors in 375 transfers
      ``test=loads,seed=1``,                                              a run (T05), every load held at 0.5 ns
      ``test=loads,seed=2``,                                              (F01), and every start passes (L10,
      ``test=loads,seed=3,hclk_ns=0.5`` and                               C08)
      ``test=bypass,seed=1``
R4    ``slack`` setup/func/SS of ``lane``,      final ``lane`` netlist    +3.9 ps worst, +134.6 ps at the L7 and
      with the L7 and L8 endpoints read from    with scan flops and       +60.6 ps at the L8 endpoints (L10), and
      its timing tables, and the project's      clock gates               +51.2 ps inside each partition in flat
      flat timing                                                         timing (T05 with L10)
R5    as R1, with a fabric reset alone and      as R1                     as R1
      at every step of a ``CONTROL`` write
      that sets or clears bypass
R6    ``bench`` and ``gatesim``, every run,     RTL, synthesized and      BENCH PASS with 290,720 codes and 0
      with the bursts of                        final netlists of         errors in ``test=bypass,seed=1`` (T05),
      ``test=bypass,seed=1``                    ``lane`` (L10) and of     and every start passes (L10, C08)
                                                the top (C08)
R7    ``sdc`` input_delay and output_delay,     final netlists of both    ``ring_in`` +6.3 ps and ``ring_out``
      ``slack`` and ``clocks`` port_skew of     levels                    +20.2 ps at SS, hold +13.9 ps at FF,
      ``lane``, ``slack`` of ``dpd`` on the                               port skew 20.2 of 44.45 ps (L10), and
      partition's timing views, and the                                   flat worst crossing +93.4 ps setup at SS
      project's flat timing                                               and +13.4 ps hold at FF (T05 with L10)
R8    as R1, with a fabric reset of 10 ns at    as R1                     as R1
      every ``HCLK`` step up to 13 core
      cycles after load A is taken, and
      write B right after it
R9    ``sdc`` output_delay, ``slack``           final netlist of the      ``dac_code`` +11.2 ps setup at SS and
      output_setup and output_hold, and         top                       +58.4 ps hold at FF (T05), port skew
      ``clocks`` port_skew of ``dpd``                                     31.1 of 44.45 ps (C08)
====  ========================================  ========================  ==========================================

The flat timing is one of the project's own checks, which ``make signoff``
runs beside the sign-off command. In C08 its worst setup slack is +22.5 ps
at SS and its worst hold slack +5.3 ps at FF. The figures of R4 and R7 inside
the partitions and across their boundaries are those of T05 with L10, given
in *Aubagne-DPD Runs*, section 2.14. The sign-off of ``dpd`` times the
partitions by their timing views only, so its own slack on paths that enter
or leave a partition is an estimate, and the flat timing is the check of
record for those paths. The run record reads the L7 and L8 paths only at
placement (run L02), so the final figures of R4 are taken from the sign-off
timing of L10. The condition of R9 that the chip delivers the sample and DAC
clocks at the mean arrival lies outside the block and is stated in
*Aubagne-DPD Integration Notes*, section 2.

The runs added in F01 cover R1, R3 and R5 in full. ``test=resets`` brings a
core reset 0.25 to 3.25 ``HCLK`` periods ahead of an access, so the slave
sees it between taking the access and raising ``req`` (both ERROR exits are
reached), and cuts a ``CONTROL`` write that clears bypass by a fabric reset
at every ``HCLK`` step. The two runs with ``HCLK`` at 0.5 ns make every load
arrive before bypass settles, so the engine holds it. At the nominal 2.0 ns
no load arrives that early (*Aubagne-DPD Verification*, section 2).

R8 is covered in part. At 0.5 ns some fabric resets cut load A while the
engine holds it, and write B is executed every time, but the ports cannot
show which cut loads the engine had taken, so the run checks only that at
least one cut load A completed.

3. Checked and sound
====================

The readings found these parts of the plan sound: the arithmetic widths at
every stage, the activation index for depths 16, 32 and 64, the stage
alignment and the hop across partitions and on the wrap, the 13-cycle
latency, the bypass switch on one slot, the floorplan arithmetic, pin pitches
on every edge, channel tracks, the SRAM stage, cross-level hold at FF, the
clock budget, the IR split and the hold buffer estimate.
