==========================================
Aubagne-DPD Integration Notes
==========================================

1. Block
========

``dpd`` is delivered as a hardened top with eight hardened ``lane``
partitions inside. Four copies feed one DAC. The hand-off views are built by
``make handoff`` and are listed in the following table.

================  ===========================================================
View              Contents
================  ===========================================================
GDS               ``dpd`` with the eight partitions merged, and ``lane`` alone
LEF               abstract of ``dpd`` and of ``lane``
Liberty           ``lane`` timing view, one file for each corner
netlist           final Verilog of ``dpd`` and ``lane``
SPEF              extracted parasitics of each level (one RC set serves every
                  corner)
SDC               ``func`` and ``shift`` constraints of each level
================  ===========================================================

2. Clocks and port timing
=========================

The port delays of *Aubagne-DPD Transmit Predistorter*, section 7.2, count
from the mean arrival of ``clk`` at the port registers (T1 for the samples,
T3 for the DAC codes), not from the ``clk`` pin. The chip's clock tree must
therefore launch the samples and capture the DAC codes with a clock that
arrives at the same time as the block's own registers. The block's insertion
delay from the ``clk`` pin to those registers is up to 595 ps at SS and is
given for each corner by the clock report of the final run. The same holds
for the AHB-Lite ports against ``HCLK``.

``clk`` and ``HCLK`` are asynchronous. Every signal that crosses between them
passes a two-flop synchronizer or is held stable by the handshake.

3. Bring-up sequence
====================

After power-up the chip asserts ``rst_n`` for at least 12 ``clk`` cycles and
``HRESETn`` for at least 5 ``HCLK`` cycles. The block then passes the samples
through uncorrected (bypass). Firmware loads each lane's SRAM words, tables
and weights through AHB-Lite (*Aubagne-DPD Transmit Predistorter*, section 4)
and then clears ``CONTROL.BYPASS``. The first corrected slot reaches the DAC
13 cycles after it enters.

To reload parameters, firmware sets ``CONTROL.BYPASS`` and may start the loads
at once. The block holds them until every slot in the pipeline is bypassed.

4. Test
=======

In scan shift ``test_mode`` and ``scan_en`` are high and both clocks run at
100 MHz. The 18 chains are listed in section 5.5 of the specification.
