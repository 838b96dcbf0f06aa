==========================================
Aubagne-DPD Interface
==========================================

1. Top-level ports
==================

The ports of ``dpd`` are listed in the following table. Every input except
``rst_n``, ``test_mode`` and ``scan_en`` is timed against its clock.
``test_mode`` and ``scan_en`` are constant in each mode. Scan chains 0 to 16
belong to ``clk`` and scan chain 17 to ``HCLK``. Bit 0 of every bus is its
least significant bit.

==================  =====  =====  ======  ==========================================
Port                Dir    Width  Clock   Function
==================  =====  =====  ======  ==========================================
``clk``             in     1      \-      core clock, 889 ps
``rst_n``           in     1      async   core reset, active low (section 5)
``smp_data``        in     272    clk     34 samples, sample k at [8k+7:8k]
``smp_valid``       in     1      clk     the slot on ``smp_data`` is valid
``dac_code``        out    256    clk     32 codes, lane j at [8j+7:8j]
``HCLK``            in     1      \-      fabric clock, 2.0 ns
``HRESETn``         in     1      HCLK    fabric reset, synchronous, active low
``HSEL``            in     1      HCLK    AHB-Lite slave select
``HADDR``           in     32     HCLK    address
``HTRANS``          in     2      HCLK    transfer type
``HWRITE``          in     1      HCLK    write
``HSIZE``           in     3      HCLK    transfer size, only 0b010 accepted
``HBURST``          in     3      HCLK    ignored
``HPROT``           in     4      HCLK    ignored
``HWDATA``          in     32     HCLK    write data
``HREADY``          in     1      HCLK    bus ready
``HRDATA``          out    32     HCLK    read data
``HREADYOUT``       out    1      HCLK    slave ready
``HRESP``           out    1      HCLK    0 OKAY, 1 ERROR
``test_mode``       in     1      \-      1 in every test mode, 0 in function
``scan_en``         in     1      \-      scan shift enable
``scan_in``         in     18     both    scan chain inputs, bit c for chain c
``scan_out``        out    18     both    scan chain outputs, bit c for chain c
==================  =====  =====  ======  ==========================================

In the functional mode ``test_mode`` and ``scan_en`` are low and ``scan_out``
carries no function.

2. Sample and code timing
=========================

The block takes one slot every ``clk`` cycle with no stall. A slot on
``smp_data`` and ``smp_valid`` at rising edge n gives its 32 codes on
``dac_code`` from edge n+12 until edge n+13, which the testbench counts as a
latency of 13 cycles.

For lane j, the code is that of section 2.2 of *Aubagne-DPD Transmit
Predistorter*. An invalid slot gives 0x80 on every lane, a bypassed slot the
sample b with bit 7 inverted.

From the fifth ``clk`` edge after ``rst_n`` falls every code is 0x80. At the
first four edges each code is its slot's code or 0x80. The core leaves reset
on the second ``clk`` edge after ``rst_n`` rises (section 5.2 of
*Aubagne-DPD Transmit Predistorter*). The first slot processed after a core
reset is the one captured at the first ``clk`` edge after the core leaves
reset. Every code is 0x80 until that slot's codes appear.

3. Registers
============

The register fields are listed in the following table. Bits not listed read
as zero and ignore writes.

==========  =======  ===================  =======  ================================
Register    Bits     Field                Reset    Function
==========  =======  ===================  =======  ================================
STATUS      0        CORE_RESET           \-       the core is in reset, as seen
                                                   through a synchronizer
STATUS      1        SETTLED              \-       bypass is set and settled, as
                                                   seen through a synchronizer
STATUS      15:8     DEPTH                D        ``ACT_DEPTH``, constant
CONTROL     0        BYPASS               1        bypass the correction
CONFIG      20:0     (section 4.1 of the  \-       SRAM words, table entries and
                     specification)                weights, not reset
==========  =======  ===================  =======  ================================

``STATUS`` has no reset value of its own. It shows the core side's state two
or three ``HCLK`` cycles late. ``CONTROL.BYPASS`` is set by a core reset only.

4. AHB-Lite transfers
=====================

4.1 Responses
-------------

The slave takes an address phase when ``HSEL``, ``HREADY`` and ``HTRANS[1]``
are high. The responses are given in the following table, for the data phase
of each kind of transfer.

==================================  ===========================  ==============
Transfer                            Wait states                  Response
==================================  ===========================  ==============
IDLE or BUSY, or ``HSEL`` low       0                            OKAY
``STATUS`` read                     0                            OKAY
``STATUS`` write                    0                            OKAY, ignored
wrong size, unaligned or unmapped   1                            ERROR
``CONTROL`` or CONFIG, core in      1 or more                    ERROR
reset
``CONTROL`` access                  handshake                    OKAY
CONFIG access, bypass set           handshake, plus the wait     OKAY
                                    until bypass settles
CONFIG access, bypass clear         handshake                    ERROR
==================================  ===========================  ==============

An ERROR response takes two cycles: ``HREADYOUT`` low with ``HRESP`` high,
then ``HREADYOUT`` high with ``HRESP`` high. ``HRDATA`` is valid in the last
cycle of an OKAY read and zero otherwise.

A handshake passes two synchronizers in each direction, so its wait states
depend on the phase of the clocks. At the periods of section 5.1 of
*Aubagne-DPD Transmit Predistorter*, an isolated ``CONTROL`` access takes 6
or 7 wait states and a CONFIG access in settled bypass 9. A transfer that
finds the previous handshake still closing waits for it, so a burst of accesses
completes in order, one at a time.

4.2 Outcomes of colliding requests
----------------------------------

The outcome wherever two requests meet on one address or resource is given
in the following table.

=============================================  ================================================
Case                                           Outcome
=============================================  ================================================
write then read of one address, back to back   the read returns the written value
write to ``CONTROL`` setting bypass, then a    the load is held until bypass settles and gets
load at once                                   OKAY, whatever the phase of the clocks
load with bypass clear                         ERROR, nothing changes
write to ``CONTROL`` clearing bypass           later loads get ERROR; the slots that enter
                                               after the write are corrected
SRAM port: a load and the functional read      only meet in settled bypass, where the
                                               functional read is unused; the load wins
table or weight write and the datapath read    only meet in settled bypass, where the hidden
                                               state and correction are forced to zero
core reset during a ``CONTROL`` or CONFIG      ERROR once the slave sees the reset. An access
access                                         that completes before then ends OKAY and has
                                               taken effect. An access ended with ERROR may
                                               or may not have taken effect, and no later
                                               access is affected.
access in the first ``HCLK`` cycle after a     ERROR until the slave sees the core out of
core reset ends                                reset, then normal
fabric reset during an access                  the access is dropped by the slave; if the
                                               engine took it, it completes and its response
                                               is discarded
access in the first ``HCLK`` cycle after a     accepted; it waits until any access left over
fabric reset ends                              from before the reset has completed, then runs
=============================================  ================================================

5. Resets
=========

The reset rules are given in section 5 of *Aubagne-DPD Transmit
Predistorter*. The minimum lengths are listed again here.

===========  ==========================================  =======================
Reset        Minimum low                                 Release
===========  ==========================================  =======================
``rst_n``    12 ``clk`` cycles (10.7 ns, five ``HCLK``    asynchronous
             cycles)
``HRESETn``  5 ``HCLK`` cycles (10 ns)                     on an ``HCLK`` edge
===========  ==========================================  =======================

From the first ``HCLK`` edge at which ``HRESETn`` is low until the edge that
releases it, the slave drives ``HREADYOUT`` high, ``HRESP`` low (OKAY) and
``HRDATA`` zero.

6. Partition ports
==================

6.1 Ports
---------

The ports of ``lane`` are listed in the following table, for the unrotated
view. Every port except ``test_mode`` and ``scan_en`` is timed against
``clk``. Samples m of the window (m = 0 to 5) are the top's samples 4p + m
for partition p.

==================  =====  =====  =====  ===========================================
Port                Dir    Width  Edge   Function
==================  =====  =====  =====  ===========================================
``win_data``        in     48     north  window sample m at [8m+7:8m], zero
                                         in an invalid slot
``win_valid``       in     1      north  the window's slot is valid
``win_bypass``      in     1      north  the window's slot is bypassed
``ring_in``         in     16     west   h\ :sub:`0` at [7:0], h\ :sub:`1` at
                                         [15:8] of the lane to the west
``ring_out``        out    16     east   h\ :sub:`0` at [7:0], h\ :sub:`1` at
                                         [15:8] of lane 3
``code_out``        out    32     south  y of lane l at [8l+7:8l], two's
                                         complement
``clk``             in     1      south  core clock
``rst_n``           in     1      south  synchronized core reset, synchronous
``cfg_valid``       in     1      south  an access to this partition
``cfg_write``       in     1      south  the access is a write
``cfg_addr``        in     11     south  {lane[1:0], target[2:0], index[5:0]}
``cfg_wdata``       in     21     south  write data
``cfg_rdata``       out    21     south  read data, zero unless answering
``test_mode``       in     1      south  test mode
``scan_en``         in     1      south  scan shift enable
``scan_in``         in     2      south  scan chain inputs
``scan_out``        out    2      south  scan chain outputs
==================  =====  =====  =====  ===========================================

6.2 Configuration bus timing
----------------------------

The partition captures ``cfg_valid``, ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` at edge e. A write changes its target at edge e+1. A read
returns its data on ``cfg_rdata`` from edge e+2 until edge e+3.
``cfg_rdata`` is zero in every other cycle, so the top can combine the eight
partitions by OR. One access can be taken every cycle, and reads are answered
in order.

A CONFIG access drives the SRAM port in place of the window's address, so it
must come only in settled bypass. A write to an unmapped target or index
changes nothing, and a read of one returns zero.

6.3 Pipeline timing
-------------------

A window captured at edge e gives its codes on ``code_out`` from edge e+9
until edge e+10, and the hidden state of that slot leaves on ``ring_out``
from edge e+7. A value on ``ring_in`` captured at edge e is used by the
slot whose window was captured at edge e-5 (section 2.3 of *Aubagne-DPD
Transmit Predistorter*).

``rst_n`` is captured in a port register. With ``rst_n`` low at edge e, the
partition clears its valid bits, sets its bypass bits and clears its hidden
state at edge e+1, and also clears ``code_out`` at that edge. It keeps them
so while ``rst_n`` stays low. A configuration access captured while ``rst_n``
is low may or may not take effect, and a read of it returns zero.
