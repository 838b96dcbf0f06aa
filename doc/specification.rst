==========================================
Aubagne-DPD Transmit Predistorter
==========================================

1. Design
=========

The block ``dpd`` predistorts 32 DAC samples in every cycle of a 1.125 GHz
core clock. Each of its 32 lanes runs a small recurrent network: a
three-sample window feeds two hidden units with table activations, and the
output is the lane's own sample plus a learned correction, saturated to an
8-bit DAC code. The hidden state of each lane is passed to the next lane
around a ring of all 32 lanes, three cycles per hop.

The lanes are built as eight copies of one hardened partition, ``lane``, which
holds four lanes and eight SRAMs. The top level holds the input and output
registers, the window distribution, the ring and window wiring between
partitions, the output formatting and an AHB-Lite register block on a
500 MHz fabric clock, which loads the SRAMs, tables and weights while the
block is in bypass.

The design is implemented in the ASAP7 PDK with OpenROAD-flow-scripts. The
sign-off levels are ``lane`` and ``dpd``. The modes are ``func`` (bypass
included) and ``shift`` (scan shift at 100 MHz).

The block parameters are listed in the following table.

=====================  ==========  ============================================
Parameter              Value       Meaning
=====================  ==========  ============================================
``LANES``              32          lanes in the block
``PARTITIONS``         8           ``lane`` partitions, four lanes each
``ACT_DEPTH`` (D)      see 2.3     entries of each activation table
``P_SHIFT``            9           pre-activation scale, right shift
``O_SHIFT``            8           correction scale, right shift
``LATENCY``            13          core cycles from ``smp_data`` to ``dac_code``
``HOP``                3           core cycles from one lane's hidden state to
                                   the next lane's
=====================  ==========  ============================================

2. Function
===========

2.1 Samples and windows
-----------------------

Input sample k (k = 0 to 33) is ``smp_data[8k+7:8k]``, an 8-bit two's
complement value. Samples 1 to 32 belong to lanes 0 to 31. Sample 0 is the
overlap sample before lane 0 and sample 33 the overlap sample after lane 31.
Lane j uses the window a = sample j, b = sample j+1 (its own sample) and
c = sample j+2. All 34 samples of one cycle form one slot.

A slot captured with ``smp_valid`` low is processed as 34 zero samples.

2.2 Lane arithmetic
-------------------

Each lane j holds the following parameters. All are two's complement.

==================  =======  ===================================================
Parameter           Bits     Use
==================  =======  ===================================================
w\ :sub:`k0..k2`    7 each   feed-forward weights of hidden unit k, one triple
                             for each of 64 amplitude regions, in SRAM k
u\ :sub:`k0`        8        recurrent weight from g\ :sub:`0` to unit k
u\ :sub:`k1`        8        recurrent weight from g\ :sub:`1` to unit k
v\ :sub:`k`         8        output weight of unit k
A\ :sub:`k`\ [n]    8        activation table of unit k, D entries
==================  =======  ===================================================

For one slot, lane j computes the following for k = 0 and 1. Every shift is
arithmetic (it rounds toward minus infinity) and nothing else rounds. Each
intermediate value is exact at the width given, so no wrap occurs.

===============================================================================  ======================
Step                                                                             Range (bits)
===============================================================================  ======================
r = b[7:2] (b as an unsigned 8-bit pattern)                                      0 to 63 (6)
{w\ :sub:`k2`, w\ :sub:`k1`, w\ :sub:`k0`} = SRAM k [r]                          21
s\ :sub:`k` = w\ :sub:`k0` a + w\ :sub:`k1` b + w\ :sub:`k2` c                   -24384 to 24576 (16)
p\ :sub:`k` = s\ :sub:`k` + u\ :sub:`k0` g\ :sub:`0` + u\ :sub:`k1` g\ :sub:`1`  -56896 to 57344 (17)
n\ :sub:`k` = clamp(p\ :sub:`k` >>> P_SHIFT, -D/2, D/2-1) + D/2                  0 to D-1
h\ :sub:`k` = A\ :sub:`k`\ [n\ :sub:`k`]                                         -128 to 127 (8)
e = (v\ :sub:`0` h\ :sub:`0` + v\ :sub:`1` h\ :sub:`1`) >>> O_SHIFT              -127 to 128 (9)
y = clamp(b + e, -128, 127)                                                      -128 to 127 (8)
``dac_code`` lane j = y with bit 7 inverted                                      0x00 to 0xFF
===============================================================================  ======================

The SRAM word holds w\ :sub:`k0` in bits [6:0], w\ :sub:`k1` in bits [13:7]
and w\ :sub:`k2` in bits [20:14]. The DAC code is offset binary, so y = -128
gives 0x00, y = 0 gives 0x80 and y = 127 gives 0xFF.

2.3 Ring
--------

The ring input of lane j in slot t is the hidden state of lane j-1 in slot
t-3: g\ :sub:`0` = h\ :sub:`0` and g\ :sub:`1` = h\ :sub:`1` of that lane and
slot. Lane 0 takes lane 31, so the ring wraps from partition 7 to
partition 0. Slots are counted in core cycles, so slot t-3 is the slot that
entered the block three cycles before slot t.

The hidden state h\ :sub:`k` of a lane is zero in every bypassed slot and in
every slot that was in the pipeline when a core reset ended. A slot with
``smp_valid`` low still updates the hidden state (its samples are zero and its
ring input is live), so the ring keeps running through gaps in the sample
stream.

``ACT_DEPTH`` is a constant of the package ``dpd_pkg`` and may be 16, 32 or
64. It is 16, set at the first synthesis from the cell count of ``lane``
against the planned 26,000 cells (section 8.1).

2.4 Valid and bypass
--------------------

A slot with ``smp_valid`` low gives exactly 0x80 on all 32 codes. A bypassed
slot gives y = b on every lane, so its code is the offset-binary sample.

The bypass bit (``CONTROL.BYPASS``) is captured with the samples at the input
register, so all 32 lanes switch on the same slot and every slot is either
fully corrected or fully bypassed. A write to ``CONTROL`` takes effect for
the slots that enter the block after the write completes inside the core; the
exact slot depends on the phase of the two clocks.

Bypass is settled once ``CONTROL.BYPASS`` has been set for 13 consecutive core
cycles. A ``STATUS`` read directly after a write that sets a clear
``CONTROL.BYPASS`` therefore returns ``SETTLED`` = 0, because the write's own
handshake and the synchronizer together take less than 13 core cycles.
From then on every slot in the pipeline is bypassed, and the SRAM port is
free for configuration accesses.

3. Pipeline
===========

The latency from the input port to the DAC port is exactly 13 core cycles. A
slot captured at edge n is on ``dac_code`` after edge n+12, and the
testbench counts this as 13. The stages are listed in the following table.
No stage may be added or removed.

=====  =====  ===========  =====================================================
Stage  Level  Register     Job
=====  =====  ===========  =====================================================
1      top    T1 input     ``smp_data`` (zeroed for an invalid slot),
                           ``smp_valid`` and ``CONTROL.BYPASS``
2      top    T2 window    six window samples, valid and bypass of one
                           partition, placed beside it
3      lane   L1 window    ``win_*`` port register, drives the SRAM address
4      lane   L2 SRAM      SRAM read (the macro's output register)
5      lane   L3 capture   SRAM word captured in flops beside the macro
6      lane   L4 product   six feed-forward products w a, w b, w c
7      lane   L5 sum       s\ :sub:`0`, s\ :sub:`1`
8      lane   L6 ring in   g from ``ring_in`` or the lane to the west
9      lane   L7 pre       p\ :sub:`k` in carry-save form, two vectors per unit
10     lane   L8 hidden    carry-propagate add, clamp, table read, h\ :sub:`k`
11     lane   L9 product   v\ :sub:`0` h\ :sub:`0` and v\ :sub:`1` h\ :sub:`1`
12     lane   L10 out      y, zero for an invalid slot, ``code_out`` register
13     top    T3 output    bit 7 inverted, ``dac_code`` register
=====  =====  ===========  =====================================================

The hop from L8 of lane j-1 to L8 of lane j passes exactly three registers:
L8 of lane j-1, then L6 and L7 of lane j. Between partitions, the path from
L8 to L6 is a plain register-to-register path with only buffers between, and
has the whole of the L6 cycle.

L7 keeps p\ :sub:`k` in carry-save form because two 8 x 8 products, the
17-bit addend and the clamp do not fit one 889 ps cycle at the slow corner.
L8 does the carry-propagate add, the clamp and the table read.

The valid and bypass bits travel with their slot from T1 to L10. In a
bypassed slot L8 loads zero into h\ :sub:`k`, and L10 loads y = b. In an
invalid slot L10 loads zero, which T3 turns into 0x80.

4. Configuration
================

4.1 Register map
----------------

The AHB-Lite slave decodes ``HADDR[16:0]``. Bits [31:17] are decoded by the
interconnect and ignored here. Every register is one 32-bit word. The map is
given in the following table. Field layouts are in the interface description
(*Aubagne-DPD Interface*, section 3).

==========================  ========  ======  ===================================
Byte address                Name      Access  Held by
==========================  ========  ======  ===================================
0x0_0000                    STATUS    RO      fabric side, zero wait states
0x0_0004                    CONTROL   RW      core side, through the handshake
0x1_0000 to 0x1_FFFC        CONFIG    RW      core side, loads only in bypass
all other                   (none)    \-      ERROR response
==========================  ========  ======  ===================================

A CONFIG address is 0x1_0000 + 4 x (2048 p + 512 l + 64 t + i) for
partition p (0 to 7), lane l in the partition (0 to 3), target t and index i.
The lane number is j = 4p + l. The targets are listed in the following table.
An index outside a target's range, or a target of 5 to 7, is unmapped.

======  =====================  ========  ========  ===================================
Target  Contents               Index     Bits      Word layout
======  =====================  ========  ========  ===================================
0       SRAM 0 (unit 0)        0 to 63   21        {w\ :sub:`02`, w\ :sub:`01`,
                                                   w\ :sub:`00`}, region i
1       SRAM 1 (unit 1)        0 to 63   21        {w\ :sub:`12`, w\ :sub:`11`,
                                                   w\ :sub:`10`}, region i
2       A\ :sub:`0`            0 to D-1  8         entry i
3       A\ :sub:`1`            0 to D-1  8         entry i
4       weights                0 to 5    8         u\ :sub:`00`, u\ :sub:`01`,
                                                   u\ :sub:`10`, u\ :sub:`11`,
                                                   v\ :sub:`0`, v\ :sub:`1`
======  =====================  ========  ========  ===================================

4.2 Access rules
----------------

Only 32-bit transfers to word addresses are supported. A transfer with
``HSIZE`` other than 0b010, with ``HADDR[1:0]`` not zero, or to an unmapped
address gets an ERROR response from the fabric side and changes nothing.
``HBURST`` and ``HPROT`` are ignored, so a burst is taken as a sequence of
single transfers. IDLE and BUSY transfers get a zero-wait OKAY.

A write stores the low bits of ``HWDATA`` that the target holds and ignores
the rest. A read returns the target's bits and zero above them.

``STATUS`` is held on the fabric side and can always be read, in a core reset
too. ``CONTROL`` and CONFIG are held by a configuration engine on the core
clock, reached through a four-phase handshake (section 4.3). The slave holds
``HREADYOUT`` low until the handshake completes, so accesses complete strictly
in order.

A CONFIG access (a load or a read-back) is executed only in bypass:

- with ``CONTROL.BYPASS`` set and settled, it is executed at once
- with ``CONTROL.BYPASS`` set but not yet settled, it is held in the engine
  until bypass settles, and then executed
- with ``CONTROL.BYPASS`` clear, it completes with ERROR and changes nothing.

A write to ``CONTROL`` followed at once by a load therefore always gets OKAY,
whatever the phase of the two clocks.

4.3 Handshake between the clocks
--------------------------------

The slave and the engine exchange a request (``req``, fabric to core), an
acknowledge (``ack``, core to fabric) and a busy flag (``busy``, core to
fabric). Each is synchronized by two flops in the receiving clock. Address,
write flag and write data are held in fabric registers that change only when
a new handshake starts. Read data and the error flag are held in core
registers that change only while ``ack`` is low. Both are therefore stable
when the other side reads them (a qualified crossing).

One access runs as follows:

1. The slave starts a handshake only when it sees ``ack`` low, ``busy`` low
   and the core out of reset. It loads the address, write flag and data
   registers and then raises ``req``.
2. The engine sees ``req`` high, raises ``busy``, executes the access and
   raises ``ack``.
3. The slave sees ``ack`` high, completes the AHB transfer with OKAY or ERROR
   and lowers ``req``.
4. The engine sees ``req`` low and lowers ``ack`` and ``busy`` together.

``busy`` covers an access that the engine has taken but not yet
acknowledged, so the slave never takes the acknowledge of an earlier access
for that of a new one, even after a fabric reset (section 5.3).

The engine drives a configuration bus to the partitions with its own
``cfg_valid``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` registers for
each partition, placed beside it. Only the addressed partition's registers
load, so the others keep their last access. Each partition drives
``cfg_rdata`` to zero unless it is answering a read, and the top combines
them by OR. The partition timing is given in *Aubagne-DPD Interface*,
section 6.2.

5. Clocks, resets and test
==========================

5.1 Clocks
----------

The clocks are listed in the following table. They are asynchronous to each
other.

========  ======  =========  ===============================================
Clock     Port    Period     Domain
========  ======  =========  ===============================================
``clk``   clk     889 ps     datapath, partitions, configuration engine
``HCLK``  HCLK    2.0 ns     AHB-Lite slave and ``STATUS``
========  ======  =========  ===============================================

The rules and minimum lengths of sections 2.4, 4 and 5, and the wait states
of *Aubagne-DPD Interface*, section 4.1, hold at these periods. Both clocks
run at 100 MHz (10 ns) in scan shift.

5.2 Core reset
--------------

``rst_n`` is asynchronous and active low. A two-flop synchronizer in
``clk`` asserts the core reset at once and releases it on the second ``clk``
edge after ``rst_n`` rises. All other flops use a synchronous reset, because
ASAP7 scan flops have no asynchronous reset. Only control state is reset, so
the SRAMs, tables and weights keep their contents through any reset.

A core reset alone sets ``CONTROL.BYPASS``, clears the settled count, clears
every valid bit of the pipeline, sets every bypass bit of the pipeline and
clears the hidden state. The core reset reaches each partition through one
register in the top and the partition's port register. The codes around a
core reset are given in *Aubagne-DPD Interface*, section 2.

The slave sees the core reset through a two-flop synchronizer into ``HCLK``.
While it sees it, every ``CONTROL`` or CONFIG access gets ERROR, and a
pending one is ended with ERROR. Such an ended access may or may not have
taken effect. An access that starts while the slave sees the core in reset is
answered at once and has no effect. After its reset the engine ignores
``req`` until it has seen it low, so a stale request is never executed.

The minimum length of ``rst_n`` low is 12 ``clk`` cycles (10.7 ns). This
spans five ``HCLK`` cycles, so the slave's synchronizer always sees the core
reset.

5.3 Fabric reset
----------------

``HRESETn`` is the synchronous, active-low reset of the ``HCLK`` flops, used as
it arrives. AHB-Lite releases it on an ``HCLK`` edge and a manager may start a
transfer in the next cycle, which the slave accepts. The synchronizers in
``HCLK`` are not reset, so they track the core side during a fabric reset.

A fabric reset alone leaves the datapath and every core-side register,
``CONTROL.BYPASS`` included, unchanged. The slave drops ``req`` and forgets
a pending access. An access that the engine has already taken completes, and
its response is discarded. The core side takes no copy of ``HRESETn``.

The minimum length of ``HRESETn`` low is 5 ``HCLK`` cycles (10 ns). A request
that was high when the reset began is seen by the engine within three ``clk``
cycles, and its ``busy`` reaches the slave's synchronizer within three
``HCLK`` cycles, so at the end of the reset the slave sees ``busy`` high for
any access that the engine has taken.

5.4 Both resets
---------------

With both resets asserted together, each side behaves as above. The minimum
lengths are those of each reset alone.

5.5 Scan
--------

The design has full scan with separate chains for ``clk`` and ``HCLK`` flops
and no lockup latches. Clock gates are ASAP7 integrated clock gates (ICGx*),
with their test enable on ``scan_en``. Synchronizers are left out of the
chains, and no chain ends on a synchronizer's first stage. With
``test_mode`` high the core reset synchronizer is bypassed, so ``rst_n``
drives the core reset directly.

Each ``lane`` partition has two chains (``scan_in[1:0]``, ``scan_out[1:0]``).
The top has 18 chains. Chains 0 to 15 are the partitions' (partition p, chain
c on top chain 2p + c), chain 16 holds the top's ``clk`` flops and chain 17
its ``HCLK`` flops. The RTL carries the scan ports with every chain output of
its own level tied low, and the flow stitches each level's chains by placed
location after global placement. The chain lengths, as stitched in runs L10
and T05, are listed in the following table.

====================  ========  =====
Chain                 Clock     Flops
====================  ========  =====
``lane`` chain 0      ``clk``   1,914
``lane`` chain 1      ``clk``   1,913
top chain 16          ``clk``   1,290
top chain 17          ``HCLK``  82
====================  ========  =====

6. Floorplan
============

6.1 Top
-------

The die is a 2:1 rectangle with no pad ring. The partitions stand in two
rows of four. The north row holds partitions 0 to 3 from west to east,
placed R0. The south row holds partitions 4 to 7 from east to west, placed
R180, so its ring runs east to west and its south edge faces the centre
channel. Every hop then joins neighbours: across a 4 um channel inside a
row, or about one partition height along the west margin (7 to 0) and the
east margin (3 to 4).

The margins and channels are listed in the following table.

=====================  ======  ==================================================
Region                 Width   Contents
=====================  ======  ==================================================
north margin           12 um   T2 banks and window wiring of the north row
centre channel         12 um   clock branches, configuration bus, codes to the
                               east
south margin           12 um   T2 banks of the south row, AHB-Lite block, clock
                               entry
west margin            12 um   T1 registers, wrap from partition 7 to 0
east margin            12 um   T3 registers, hop from partition 3 to 4
channels in a row      4 um    ring hop between neighbours
=====================  ======  ==================================================

Samples enter on the west edge and DAC codes leave on the east edge. AHB-Lite,
test, ``rst_n`` and the clock pins are on the south edge, with ``clk`` at its
centre.

6.2 Partition
-------------

Inside ``lane`` the four lanes are vertical strips in ring order, lane 0 at
the west of the unrotated view. Window samples enter at the north edge and
flow south through the SRAM pair, the arithmetic and the tables to
``code_out`` on the south edge. The eight SRAMs form one row near the north
edge. The two SRAMs of a lane stand either side of the centre of its strip,
with their pin edges facing each other across a 6 um channel that holds the
address and capture registers. ``ring_in`` is on the west edge and
``ring_out`` on the east edge. Clock, reset, configuration and test pins are
on the south edge, with ``clk`` at its centre.

The partition outline is set from its measured cell and macro area at 53%
utilization, and its aspect then makes the die exactly 2:1. With four
partition widths W, three 4 um channels and two 12 um margins across, and two
partition heights H, one 12 um channel and two 12 um margins down:

    4 W + 36 = 2 (2 H + 36)

so H = W - 9 um. The die is (4 W + 36) x (2 W + 18) um, with its height
rounded up to whole 0.27 um rows and its width twice the height. The rows of
partitions are centred, so the rounding widens only the outer margins.

6.3 Layers
----------

``lane`` routes signals on M2 to M6 and has its supply pins on M6. M1 holds
only the cells' own pins and the rails. The top routes signals on M2 to M7,
and M7 crosses the partitions north to south. M8 and M9 carry the top power
mesh, joined to each partition's M6 pins through M7. Supply reaches the die
through M9 bumps at about 50 um per rail.

6.4 Power
---------

The block has one supply net, ``VDD``, and one ground net, ``VSS``. The
supply pins of ``lane`` are its M6 straps, 17 for each net, and those of the
top are its M9 straps, 83 for each net. The straps that the two grids build
are listed in the following table. The pitch is that of one net, and the
``VSS`` strap of each pair lies west or south of its ``VDD`` strap.

=====  ======  ==========  ========  ========  ===========================================
Level  Layer   Direction   Width     Pitch     Use
=====  ======  ==========  ========  ========  ===========================================
lane   M1, M2  horizontal  0.018 um  0.54 um   cell rails
lane   M5      vertical    0.120 um  2.70 um   core straps, a pair in every channel
                                               between SRAMs
lane   M5      vertical    0.120 um  1.08 um   four pairs over each SRAM, onto its M4 bars
lane   M6      horizontal  0.288 um  5.40 um   supply pins
top    M1, M2  horizontal  0.018 um  0.54 um   cell rails of the margins and channels
top    M5      vertical    0.120 um  5.40 um   margins and channels, stopping at the
                                               partition halos
top    M6      horizontal  0.288 um  5.40 um   margins and channels, stopping at the
                                               partition halos
top    M7      vertical    0.544 um  5.40 um   across the partitions, onto their M6 pins
top    M8      horizontal  1.6 um    5.40 um   mesh
top    M9      vertical    1.6 um    5.40 um   mesh and supply pins, under the bumps
=====  ======  ==========  ========  ========  ===========================================

M7 is kept at 0.544 um because the ASAP7 rules allow M7 no wider than
0.64 um. A partition is fed only through its M6 supply pins, by the top's M7
straps that cross it north to south. The top's own M5 and M6 straps stop at
a halo around each partition, 2.0 um at the sides and 0.5 um at the north
and south edges.

Supply enters the die through M9 bumps with square pads 16 um on a side.
Each rail has its own 50 um grid, and the ``VSS`` grid is offset 25 um east
of the ``VDD`` grid, so every row alternates ``VDD`` and ``VSS`` pads. Every
pad that lies wholly on the die is used. With the partition abstract of run
L10 (103.194 x 94.194 um) the die is 449.28 x 224.64 um, and the bumps are as
listed in the following table (i and j count from zero). The middle row lies
on the horizontal centre line of the die.

=======  ======================  =======================  ====  ==========  ===========
Net      Pad centre x (um)       Pad centre y (um)        Pads  Straps fed  Feed points
=======  ======================  =======================  ====  ==========  ===========
``VDD``  12.5 + 50i, i = 0 to 8  12.32 + 50j, j = 0 to 4  45    110         990
``VSS``  37.5 + 50i, i = 0 to 8  12.32 + 50j, j = 0 to 4  45    120         1,080
=======  ======================  =======================  ====  ==========  ===========

The M9 strap centres are at x = 2.432 + 5.4k um for ``VSS`` and
x = 5.132 + 5.4k um for ``VDD`` (k = 0 to 82). Each pad feeds the M9 straps
of its own net that lie wholly under it, two or three of them. Sign-off feeds
every such strap at nine points 2 um apart along it, from the south edge of
the pad to its north edge. These points are written into the top's sign-off
configuration by ``scripts/power_sources.py`` from the power grid script and
the die outline.

The static drop of at most 3% per rail (section 7.3) is shared out as 1.0%
inside ``lane`` and 2.0% in the top. The two shares add, because the
partition's supply pins sit at the top's drop. The sign-off of ``lane`` feeds
it at every M6 supply pin. The sign-off of the top feeds it at the bump points
and draws each partition's current at its M6 pins, so the top's drop peaks at
the partitions' centres and most of it is in M7 and its vias.

7. Clocking and budgets
=======================

7.1 Clock tree
--------------

``clk`` enters at the centre of the south edge. Each partition clock pin sits
at the centre of its south edge in the unrotated view, so the eight pins face
the centre channel. The top tree is an H-tree with its trunk in the middle
vertical channel of the south row, branching along the centre channel to the
eight partition pins. Top flops hang off the same tree, delayed to match the
partitions' internal insertion. SRAM clock pins are balanced with the flops
inside ``lane``.

The clock budgets are given in the following table.

=================================  ========  =================================
Quantity                           Limit     Split
=================================  ========  =================================
insertion, ``clk`` port to any     595 ps    300 ps top tree to partition pins,
flop or SRAM clock pin                       250 ps inside ``lane``
skew, whole core domain            100 ps    20 ps between partition pins
=================================  ========  =================================

The top's registers hang in banks, each behind a tap of the H-tree. Every
bank except T1 is aimed at the mean late arrival of the partitions'
registers: the arrival at the partition clock pins plus the partition's own
insertion, which the partition's view step measures with the top's 35 ps
clock slew at the pin (167.1 ps at SS, run L10). The tree is balanced on the
placement estimate once it is built, again on the global route, and last on
the extracted layout of the routed top, each time by delay stages ahead of
a bank's tap or ahead of a column's two partition pins. The last balance is
needed because the global route's estimate puts the banks' own trees about
17 ps later than extraction does. In run C08 every bank lies within 9.7 ps
below and 14.4 ps above its aim, the columns' mean of 420.2 ps at SS, and
the T2 banks within 9.7 ps below and 13.4 ps above it.

The T1 banks are aimed 25 ps ahead of the other banks. The sample inputs count
from the mean arrival of the top's registers, and with T1 on the mean each
of the 274 inputs needed about four hold buffers at FF, most of them to
cover the 5% derate on both clock paths. The lead also adds to the setup
slack of the long paths from T1 to the T2 banks, and T1 stays inside the
44.45 ps port skew limit. In run C08 the T1 north bank stands 24.5 ps and
the T1 south bank 33.9 ps ahead of the columns' mean, and the port skew is
31.1 ps. No other bank has a designed lead.

7.2 Port budgets
----------------

Every port delay counts from the mean clock arrival at the registers that the
port serves. The chip's clock distribution must deliver the launch clock of
the sample source and the capture clock of the DAC at that mean arrival, so
the insertion delay of this block's tree is outside the port budget (see
*Aubagne-DPD Integration Notes*, section 2). The top budgets are listed in
the following table.

=============  =========  =========  ==========================================
Port           Input      Output     Note
=============  =========  =========  ==========================================
``smp_*``      400 ps     \-         from the source's launch
``dac_code``   \-         580 ps     65% of the period, for the route to the DAC
``H*``         1.0 ns     1.0 ns     against ``HCLK``
=============  =========  =========  ==========================================

The ``lane`` port budgets split each path between partitions, and between a
T2 or T3 register and a partition, as follows: 25% of the period to the
sending register-to-pin path, 25% to the receiving pin-to-register path and
50% to the top's wiring and clock-pin skew. Each share is net of its own
level's setup uncertainty and derate. At 889 ps this gives a ``lane``
output delay and input delay of 667 ps each (889 - 222), taken against the
mean clock arrival inside ``lane``. The minimum input delay is 0 ps, so a
partition holds against its closest neighbour across a 4 um channel.

7.3 Other targets
-----------------

The remaining targets, at SS 0.63 V 100 C with 5% OCV and hold also at FF,
are: setup uncertainty 27 ps, hold uncertainty 8 ps, ``lane`` utilization
53%, top channels at most 12 um wide, hold buffers under 10% of cell area,
SLVT at most 25% of cells at each level, and static IR drop at most 3% per
rail, shared as 1.0% in ``lane`` and 2.0% in the top with each SRAM at
0.8 mW.

The kit's SRAM (``fakeram7_64x21``) has a typical Liberty view only and no
layout. The partition's constraints therefore derate its delays by 10% in
place of 5% at both corners, and every power or drop figure that contains
the SRAMs is an estimate. The sign-off of ``lane`` adds the 0.8 mW to the 3.18 mW that the
Liberty view gives for each SRAM at the workload, so it judges the
partition's drop at 3.98 mW an SRAM, 48.6 mW a partition (run L10). The
sign-off of the top takes each partition at 23.2 mW, its power with each
SRAM at 0.8 mW alone.

8. Sizes
========

8.1 Cell counts
---------------

At ``ACT_DEPTH`` 16, the smallest accepted depth, ``lane`` has 31,571 cells
after synthesis and 32,411 placed, against the 26,000 planned. The top's own
logic has 4,140 cells after synthesis and 8,066 placed, against 12,000
planned. The block places 8 x 32,411 + 8,066 = 267,354 cells besides its 64
SRAM macros, which is 47,354 cells (21.5%) over the estimate of 220,000. All
of the excess lies in the partition, 6,411 cells over plan in each of its
eight copies, while the top's own logic stays 3,934 cells under plan.

The figures are those of run C08 (``lane`` equal to run L10), read
from their synthesized and final netlists by ``scripts/cell_breakdown.py``,
which also splits every unit by cell class. SRAM macros, partitions and the
tap, fill and decap cells are not counted. Logic is counted with the unit
whose registers it feeds. The first synthesis of each level and the choice
of ``ACT_DEPTH`` are recorded in the run log (*Aubagne-DPD Runs*).

The cells of ``lane`` are listed by unit in the following table.

==============================  ===========  ======
Unit                            Synthesized  Placed
==============================  ===========  ======
L1 window                       96           349
valid, bypass and reset         154          160
L2, L3 SRAM read and capture    832          926
L4 feed-forward products        7,552        7,198
L5 feed-forward sums            3,437        3,243
L6 ring input                   624          705
L7 pre-activation               6,447        6,315
L8 hidden state and table read  3,140        2,991
L9 output products              2,878        2,730
L10 output                      1,509        1,496
own sample, L4 to L9            360          368
activation tables               2,176        2,179
weights u, v                    408          410
configuration                   1,955        2,055
clock tree                      0            379
scan and test                   3            907
total                           31,571       32,411
==============================  ===========  ======

The top's own cells are listed by unit in the following table.

==============================  ===========  ======
Unit                            Synthesized  Placed
==============================  ===========  ======
T1 input                        850          1,911
T2 window banks                 774          1,802
T3 output                       544          1,241
AHB-Lite slave                  349          469
configuration engine            1,593        1,827
synchronizers and resets        28           55
ring between partitions         0            1
clock tree                      0            508
scan and test                   2            252
total                           4,140        8,066
==============================  ===========  ======

In ``lane`` the arithmetic of L4, L5, L7 and L9 holds 19,486 of the placed
cells, 17,251 of them in carry-save rows, and every flop maps to a type with
only a QN output (DFFHQN, then SDFH) because DFFHQx4 has no scan twin, which
costs 2,604 output inverters. Placement adds 840 cells to ``lane``, as 1,163
hold buffers (718 of them on scan paths), 958 repair buffers, 379 clock
buffers and 179 more tie cells outweigh the 1,839 synthesis buffers that it
removes. The top nearly doubles in placement, chiefly through 1,639 repair
buffers on the window and code wires, 809 hold buffers at the sample inputs
and 508 clock buffers.
