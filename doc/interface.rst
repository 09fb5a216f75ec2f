.. ============================================================================
.. interface.rst  Ports, records, registers and reset behaviour
.. ============================================================================

=========================================
Linlithgow-BF Port and Register Interface
=========================================

-------
1 Ports
-------

``linlithgow_bf`` has one parameter, ``INTERPOLATORS``, which the RTL sets to 1 and which may take the values 1 to
4, and the ports below, in this order. Inputs are sampled on the rising edge of the clock given, and outputs change
only after that edge. In this document "edge n" is a rising edge of the named clock, counted from a reference that
each rule gives.

====================  ===  =====  ============  =========================================================
Port                  Dir  Width  Clock         Function
====================  ===  =====  ============  =========================================================
``clk_core``          in   1                    datapath clock, 120 MHz
``clk_cfg``           in   1                    register port clock, 25 MHz, asynchronous to ``clk_core``
``rst_core_n``        in   1      async         ``clk_core`` domain reset, active low
``rst_cfg_n``         in   1      async         ``clk_cfg`` domain reset, active low
``spec_valid``        in   1      ``clk_core``  beat valid, with no ready
``spec_chirp_start``  in   1      ``clk_core``  first beat of a chirp
``spec_pixel``        in   3      ``clk_core``  pixel of the beat
``spec_bin``          in   6      ``clk_core``  bin group g of the beat
``spec_data``         in   256    ``clk_core``  eight complex bins 8g to 8g+7
``det_valid``         out  1      ``clk_core``  record valid
``det_ready``         in   1      ``clk_core``  record accepted
``det_data``          out  48     ``clk_core``  detection record
``cfg_req``           in   1      ``clk_cfg``   request, held until ``cfg_ack``
``cfg_write``         in   1      ``clk_cfg``   1 for a write, 0 for a read
``cfg_addr``          in   4      ``clk_cfg``   word address
``cfg_wdata``         in   32     ``clk_cfg``   write data
``cfg_ack``           out  1      ``clk_cfg``   acknowledge, one cycle
``cfg_rdata``         out  32     ``clk_cfg``   read data, valid with ``cfg_ack``
``scan_en``           in   1                    scan shift enable
``test_mode``         in   1                    reset synchronizer bypass for test
``scan_in``           in   9                    chains 0 to 7 in ``clk_core``, chain 8 in ``clk_cfg``
``scan_out``          out  9                    chain outputs
====================  ===  =====  ============  =========================================================

In operation ``scan_en`` and ``test_mode`` are held at 0. The scan chains exist only in the netlist, so in RTL
``scan_out`` is 0 and ``scan_in`` is unused.

---------------
2 Spectra input
---------------

2.1 Beats
~~~~~~~~~

A beat is a ``clk_core`` cycle with ``spec_valid`` high. The block has no ready signal and does not stall the range
FFT. In a cycle with ``spec_valid`` low the other ``spec_*`` inputs are ignored. A beat of pixel p and bin group g
carries bin 8g+j in lane j (``spec_data[32j+31:32j]``), with I in the low 16 bits and Q in the high 16 bits of the
lane, both two's complement. The position of a beat is 64p + g.

2.2 Frames
~~~~~~~~~~

A frame is 512 beats at positions 0 to 511 in order, that is pixel 0 to 7 and within a pixel bin group 0 to 63.
Cycles without a beat may fall anywhere between them. The block tracks frames by the rules below, applied to each
beat in turn. A beat with ``spec_chirp_start`` high is a chirp-start beat.

1. Outside a frame, a chirp-start beat at position 0 while ENABLE is 1 begins a frame and is stored as its beat 0.
2. Outside a frame, a chirp-start beat at another position while ENABLE is 1 counts one frame drop and begins no
   frame.
3. Outside a frame, any other beat is ignored and counts nothing.
4. Inside a frame that has stored c beats, a beat that is not a chirp-start beat and has position c is stored as
   beat c. Beat 511 completes the frame.
5. Inside a frame, a beat that is not a chirp-start beat and has another position ends the frame with one frame
   drop and is itself ignored.
6. Inside a frame, a chirp-start beat ends the frame with one frame drop and is then judged by rules 1 to 3,
   except that rule 2 counts no second drop.

ENABLE is looked at only for chirp-start beats, and a beat sampled at or after the edge A+1 of a CONTROL write
(section 5.1) sees the written value. Clearing ENABLE inside a frame therefore lets that frame complete. A frame
that ends with a drop gives no records. In the rules that follow, T is the ``clk_core`` edge that samples a
completed frame's beat 511.

2.3 Chirp tag
~~~~~~~~~~~~~

An 11-bit chirp counter counts every chirp-start beat, whatever the value of ENABLE and whether the beat begins a
frame, drops one or is ignored. It is cleared by the ``clk_core`` reset and wraps from 2047 to 0. A frame's tag is
the count before its own chirp-start beat, so the first chirp start after a reset carries tag 0, and a frame begun
after 100 chirp starts with ENABLE at 0 carries tag 100.

------------------
3 Detection output
------------------

3.1 Record
~~~~~~~~~~

A record is 48 bits wide and packed as follows.

=====  =============  =================================
Bits   Field          Format
=====  =============  =================================
8:0    range bin      unsigned, 5 to 506
17:9   beam position  unsigned 3.6, modulo 8 beams
36:18  magnitude      19-bit unsigned, of the peak cell
47:37  chirp tag      11-bit tag of the frame
=====  =============  =================================

3.2 Stream
~~~~~~~~~~

A record is transferred at a ``clk_core`` edge that samples both ``det_valid`` and ``det_ready`` high. Both
``det_valid`` and ``det_data`` come straight from an output register. Once ``det_valid`` is high it stays high, and
``det_data`` stays unchanged, until the record is transferred. ``det_ready`` may be held low for any time. It does
not stall the pipeline, so records that find no room in the FIFO are dropped (section 3.4).

3.3 Timing
~~~~~~~~~~

The records of a frame come from range bins 5 to 506 and leave in bin order, and within a bin in ascending beam
order. With the FIFO empty and ``det_ready`` high, the first record of bin b is loaded into the output register at
edge T+25+b, so ``det_valid`` rises after that edge and the transfer is sampled at edge T+26+b. This is 22 cycles
after the bank read of the bin at edge T+3+b. Further records of the same bin follow on later edges by the rules of
section 3.4.

3.4 FIFO
~~~~~~~~

The FIFO holds a queue Q of up to 32 records behind the output register O, which drives ``det_valid`` and
``det_data``. Up to ``INTERPOLATORS`` records arrive at an edge, in slot order. At each ``clk_core`` edge the steps
below are taken in order, each from the state before the edge:

1. If O is valid and ``det_ready`` is high, O's record is transferred.
2. If O is then empty, it takes the head of Q, if Q was not empty.
3. The arriving records are appended to Q in slot order while room remains, where the room is 32 less the size of Q
   before the edge. A record leaving Q at the same edge gives no room. The other arriving records are dropped, and
   FIFO_DROPS is raised by their number.

An arriving record does not go straight into O, so it reaches O one edge after it enters Q at the earliest. The FIFO
level is the size of Q plus 1 when O is valid, from 0 to 33.

-----------
4 Registers
-----------

4.1 Register map
~~~~~~~~~~~~~~~~

The registers live in the ``clk_core`` domain and are reached through the register port (section 5). Each word is 32
bits wide. Unused bits read 0 and ignore writes. Writes to STATUS and to addresses 9 to 15 are ignored, and those
addresses read 0. Word 8 holds RANGE_START from release 1.2 on (section 4.4). In releases 1.0 and 1.1 it is unused like
words 9 to 15.

====  ===================  ======  =====  ====  =================================================
Word  Name                 Access  Reset  Bits  Function
====  ===================  ======  =====  ====  =================================================
0     CONTROL              RW      0      0     ENABLE, frames begin only while it is 1
1     CFAR_SCALE           RW      0x30   7:0   CFAR scale, unsigned 4.4
2     MAGNITUDE_THRESHOLD  RW      0      18:0  least magnitude of a detected cell
3     NOISE_FLOOR          RW      0      21:0  least value taken for the reference sum
4     PEAK_DROPS           RW      0      15:0  peaks beyond the interpolators
5     FIFO_DROPS           RW      0      15:0  records that found the FIFO full
6     FRAME_DROPS          RW      0      15:0  frames ended by a drop, and rule 2 of section 2.2
7     STATUS               RO      0      8:0   FIFO level and reader busy
8     RANGE_START          RW      0      8:0   least range bin that gives a record, release 1.2
====  ===================  ======  =====  ====  =================================================

The STATUS fields are listed below.

====  =====  ====================================================================================
Bits  Field  Meaning
====  =====  ====================================================================================
5:0   level  FIFO level of section 3.4, 0 to 33
8     busy   1 in the cycles between edges T+1 and T+513, while the reader requests bins 0 to 511
====  =====  ====================================================================================

4.2 Drop counters
~~~~~~~~~~~~~~~~~

PEAK_DROPS, FIFO_DROPS and FRAME_DROPS are 16-bit counters that saturate at 65535. A counter rises by the number of
its events at an edge, which for PEAK_DROPS and FIFO_DROPS can be more than one. FIFO_DROPS counts at the edge of the
drop (section 3.4), FRAME_DROPS at the second edge after the one that samples the beat causing the drop, and
PEAK_DROPS the drops of bin b at edge T+19+b. A write of any value clears it. A
read returns the count before the edge at which the access is performed.

4.3 Frame settings
~~~~~~~~~~~~~~~~~~

CFAR_SCALE, MAGNITUDE_THRESHOLD and NOISE_FLOOR are sampled for a frame in the cycle after edge T+1, its readout
start, and the whole frame is judged with those values. A later write applies from the next frame that completes.

4.4 Range start
~~~~~~~~~~~~~~~

Release 1.2 of both revisions adds RANGE_START at word 8, and release 2.0 keeps it, so that detections from the receive window and the housing
can be dropped before they take interpolator slots or FIFO room. A frame's CFAR results at range bins below its
RANGE_START give no peak. They take no interpolator slot, count no PEAK_DROPS and give no record. Results at bins
from RANGE_START up are judged as before. Because records come only from bins 5 to 506, values 0 to 5 change nothing
and a value from 507 to 511 leaves every frame without records.

RANGE_START is sampled for a frame at edge T+11, at which the frame's bin 0 enters the CFAR window, and the whole
frame is judged with that value. A write performed at edge A+1 up to T+8 applies to the frame, and one at T+14 or
later applies from the next frame. For a write at edges T+9 to T+13 the order is free, and the frame is judged with
either value. With frames back to back, a frame's last tested bin (506) is judged with its own frame's value, even
though the next frame samples at the edge that completes that bin.

The core reset clears RANGE_START like the other configuration registers. The register port reset does not touch
it. Software tells releases 1.2 and later from earlier releases by writing a nonzero value to word 8 and reading it
back: they return the value's bits 8:0, and releases 1.0 and 1.1 return 0. Record format, latency and throughput
are the same in all releases.

-------------------------
5 Register port handshake
-------------------------

5.1 Access
~~~~~~~~~~

The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and holds all four unchanged until
it samples ``cfg_ack`` high. ``cfg_ack`` is high for one ``clk_cfg`` cycle per access. ``cfg_rdata`` holds the read
data in that cycle for a read and is 0 in all other cycles. The block takes the request at the first ``clk_cfg``
edge, C0, at which ``cfg_req`` is high and the bridge is idle. An access then runs as follows, with ``clk_core`` at
120 MHz, or at 135 MHz for the 135 MHz grade and the derivative, and ``clk_cfg`` at 25 MHz, and the ``clk_core``
domain out of reset.

====  ===============================  =========================================================================
Step  Edge                             Event
====  ===============================  =========================================================================
1     C0                               command registered, request level raised
2     2 or 3 ``clk_core`` edges later  request level seen in ``clk_core``
3     next ``clk_core`` edge, A        command taken into the ``clk_core`` domain
4     A+1                              register written, or read data registered
5     A+2                              acknowledge level raised
6     C1, from C0+3 to C0+5            ``cfg_ack`` and ``cfg_rdata`` driven for one cycle, request level lowered
7     C1+3 or C1+4                     acknowledge level seen low, first edge that can take the next request
====  ===============================  =========================================================================

A write takes effect at edge A+1. The master must lower ``cfg_req`` after it samples ``cfg_ack`` high and keep it
low for at least one ``clk_cfg`` cycle to end the access. A ``cfg_req`` still high at the edge after the
acknowledge is a new request. It is taken at step 7 with the command inputs present at that edge.

--------
6 Resets
--------

6.1 Core reset
~~~~~~~~~~~~~~

``rst_core_n`` is asserted asynchronously. Counting the first ``clk_core`` edge after ``rst_core_n`` rises as edge
1, the domain leaves reset after edge 2, and edge 3 is the first that can sample a beat. The reset clears the frame
writer and its chirp counter, the reader, the pipeline valid flags, the FIFO, the drop counters and the
configuration registers, CONTROL included. ``det_valid`` is low during the reset. Beats are ignored during it and
afterwards until ENABLE is written to 1 and a frame begins by the rules of section 2.2.

The core reset does not reset the register port bridge, but it stops the serving of register accesses at once,
because the bridge takes no new command while ``rst_core_n`` is low. A request that arrives during the reset is
served after it ends, with step 3 at edge 5 of the count above, or at the edge that section 5.1 gives if that is
later, and the later steps as in section 5.1. An access whose
command the core took just before ``rst_core_n`` fell is still acknowledged. Its write is lost with the registers,
like every write performed before the reset, and a read may return reset values.

6.2 Register port reset
~~~~~~~~~~~~~~~~~~~~~~~

``rst_cfg_n`` resets the whole bridge. Its ``clk_cfg`` half is reset asynchronously. Its ``clk_core`` half is
cleared synchronously at the third or fourth ``clk_core`` edge after ``rst_cfg_n`` falls and released the same way,
so ``clk_core`` must run during the pulse. ``rst_cfg_n`` must stay low for at least 3 ``clk_core`` cycles plus 2
``clk_cfg`` cycles. ``cfg_ack`` and ``cfg_rdata`` are 0 during the reset, and no acknowledge follows for an access
that the reset cuts. Counting the first ``clk_cfg`` edge after ``rst_cfg_n`` rises as edge 1, edge 5 is the first
that can take a request. The register port reset does not touch the configuration registers, the counters or the
datapath.

A write cut by a ``clk_cfg`` reset is performed whole or not at all. It is performed, at edge A+1, when the core
took its command at step 3 (edge A) before the synchronous clear, and not otherwise. Because the reset may fall at
any time relative to ``clk_core``, which of the two happens is free. The register then holds its old or its new
value and never another, and the new one if ``cfg_ack`` of the write was seen. A read cut by the reset changes no
register.

6.3 Test mode
~~~~~~~~~~~~~

With ``test_mode`` at 1 both reset synchronizers are bypassed, and ``rst_core_n`` and ``rst_cfg_n`` act directly.
The bridge's ``clk_core`` half then stops taking commands as soon as ``rst_cfg_n`` falls, so a write whose command
the core has not taken by then is not performed.

--------------------
7 Requests that meet
--------------------

The table gives the outcome wherever two requests or events meet on one resource or register, or says that the
order is free.

===================================================================  =========================================================================================================
Case                                                                 Outcome
===================================================================  =========================================================================================================
Records arrive while the FIFO is full                                the records beyond the room are dropped and counted (section 3.4)
More peaks in a bin than ``INTERPOLATORS``                           the lowest beams take the slots in order, and PEAK_DROPS is raised by the number of the others
Chirp start inside a frame                                           the frame is dropped and counted once, and the beat begins a new frame where rule 1 of section 2.2 allows
Settings write during a frame                                        the frame keeps the values sampled at its readout start
Settings write at edge A+1 within 2 ``clk_core`` cycles of edge T+1  the order is free, and the frame is judged with either value
RANGE_START write during a frame                                     the frame keeps the value sampled at edge T+11
RANGE_START write at edge A+1 within 2 ``clk_core`` cycles of T+11   the order is free, and the frame is judged with either value
CONTROL write during a frame                                         the frame goes on, and ENABLE acts from the chirp-start beats sampled at or after edge A+1
Counter event at the edge of a clearing write                        the clear wins and the event is lost
Core reset before step 3 of an access                                the request waits and is served after the reset
Core reset at or after step 3 of an access                           the access is acknowledged, a write is lost, and a read may return reset values
Register port reset during an access                                 a write is performed whole or not at all, and which is free (section 6.2), a read changes nothing
Both resets together                                                 both domains start clean, and the order of their release is free
===================================================================  =========================================================================================================

----------------------
8 Wide-bank derivative
----------------------

The wide-bank derivative of release 4.0 (Linlithgow-BF Beamformer Specification, section 17) has the ports of
section 1 in the same order, the parameter ``INTERPOLATORS`` and the registers of section 4, and every rule of this
document applies to it unchanged. It is timed for ``clk_core`` at 135 MHz (7.407 ns) with frames back to back, and
its port budgets are those of the base (Linlithgow-BF Beamformer Specification, section 13.1). Records, their order
and the edges at which they leave are those of section 3, so a frame's readout takes 512 cycles and the first record
of bin b is loaded into the output register at edge T+25+b.

Inside the block a bank word holds two bins. An odd bin b is read from its bank with bin b-1 at edge T+2+b, so its
record reaches the output register 23 cycles after that read, where an even bin takes 22 from its read at edge
T+3+b. The ports do not show the difference.
