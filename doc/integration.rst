==========================================
Aubagne-DPD Integration Notes
==========================================

1. Block
========

``dpd`` is a hard macro of 449.28 x 224.64 um that predistorts 32 DAC samples
in every cycle of an 889 ps core clock, with a latency of 13 cycles from
``smp_data`` to ``dac_code``. It holds eight placements of one hardened
partition, ``lane``, its own clock trees, a power grid up to M9 and 18 scan
chains. Four copies feed one DAC, so a chip with four DACs places 16. The
function is given in *Aubagne-DPD Transmit Predistorter* and the ports and
registers in *Aubagne-DPD Interface*.

Both levels pass sign-off, ``dpd`` on run C08 and ``lane`` on run L10,
rebuilt identically in C08 (see *Aubagne-DPD Runs*). Every figure below names
the run that made it. Figures of the top that rest on the partition's Liberty
view are estimates.

2. Clock delivery
=================

2.1 Clock pins and arrival
--------------------------

The block has two asynchronous clocks. ``clk`` (889 ps) enters on M5 at
x = 224.65 um on the south edge, and ``HCLK`` (2.0 ns) on M5 at
x = 165.90 um. The block's own trees run from these pins to every register,
so its insertion delay lies inside the block. No phase relation is needed
between the two clocks, because every signal between them passes a
synchronizer or is held stable by the handshake.

The port budgets of *Aubagne-DPD Transmit Predistorter*, section 7.2, count
from the mean clock arrival at the top's registers, not from the clock pin
(*Aubagne-DPD Design Review*, finding R9). The constraints take that arrival
at a reference register, the top register whose arrival lies nearest the
mean of all the top's registers of the clock (section 3.3). The mean is
taken over the top's own registers of each clock and leaves out the
partitions' registers, as sign-off resolves ``at_mean_arrival``. Flat timing
that resolves it again on the flat netlist would include them, so the chip
must use the resolved arrivals of the hand-off constraints (section 8.5).
The sign-off limit holds every port register within 5% of the period
(44.45 ps) of that mean. The largest distance is 31.1 ps at SS, a T1
register (run C08).

The arrival at each group of port registers is given in the following
table, counted from the clock pin. The T1 registers capture ``smp_data`` and
``smp_valid``, the T3 registers drive ``dac_code`` and the AHB-Lite group
holds every register fed by an ``H*`` input or driving an ``H*`` output. The
groups were traced from the ports in the final netlist. Each register's
arrival is taken midway between its early and late arrival under the 5%
derate, as for the reference. The rows "top, all" hold every register of the
top outside the partitions and give the reference mean.

================  =====  ======  =========  ========  ========  ========  ========
Group             Clock  Corner  Registers  Mean ps   Min ps    Max ps    Run
================  =====  ======  =========  ========  ========  ========  ========
T1, samples       clk    SS      273        363.1     356.4     369.8     C08, L10
T1, samples       clk    TT      273        279.7     273.9     285.5     C08, L10
T1, samples       clk    FF      273        232.7     227.2     238.1     C08, L10
T3, DAC codes     clk    SS      256        389.6     379.4     398.9     C08, L10
T3, DAC codes     clk    TT      256        297.4     289.9     303.9     C08, L10
T3, DAC codes     clk    FF      256        245.3     239.0     250.5     C08, L10
AHB-Lite          HCLK   SS      66         71.4      69.9      73.1      C08, L10
AHB-Lite          HCLK   TT      66         52.5      51.0      54.1      C08, L10
AHB-Lite          HCLK   FF      66         42.6      41.0      44.2      C08, L10
top, all          clk    SS      1294       387.5     356.4     407.1     C08, L10
top, all          clk    TT      1294       294.8     273.9     311.9     C08, L10
top, all          clk    FF      1294       242.1     227.2     258.3     C08, L10
top, all          HCLK   SS      90         71.7      69.9      73.1      C08, L10
top, all          HCLK   TT      90         52.8      51.0      54.1      C08, L10
top, all          HCLK   FF      90         42.9      41.0      44.3      C08, L10
================  =====  ======  =========  ========  ========  ========  ========

The figures come from ``scripts/port_clock_arrival.tcl`` on the flat
extracted layouts, one corner per OpenSTA session
(``FLAT_CORNER=slow``, ``fast`` or ``typical``), which writes
``build/port_clock/<corner>.txt``. The means of the rows "top, all" agree
with the sign-off's own figures to 0.1 ps.

2.2 What the chip must match
----------------------------

The chip's clock tree must launch the samples and capture the DAC codes with
a clock that arrives at the ``clk`` reference mean, counted from the same
edge at the block's ``clk`` pin. The AHB-Lite manager must be clocked at the
``HCLK`` reference mean in the same way. These arrivals are the rows "top,
all" of the table above (387.5 ps at SS, 294.8 ps at TT and 242.1 ps at FF
for ``clk``, run C08). The reference moves by 145 ps between SS and FF, so
the chip's branches to the sample source and to the DAC must track the
block's tree over the corners. Each of the 16 copies needs this against its
own ``clk`` pin.

The T1 mean lies 24.4 ps before the reference at SS and the T3 mean 2.1 ps
after it (run C08). The sign-off timing already includes these offsets,
because it times every register at its own arrival.

2.3 Tolerance
-------------

How far the chip's clocks may miss the reference before a port budget fails
is given in the following table. A miss moves the outside path against the
budget by the same amount, so each limit is the worst slack of the port
paths that it shifts, read from the sign-off timing.

==================  =====  ========  ======  ===============================  ========
Clock at the chip   Miss   Limit ps  Corner  Bound by                         Run
==================  =====  ========  ======  ===============================  ========
sample source       late   70.4      SS      setup, ``smp_valid`` to T1       C08
sample source       early  10.1      FF      hold, ``smp_data`` to T1         C08
DAC capture         early  21.3      SS      setup, T3 to ``dac_code``        C08
DAC capture         late   55.0      FF      hold, T3 to ``dac_code``         C08
==================  =====  ========  ======  ===============================  ========

For the outputs, the block keeps 889 - 580 - 27 = 282 ps of the period from
the reference edge to the ``dac_code`` pins (the period less the DAC's
580 ps budget and the 27 ps setup uncertainty). The worst code path uses
260.7 ps of it at SS (run C08), so the DAC may capture up to 282 - 260.7 =
21.3 ps before the reference. For the inputs, the samples have 889 - 400 - 27 =
462 ps from the port to the T1 capture edge, and the worst sample path uses
391.6 ps at SS (run C08), so the source may launch up to 462 - 391.6 =
70.4 ps after the reference. The minimum delays are 0 ps, so the opposite
misses are bound by the hold slacks at FF. The early limit of the source adds
to its own minimum clock-to-output delay, which the 0 ps minimum leaves out.

The AHB-Lite ports have 1.0 ns budgets in a 2.0 ns period and leave far
wider margins than the sample and DAC ports.

3. Port timing
==============

3.1 Functional mode
-------------------

The port delays of the functional mode, from ``constraints/dpd.sdc``, are
listed in the following table. Every delay counts from the reference register
of its clock (section 3.3) and holds at SS, TT and FF. Each input is driven by
a ``BUFx4_ASAP7_75t_R`` and each output carries 10 fF. The clock uncertainty
is 27 ps for setup and 8 ps for hold, with a 5% derate on cells and wires.

==================  =====  ======  ======  ======  ==============  ========================================
Port group          Clock  Delay   Max ps  Min ps  Reference       Ports
==================  =====  ======  ======  ======  ==============  ========================================
samples             clk    input   400     0       ``clk`` mean    ``smp_data``, ``smp_valid``
DAC codes           clk    output  580     0       ``clk`` mean    ``dac_code``
AHB-Lite inputs     HCLK   input   1000    0       ``HCLK`` mean   ``HRESETn``, ``HSEL``, ``HADDR``,
                                                                   ``HTRANS``, ``HWRITE``, ``HSIZE``,
                                                                   ``HBURST``, ``HPROT``, ``HWDATA``,
                                                                   ``HREADY``
AHB-Lite outputs    HCLK   output  1000    0       ``HCLK`` mean   ``HRDATA``, ``HREADYOUT``, ``HRESP``
core scan inputs    clk    input   444.5   0       ``clk`` mean    ``scan_in[16:0]``
core scan outputs   clk    output  444.5   0       ``clk`` mean    ``scan_out[16:0]``
fabric scan input   HCLK   input   1000    0       ``HCLK`` mean   ``scan_in[17]``
fabric scan output  HCLK   output  1000    0       ``HCLK`` mean   ``scan_out[17]``
mode inputs         \-     held 0  \-      \-      \-              ``test_mode``, ``scan_en``
==================  =====  ======  ======  ======  ==============  ========================================

``test_mode`` and ``scan_en`` are held constant in each mode (section 7.1),
so no path starts from them and they have no budget. ``rst_n`` has no clock.
Its wire to the reset synchronizer is bounded to 889 ps with the clock
latency ignored, and it has no hold check because the synchronizer absorbs
any arrival.

3.2 Scan shift
--------------

In scan shift both clocks run at 10 ns and every timed port has half the
period, from ``constraints/dpd_shift.sdc``, as listed in the following table.
``rst_n`` drives the core reset directly in test mode and is timed like any
other tester input.

==================  =====  ======  ======  ======  ==============  ========================================
Port group          Clock  Delay   Max ps  Min ps  Reference       Ports
==================  =====  ======  ======  ======  ==============  ========================================
core inputs         clk    input   5000    0       ``clk`` mean    ``smp_data``, ``smp_valid``, ``rst_n``,
                                                                   ``scan_in[16:0]``
core outputs        clk    output  5000    0       ``clk`` mean    ``dac_code``, ``scan_out[16:0]``
fabric inputs       HCLK   input   5000    0       ``HCLK`` mean   AHB-Lite inputs, ``scan_in[17]``
fabric outputs      HCLK   output  5000    0       ``HCLK`` mean   AHB-Lite outputs, ``scan_out[17]``
mode inputs         \-     held 1  \-      \-      \-              ``test_mode``, ``scan_en``
==================  =====  ======  ======  ======  ==============  ========================================

3.3 Reference registers
-----------------------

The reference register is chosen at each corner, and is the same in both
modes. It is listed in the following table with its arrival from the clock
pin. The committed constraints find it with a procedure of the sign-off
installation, so the hand-off constraints give its arrival as numbers for
each corner (section 8.5).

=====  ======  =============================================  ==========  ======
Clock  Corner  Reference register                             Arrival ps  Run
=====  ======  =============================================  ==========  ======
clk    SS      ``u_input.win_data[20]$_DFF_P_``               387.1       C08
clk    TT      ``u_engine.result_rdata[10]$_SDFFE_PP0P_``     294.8       C08
clk    FF      ``u_engine.cfg_addr[59]$_DFFE_PP_``            242.1       C08
HCLK   SS      ``u_slave.HRDATA[19]$_SDFF_PN0_``              71.7        C08
HCLK   TT      ``u_slave.HRDATA[19]$_SDFF_PN0_``              52.8        C08
HCLK   FF      ``u_slave.HRDATA[16]$_SDFF_PN0_``              42.9        C08
=====  ======  =============================================  ==========  ======

4. Partition abstract
=====================

4.1 Views and placement
-----------------------

``lane`` is a hard partition of 103.194 x 94.194 um that holds four lanes and
eight SRAMs (``fakeram7_64x21``). It routes signals on M1 to M6 and has its
supply pins on M6. Its ports are listed in *Aubagne-DPD Interface*,
section 6. The top places the same abstract eight times: partitions 0 to 3
in the north row at R0, and partitions 4 to 7 in the south row at R180
(*Aubagne-DPD Transmit Predistorter*, section 6.1).

4.2 Port budgets
----------------

Each path between partitions, and between a T2 or T3 register and a
partition, is split into 25% of the period for the sending partition, 25%
for the receiving one and 50% for the top's wiring and clock-pin skew. Each
share includes its own level's uncertainty and derate. Every partition port
therefore has a delay of 889 - 222 = 667 ps against the partition's own mean
clock arrival, and the partition's side of a path keeps 222 - 27 = 195 ps
after the setup uncertainty. The top's share is 444.5 ps. The minimum delay
is 0 ps, so that a partition holds against its closest neighbour across a
4 um channel.

The partition port delays, from ``constraints/lane.sdc`` and
``constraints/lane_shift.sdc``, and the worst slacks of the ports are given
in the following table. Setup is read at SS and hold at FF.

==============  ===  ======  ========  ======  ========  =======  ======  =========================================
Port group      Dir  Max ps  Shift ps  Min ps  Setup ps  Hold ps  Run     Ports
==============  ===  ======  ========  ======  ========  =======  ======  =========================================
window          in   667     7500      0       6.0       9.0      L10     ``win_data``, ``win_valid``, ``win_bypass``
ring            in   667     7500      0       6.3       13.9     L10     ``ring_in``
configuration   in   667     7500      0       3.9       14.1     L10     ``rst_n``, ``cfg_valid``, ``cfg_write``,
                                                                          ``cfg_addr``, ``cfg_wdata``
scan            in   667     7500      0       6.7       11.1     L10     ``scan_in``
ring            out  667     7500      0       20.2      57.9     L10     ``ring_out``
codes           out  667     7500      0       24.1      53.1     L10     ``code_out``
configuration   out  667     7500      0       26.2      59.7     L10     ``cfg_rdata``
scan            out  667     7500      0       55.7      48.8     L10     ``scan_out``
==============  ===  ======  ========  ======  ========  =======  ======  =========================================

4.3 Partition clock
-------------------

The clock figures of both levels are given in the following table. The tree
figures are late arrivals in the flat layout, and the partition's mean
arrival is counted from its own ``clk`` pin, as its port budgets are. The
595 ps limit applies to the whole insertion, and its split between the
levels is a plan. In run C08 the top's tree stays 41 ps inside its planned
share.

=============================================  ========  ========  ========  ========  ========
Quantity                                       Budget    SS ps     TT ps     FF ps     Run
=============================================  ========  ========  ========  ========  ========
``clk`` pin to partition clock pins, latest    300 ps    259.0     \-        168.9     C08, L10
spread of the eight partition clock pins       20 ps     5.7       \-        6.1       C08, L10
partition clock pin to its latest sink         250 ps    185.1     \-        126.5     C08, L10
``clk`` pin to the latest flop or SRAM         595 ps    443.1     \-        294.3     C08, L10
mean arrival inside ``lane``                   \-        175.6     133.3     109.8     L10
``lane`` port register, farthest from mean     44.45 ps  20.2      18.3      17.4      L10
=============================================  ========  ========  ========  ========  ========

4.4 One set of constraints
--------------------------

One set of partition constraints and one set of views hold in all eight
positions, for three reasons:

- The south row is rotated by 180 degrees, not mirrored, so the eight
  copies are one layout with the same extracted wires, and one LEF, one
  Liberty view per corner and one SPEF describe each of them. The R180
  origins are aligned so that the partition pins land on the top's routing
  tracks in both orientations.
- The port delays count from the partition's own mean clock arrival, so they
  do not depend on where the partition sits on the top tree.
- Everything that differs between positions falls in the top's 50% share:
  the wires of the 4 um channels, the wrap from partition 7 to 0 along the
  west margin, the hop from 3 to 4 along the east margin, the window and code
  wiring and the skew between the clock pins. Flat timing of both levels
  checks every position in place, with a worst slack of +22.5 ps for setup at
  SS and +5.3 ps for hold at FF (runs C08, L10).

5. Power
========

5.1 Supply pins and layers
--------------------------

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
straps of the top's mesh, 1.6 um wide, one of each net every 5.4 um, with
``VDD`` and ``VSS`` 2.7 um apart. There are 83 vertical M9 straps of each net
over the full height of the block and 41 horizontal M8 straps of each net
across its width. The mesh reaches each partition's M6 pins through M7. A
partition has 17 horizontal M6 straps of each net, 0.288 um wide at a pitch of
5.4 um. The top routes signals up to M7, and the abstract blocks M1 to M7
over the whole block. M8 and M9 hold nothing but the straps and are left
open between them (section 8.6).

5.2 Bumps assumed by the IR analysis
------------------------------------

The static IR analysis of the top took each supply as ideal at the bump pads
listed in the following table. Each pad feeds the
M9 straps of its own net that lie wholly under it, at points 2 um apart
along each strap. The chip's bumps must stand at these positions, or closer
together, for the figures below to hold.

=====  ========  =================================  =================================  ====  =========
Net    Pad       Centre x, um                       Centre y, um                       Pads  Feed points
=====  ========  =================================  =================================  ====  =========
VDD    16 um     12.5 + 50 i, i = 0 to 8            12.32 + 50 j, j = 0 to 4           45    990
VSS    16 um     37.5 + 50 i, i = 0 to 8            12.32 + 50 j, j = 0 to 4           45    1080
=====  ========  =================================  =================================  ====  =========

Each rail has a bump every 50 um in both directions, and ``VSS`` stands
25 um east of ``VDD`` in each row.

5.3 Power and drop
------------------

The power that each analysis drew is given in the following table. The
partition's own analysis counts each SRAM at the 3.18 mW of its Liberty
view plus the specified 0.8 mW. The top is given each partition at 23.2 mW,
its power with the SRAMs at 0.8 mW alone, so the top's figure is an
estimate.

=========  ==========  =====================================================  ======
Level      Power mW    Counted                                                Run
=========  ==========  =====================================================  ======
``lane``   48.6        logic, clock and eight SRAMs at 3.98 mW each           L10
``dpd``    197.2       top's own logic and clock, eight partitions at 23.2    C08
                       mW each (estimate)
=========  ==========  =====================================================  ======

The static drop of each level is given in the following table, in percent of
the 0.7 V supply. The specification shares the 3% per rail as 1.0% for
``lane`` and 2.0% for the top, and the drops of the two levels add. The
top's drop rests on the partition power above and is an estimate.

=================  =====  ========  ========  =========  ========
Level              Rail   Drop mV   Drop %    Limit %    Run
=================  =====  ========  ========  =========  ========
``lane``           VDD    2.91      0.415     1.0        L10
``lane``           VSS    2.88      0.412     1.0        L10
``dpd``            VDD    9.26      1.323     2.0        C08
``dpd``            VSS    9.34      1.334     2.0        C08
both levels        VDD    12.17     1.739     3.0        C08, L10
both levels        VSS    12.22     1.746     3.0        C08, L10
=================  =====  ========  ========  =========  ========

The analysis ends at the bump pads, so the drop of the chip's package, bumps
and supply network ahead of them is not included. Of the 3% per rail,
3 - 1.739 = 1.261% (8.8 mV) on ``VDD`` and 3 - 1.746 = 1.254% (8.8 mV) on
``VSS`` are left for the chip.

6. Resets and configuration
===========================

6.1 Resets
----------

The two resets are listed in the following table. Each may be asserted
alone, with the other or in either order, and the minimum lengths are those
of each reset alone. Both clocks must run while either reset is low, because
the flops reset synchronously and each side sees the other's reset through a
synchronizer. Outside reset either clock may stop. A ``CONTROL`` or CONFIG
access then waits until both run.

===========  =====  =================================  ==================  =======================================
Reset        Clock  Kind                               Minimum low         Release
===========  =====  =================================  ==================  =======================================
``rst_n``    clk    asserts at once, released through  12 ``clk`` cycles   the core leaves reset on the second
                    a two-flop synchronizer            (10.7 ns)           ``clk`` edge after ``rst_n`` rises
``HRESETn``  HCLK   synchronous, used as it arrives    5 ``HCLK`` cycles   on an ``HCLK`` edge, and a transfer may
                                                       (10 ns)             start in the next cycle
===========  =====  =================================  ==================  =======================================

A core reset sets bypass and clears the pipeline, and leaves the SRAMs,
tables and weights as they were. A fabric reset leaves the core side
unchanged. With ``test_mode`` high, ``rst_n`` drives the core reset
directly, without its synchronizer.

6.2 Bring-up
------------

After power-up the block is brought up as follows:

1. Start ``clk`` and ``HCLK`` with ``test_mode`` and ``scan_en`` low.
2. Hold ``rst_n`` low for at least 12 ``clk`` cycles and ``HRESETn`` low for
   at least 5 ``HCLK`` cycles.
3. Release both resets. The block is in bypass, and its codes are 0x80
   until the first slot captured after the core leaves reset appears, then
   bypassed samples (*Aubagne-DPD Interface*, section 2).
4. Load the SRAM words, tables and weights of all 32 lanes. They are not
   reset and hold unknown values after power-up, so every entry must be
   written. A load that comes before bypass has settled is held until it has.
5. Clear ``CONTROL.BYPASS``. The first corrected slot reaches ``dac_code``
   13 cycles after it enters, and every slot is either fully corrected or
   fully bypassed.

6.3 Reload
----------

To reload parameters, firmware sets ``CONTROL.BYPASS`` and may start the
loads at once. The block holds each load until bypass has been in force for
13 core cycles and then answers OKAY. While bypass is set the codes are the
bypassed samples. Clearing ``CONTROL.BYPASS`` resumes correction with the
hidden state starting from zero. A load while bypass is clear ends with ERROR
and changes nothing. An access cut by a core reset ends with ERROR and may or
may not have taken effect, so firmware repeats it.

6.4 Register map
----------------

The register map and the rules of access are not repeated here. They are
found in the sections listed in the following table.

===================================  ================================================  =======
Topic                                Document                                          Section
===================================  ================================================  =======
Register map                         *Aubagne-DPD Transmit Predistorter*               4.1
Access rules                         *Aubagne-DPD Transmit Predistorter*               4.2
Handshake between the clocks         *Aubagne-DPD Transmit Predistorter*               4.3
Clocks, resets and test              *Aubagne-DPD Transmit Predistorter*               5
Registers (fields and reset values)  *Aubagne-DPD Interface*                           3
AHB-Lite transfers and collisions    *Aubagne-DPD Interface*                           4
Resets                               *Aubagne-DPD Interface*                           5
===================================  ================================================  =======

7. Test
=======

7.1 Modes
---------

The block has full scan with muxed scan flops, separate chains for ``clk``
and ``HCLK`` flops and no lockup latches. The clock gates take their test
enable from ``scan_en``. The 12 synchronizer flops of the top stay out of
the chains. The modes and their case values are listed in the following
table.

======  =============  ===========  ========  ========  ========================================
Mode    ``test_mode``  ``scan_en``  clk       HCLK      Constraints
======  =============  ===========  ========  ========  ========================================
func    0              0            889 ps    2.0 ns    ``dpd.sdc``, ``lane.sdc``
shift   1              1            10 ns     10 ns     ``dpd_shift.sdc``, ``lane_shift.sdc``
======  =============  ===========  ========  ========  ========================================

Capture with ``test_mode`` high and ``scan_en`` low has no constraints of
its own and is not timed.

7.2 Chains
----------

The chains of the top are listed in the following table. Chain n shifts from
``scan_in[n]`` to ``scan_out[n]``, and partition p brings its chain c to top
chain 2p + c. Each scan flop passes its inverted output to the next, so a
chain of odd length returns the inverse of what was shifted in. The longest
chain takes 1914 shift cycles, 19.14 us at 100 MHz.

================  =====  =====  ========  ========  ==========================================
Top chain n       Clock  Flops  Output    Run       Contents
================  =====  =====  ========  ========  ==========================================
0, 2, 4, ... 14   clk    1914   true      C08, L10  chain 0 of partition n / 2
1, 3, 5, ... 15   clk    1913   inverted  C08, L10  chain 1 of partition (n - 1) / 2
16                clk    1290   true      C08       the top's ``clk`` flops
17                HCLK   82     true      C08       the top's ``HCLK`` flops
================  =====  =====  ========  ========  ==========================================

The partition's two chains, on ``scan_in[1:0]`` and ``scan_out[1:0]``, hold
all of its 3827 flops and are stitched after placement in order of location.
The top's chains 16 and 17 are stitched in the same way, starting from their
``scan_in`` pins. The scan shift simulation passed a random pattern through all 18
chains of the C08 netlist with the L10 partitions and found no error.

8. Hand-off files
=================

8.1 Contents
------------

``make handoff`` writes the views of both levels from one run's build folder
into ``build/handoff/``. ``HANDOFF_BUILD`` names the build folder and
``HANDOFF`` the output folder. ``HANDOFF_RUN`` names the run, which is
recorded in the ``MANIFEST`` and in the header of every constraint file. The
files are listed in the following table, where ``<corner>`` is ``slow``,
``fast`` or ``typical`` for SS, FF and TT.

====================================  =====  ========  ======================================================
File                                  Level  Run       Contents
====================================  =====  ========  ======================================================
``dpd.gds``                           dpd    C08, L10  layout of the top with the eight partitions merged and
                                                       an empty SRAM cell (section 8.7)
``lane.gds``                          lane   L10       layout of the partition with the same empty SRAM cell
``dpd.lef``                           dpd    C08       abstract with supply pins on M8 and M9, M1 to M7
                                                       blocked (section 8.6)
``lane.lef``                          lane   L10       abstract with supply pins on M6, M1 to M6 blocked
``dpd_<corner>.lib``                  dpd    C08, L10  late timing model, read with ``-max`` (section 8.2)
``dpd_<corner>_min.lib``              dpd    C08, L10  early timing model, read with ``-min``
``lane_<corner>.lib``                 lane   L10       the partition's own timing model (section 8.3)
``dpd.v``                             dpd    C08       final netlist, partitions as ``lane`` instances
``lane.v``                            lane   L10       final netlist
``dpd.spef``                          dpd    C08       parasitics of the top for SS, FF and TT (section 8.4)
``lane.spef``                         lane   L10       parasitics of the partition for SS, FF and TT
``dpd_{func,shift}_<corner>.sdc``     dpd    C08, L10  stand-alone constraints per mode and corner
                                                       (section 8.5)
``lane_{func,shift}_<corner>.sdc``    lane   L10       stand-alone constraints per mode and corner
``references.txt``                    both   C08, L10  reference register and arrivals of every constraint
                                                       file
``readback.txt``                      dpd    C08, L10  read-back of the top's Liberty at SS and FF
                                                       (section 8.9)
``reports/flat-timing.txt``           both   C08, L10  setup and hold of every path group across the
                                                       partitions at SS and FF (section 8.8)
``reports/clock-report.txt``          both   C08, L10  insertion at every group of flops, SRAMs and partition
                                                       clock pins at SS and FF, with the spread
``logs/``                             both   C08, L10  log of every step of the hand-off
``MANIFEST``                          both   \-        run, build, commit, SPEF choice, read-back verdict and
                                                       the size and SHA-256 of every file
====================================  =====  ========  ======================================================

The port clock arrival tables of section 2.1 are not part of the hand-off.

The hand-off checks its files as it writes them, as listed in the following
table. A failing check stops it, except the Liberty read-back, whose verdict
goes into the ``MANIFEST`` and the exit status of ``make handoff``.
``make handoff-check`` runs the read-back again on an existing hand-off and
writes a new ``MANIFEST``.

==================  ==============================================================  =========
Files               Check                                                           Limit
==================  ==============================================================  =========
inputs              the partition's views are those of its final layout, and        exact
                    sign-off's layout of each level is the flow's final one
GDS                 top cell ``dpd`` with eight ``lane`` instances, as many         exact
                    shapes in the ``lane`` cell as in ``lane.gds``, no empty cell
                    but the SRAM's
LEF                 outline, every port a pin of the same direction, use and        exact
                    shapes, every strap on a supply pin layer a pin, every layer
                    in use blocked
constraints         slack at every port equal to that of the committed              0.05 ps
                    constraints in the same session
Liberty of the top  worst slack of four port groups against flat timing             5 ps
==================  ==============================================================  =========

8.2 Liberty of the top
----------------------

The top's timing model is a pair of files for each corner, written with
OpenSTA's ``write_timing_model`` from the final netlist, the partition's
Liberty and the extracted parasitics, one corner per session. Both files
hold the cell ``dpd`` and must be read together, the late file for late
paths and the early file for early paths:

.. code-block:: tcl

   read_liberty -max dpd_slow.lib
   read_liberty -min dpd_slow_min.lib

Apart from the library name, the two files differ in their clock-to-output
delays alone. The late file gives each output the latest path from its clock
pin and the ``_min`` file the earliest, both measured without derate, so they
take the chip's own derate like the arcs of any cell. Read alone, the late file would time hold
with the late clock-to-output delays, which is optimistic.

The setup and hold values are the same in both files and already include the
block's 5% derate on the data path and on the clock path inside the block.
``write_timing_model`` leaves the derates out, so every check was measured
again with them in force. The chip must not derate the view's checks again.

The conditions under which the view was written are listed in the following
table.

============  =========================================================================
Item          Condition
============  =========================================================================
constraints   ``constraints/dpd.sdc`` without its port drivers and port delays
input slew    the slew that a ``BUFx4_ASAP7_75t_R`` gives each input under the
              functional constraints, rise and fall, early and late, without the
              driver's delay
output load   clock-to-output tables moved to meet the measured delay at the 10 fF port
              load, and following the slope of the output's driver at other loads
clocks        propagated from the clock pins, no source latency, the block's own trees
              inside the arcs
derate        5% in setup and hold, none in clock-to-output
============  =========================================================================

The checks are single values and the delay tables depend on the output load
alone, so the view does not follow the slew of the chip's drivers. Arcs that
pass through a partition rest on the partition's view (section 8.3).

The view must be timed with the chip's clocks propagated to its clock pins,
because its arcs count from those pins and hold the block's own trees. In
ideal mode OpenSTA puts the view's clock tree path arcs in place of those
trees, and the slacks of the ``clk`` port groups were then 297 to 369 ps
away from flat timing at SS (run T05).

The corrections made to the output of ``write_timing_model`` are given in
the following table, as the range over every check or table of each corner.

======  ======  ==================  ============  ==================  ========
Corner  Checks  Checks moved, ps    Delay tables  Tables shifted, ps  Run
======  ======  ==================  ============  ==================  ========
SS      1349    6.58 to 31.86       1188          -26.62 to 17.89     C08, L10
TT      1349    4.70 to 24.98       1188          -18.16 to 20.18     C08, L10
FF      1349    3.63 to 21.49       1188          -13.14 to 21.53     C08, L10
======  ======  ==================  ============  ==================  ========

8.3 Liberty of the partition
----------------------------

``lane_<corner>.lib`` is the partition's own view, written by the
partition's flow with ``write_timing_model`` one corner per session. It is
read by the top's flow and by the hand-off sessions that write the top's
Liberty and constraints. It has three limitations:

- It is one file per corner with one value per arc, so early and late paths
  take the same clock-to-output delay.
- Its setup and hold values hold no on-chip variation, because
  ``write_timing_model`` leaves out the 5% derate of the partition's
  constraints.
- It was characterized at zero input slew, without the port driver of the
  constraints.

Figures that rest on it are estimates (section 1). Paths through a partition
are timed in full only by flat timing with ``lane.v`` and ``lane.spef``.

8.4 Parasitics
--------------

Sign-off extracts each level at SS, FF and TT. ASAP7 has one extraction rule
set, so the three extractions of a level are equal. ``make handoff`` compares
them with their date lines left out and writes one file per level when they
are equal, ``dpd.spef`` and ``lane.spef``, which the ``MANIFEST`` records.
If they differed it would write ``<level>_<corner>.spef`` as sign-off
extracted them. C08 gave one file per level.

``dpd.spef`` holds the top's own nets with each partition as a cell, and
``lane.spef`` one partition. Flat timing reads the top first and then the
partition once for each instance, as follows. Read the other way round, a
net between two partitions keeps only its pin capacitance.

.. code-block:: tcl

   read_spef dpd.spef
   foreach p {0 1 2 3 4 5 6 7} {
     read_spef -path "partition\[$p\].u_lane" lane.spef
   }

8.5 Stand-alone constraints
---------------------------

The committed constraints take the reference arrival from
``at_mean_arrival``, a procedure of the sign-off installation. The hand-off
resolves it on the final layout and writes every level, mode and corner as a
file that needs nothing else, twelve in all: ``dpd_func_slow.sdc``,
``dpd_func_fast.sdc``, ``dpd_func_typical.sdc``, ``dpd_shift_slow.sdc`` and
so on, and the same six for ``lane``. Each names the corner and the run in
its header. The clocks are left ideal, and must be propagated after the file
is read, as in section 8.2.

In each file the arrival at the reference register, counted from the clock
pin, is set as two numbers for each clock (``clk_arrival_late`` and
``clk_arrival_early``). The late number is the register's late arrival under
the 5% derate and the early number its early arrival. Every ``-max`` port
delay counts from the late number and every ``-min`` delay from the early
one, an input delay adding it and an output delay subtracting it. Each file
was checked to give the same slack at every port as the committed
constraints in the same session.

The numbers are given in the following table, from ``references.txt``. The
top's functional and shift files hold the same numbers.

=====  ======  =====  ======  ========  ========  ======================================================  ========
Level  Mode    Clock  Corner  Late ps   Early ps  Reference register                                      Run
=====  ======  =====  ======  ========  ========  ======================================================  ========
dpd    both    clk    SS      414.65    358.65    ``u_input.win_data[33]$_DFF_P_``                        C08, L10
dpd    both    clk    TT      316.07    272.16    ``u_output.dac_code[104]$_DFF_P_``                      C08, L10
dpd    both    clk    FF      258.37    224.87    ``u_engine.cfg_addr[56]$_DFFE_PP_``                     C08, L10
dpd    both    HCLK   SS      78.59     64.78     ``u_slave.HRDATA[19]$_SDFF_PN0_``                       C08, L10
dpd    both    HCLK   TT      57.49     48.05     ``u_slave.HRDATA[19]$_SDFF_PN0_``                       C08, L10
dpd    both    HCLK   FF      46.57     39.22     ``u_slave.HRDATA[16]$_SDFF_PN0_``                       C08, L10
lane   func    clk    SS      190.83    160.52    ``strip[3].u_datapath/feed_product_l4[0][20]$_DFF_P_``  L10
lane   func    clk    TT      144.19    122.50    ``strip[3].u_datapath/out_product_l9[0][41]$_DFF_P_``   L10
lane   func    clk    FF      118.80    100.93    ``strip[1].u_datapath/feed_sum_l5[0][37]$_DFF_P_``      L10
lane   shift   clk    SS      194.77    163.62    ``strip[1].u_datapath/feed_product_l4[1][55]$_DFF_P_``  L10
lane   shift   clk    TT      148.85    125.73    ``window_l1[14]$_DFF_P_``                               L10
lane   shift   clk    FF      123.71    104.43    ``strip[3].u_datapath/own_sample[2][14]$_DFF_P_``       L10
=====  ======  =====  ======  ========  ========  ======================================================  ========

For ``clk`` the hand-off resolved a different register from the one sign-off
chose at every corner (section 3.3). Its arrival, midway between late and
early, lies 0.5 to 0.7 ps before that of sign-off's register (run C08), so
the port slacks under the hand-off constraints differ from those of section
2.3 by less than 1 ps.

8.6 Abstracts
-------------

The pins and blockages of the two abstracts are listed in the following
table. Every blockage covers the whole outline.

============  ============================  =========================================  ========  ======
Abstract      Signal pins                   Supply pins, each net                      Blocked   Run
============  ============================  =========================================  ========  ======
``dpd.lef``   M4 on the west and east       83 vertical M9 and 41 horizontal M8        M1 to M7  C08
              edges, M5 on the south edge   straps, 1.6 um wide at a pitch of 5.4 um
``lane.lef``  M4 on the west and east       17 horizontal M6 straps, 0.288 um wide     M1 to M6  L10
              edges, M5 on the south and    at a pitch of 5.4 um
              north edges
============  ============================  =========================================  ========  ======

Both abstracts also block the threshold-voltage layers (``LVTN``, ``LVTP``,
``RVTN``, ``RVTP``). The top's flow gives only the M9 straps as pins, and
the hand-off adds every M8 strap as a pin of its net, so the chip can join
its mesh on either layer. M8 and M9 carry nothing but these straps and have
no blockage, so only the space between the straps is open to the chip. The
partition's M6 carries signals as well as its straps and is blocked.

8.7 Layout
----------

``dpd.gds`` has the single top cell ``dpd``, which places the ``lane`` cell
eight times, and that cell holds as many shapes as the one of
``lane.gds``. The kit has no layout for the SRAM macro, so the cell
``fakeram7_64x21`` is empty in both files. The layout is complete only after
the SRAM's own layout has been put in that cell.

8.8 Reports and manifest
------------------------

``reports/flat-timing.txt`` and ``reports/clock-report.txt`` are copies of
``own/flat-timing.log`` and ``own/clock-report.log`` in the run's build
folder, which ``make signoff`` writes in its own checks. The hand-off does
not run them again and stops if either is missing. The flat timing report
gives the worst setup and hold slack of the ring, window, code and
configuration crossings of every partition, of the paths inside each
partition and of those inside the top, at SS and then at FF. The clock
report gives the earliest and latest late arrival at every partition's clock
pins, flops and SRAMs, at the top's flops and at all sinks of each clock,
with their spread, at SS and FF. The tree figures of section 4.3 come from
it.

The ``MANIFEST`` records the time of the hand-off, the run, the build folder,
the checkout and its commit (and whether tracked files differed from it),
which SPEF files were written, the verdict of the read-back, and the size
and SHA-256 of every file in the hand-off.

8.9 Liberty read-back
---------------------

The top's Liberty is read back against flat timing at SS and FF. A wrapper
with one ``dpd`` instance is timed with the pair of the corner, the
functional hand-off constraints of the corner and propagated clocks, with the
cell libraries serving the constraints' port driver alone. The flat netlist
of ``dpd.v`` and eight ``lane.v`` is timed with ``dpd.spef``, ``lane.spef``
and the same constraints. The worst setup and hold slacks of four port
groups are compared: the samples to the ``clk`` registers, ``clk`` to
``dac_code``, the AHB-Lite inputs to the ``HCLK`` registers and ``HCLK`` to
the AHB-Lite outputs. Every slack of the view must lie within 5 ps of flat
timing.

The read-back of the C08 view is given in the following table, from
``readback.txt``.

================  =====  ======  ========  ========  =============  ========
Port group        Check  Corner  View ps   Flat ps   Difference ps  Run
================  =====  ======  ========  ========  =============  ========
samples           setup  SS      72.14     70.89     1.25           C08, L10
samples           hold   SS      59.46     59.33     0.13           C08, L10
DAC codes         setup  SS      20.61     20.77     -0.16          C08, L10
DAC codes         hold   SS      114.09    112.79    1.30           C08, L10
AHB-Lite inputs   setup  SS      374.06    372.12    1.94           C08, L10
AHB-Lite inputs   hold   SS      41.25     42.58     -1.33          C08, L10
AHB-Lite outputs  setup  SS      789.95    791.57    -1.62          C08, L10
AHB-Lite outputs  hold   SS      114.28    112.01    2.27           C08, L10
samples           setup  FF      204.49    203.91    0.58           C08, L10
samples           hold   FF      9.68      9.69      -0.01          C08, L10
DAC codes         setup  FF      134.59    134.73    -0.14          C08, L10
DAC codes         hold   FF      56.10     55.47     0.63           C08, L10
AHB-Lite inputs   setup  FF      608.50    607.42    1.08           C08, L10
AHB-Lite inputs   hold   FF      11.07     12.05     -0.98          C08, L10
AHB-Lite outputs  setup  FF      884.51    885.64    -1.13          C08, L10
AHB-Lite outputs  hold   FF      53.39     52.05     1.34           C08, L10
================  =====  ======  ========  ========  =============  ========

The TT view, the test ports and ``rst_n`` are not read back.
