.. ===========================================================================
.. interface.rst : Pabna-DVC ports, ring framing and registers
.. ===========================================================================

==========================
Pabna-DVC interface
==========================

1 Overview
==========

Pabna-DVC takes four branch symbol streams on its west edge and sends one
combined stream to the LDPC decoder on its east edge, both on the symbol clock
``clk_sym``. Configuration and status travel on the modem's daisy-chained
register ring on the north edge, on the ring clock ``clk_ring``. Function and
cycle timing are given in the Pabna-DVC block specification.

Releases 1.0 and 1.1 have the same ports, framing and registers. The weights
that WEIGHT<b> reads follow the settle of a joining branch in release 1.1
(block specification, section 2.9).

2 Ports
=======

The ports are listed by interface in the table below. Every data port is
sampled or launched on the rising edge of the clock given.

==============================  =====  ======  ==========  =================================
Port                            Dir    Width   Clock       Function
==============================  =====  ======  ==========  =================================
``clk_sym``                     in     1                   symbol clock, 84 MHz; scan clock
                                                           in shift mode
``rst_sym_n``                   in     1       async       symbol-domain reset, active low
``br<b>_i``, ``br<b>_q``        in     12      clk_sym     branch ``b`` symbol, signed
``br<b>_pilot``                 in     1       clk_sym     pilot flag of the symbol
``br<b>_agc``                   in     7       clk_sym     AGC tag, unsigned gain, 64 is 1.0
``dec_valid``                   out    1       clk_sym     combined stream valid
``dec_i``, ``dec_q``            out    12      clk_sym     combined symbol, signed, 16 LSB
                                                           per 4096-QAM level unit
``dec_rel``                     out    8       clk_sym     reliability, 0 is an erasure
``dec_pilot``                   out    1       clk_sym     symbol is a pilot
``clk_ring``                    in     1                   ring clock, 25 MHz
``rst_ring_n``                  in     1       async       ring-domain reset, active low
``ring_in_valid``               in     1       clk_ring    ring word valid
``ring_in_data``                in     16      clk_ring    ring word
``ring_out_valid``              out    1       clk_ring    forwarded ring word valid
``ring_out_data``               out    16      clk_ring    forwarded ring word
``test_mode``                   in     1       static      test mode, 0 in function
``scan_en``                     in     1       static      scan shift enable
``scan_in[7:0]``                in     8       clk_scan    symbol-domain chains
``scan_out[7:0]``               out    8       clk_scan    symbol-domain chains
``scan_in[8]``                  in     1       clk_ring    ring-domain chain
``scan_out[8]``                 out    1       clk_ring    ring-domain chain
==============================  =====  ======  ==========  =================================

Here ``b`` is 0 to 3. A symbol arrives on every clock, and every symbol,
pilots included, leaves on ``dec_*`` 288 cycles later. ``dec_valid`` is low
until the delay line has filled after frame lock and some branch is included,
and while frame lock is lost. The decoder drops symbols with ``dec_pilot``
set, and treats ``dec_rel`` = 0 as an erasure.

3 Ring framing
==============

3.1 Frames
----------

A frame is four words on consecutive cycles with ``ring_in_valid`` high. After
four valid words the next valid word starts a new frame, and a cycle with
``ring_in_valid`` low also ends a partial frame, which is forwarded unchanged
and not acted on. The words of a frame are given in the following table.

=====  =========  ============================================================
Word   Name       Fields
=====  =========  ============================================================
0      header     [15:14] CMD (00 none, 01 write, 10 read, 11 none),
                  [13:10] HOP, [9:0] TAG
1      address    [15:0] register address
2      data       write data; on a read, the read data on output
3      status     [15] DONE, [14] ERR, [13:0] forwarded
=====  =========  ============================================================

3.2 Forwarding
--------------

The node forwards every word with a fixed latency of exactly 8 ring cycles:
``ring_out_valid`` and ``ring_out_data`` in cycle ``c + 8`` are
``ring_in_valid`` and ``ring_in_data`` of cycle ``c``, with the changes below.

* In the header of every complete frame, HOP is decremented modulo 16.
  A partial frame is forwarded bit for bit.
* The node takes a frame whose CMD is a read or a write and whose HOP is 0
  on input. Only one node on the ring sees HOP = 0, so only one node takes
  a frame.
* In a frame that it takes, the node ORs DONE into the status word, and ERR
  when the access failed, and replaces the data word of a read with the read
  data (0 when the access failed). Other words pass unchanged.

3.3 Accesses
------------

Every register is in the symbol domain. The node crosses an access with a
four-phase request and acknowledge handshake. It holds the address, the write
data and the command in registers without reset from the request until the
acknowledge, and the symbol side holds the read data in a register without
reset, so that a reset of the other side cannot change a transfer in flight.

The node raises its request at the edge that samples the status word of a
taken frame, so only a complete frame is acted on. The access succeeds when the acknowledge is seen by the edge at which
the data word enters the node's output register, 8 cycles after the data word
arrived. The worst-case round trip is 4 ring cycles (two symbol-clock
synchronizer stages, one access cycle and two ring-clock stages), so a
healthy access always succeeds. This holds while three symbol-clock periods
and the two crossings, each bounded to 11.904 ns, are shorter than four
ring-clock periods (``clk_sym`` at 22.1 MHz or more with the 25 MHz ring
clock), because the symbol side performs the access at its third
edge after the request and the node must have sampled the acknowledge by the
fourth ring edge after it. Every rule of this section assumes such a symbol
clock.

The access fails, and is answered with ERR, when:

* the symbol domain is in reset, as seen through the node's synchronizer of
  the symbol reset; no request is raised;
* the previous handshake of this node has not returned to idle; no request is
  raised;
* the acknowledge is not seen by the deadline. The node then withdraws its
  request, holds it low until it has seen the acknowledge low and at least 6
  ring cycles (one synchronizer round trip) have passed, and raises no new
  request until then.

The handshake is idle again 12 ring cycles after the status word of an access
that raised a request, and a frame taken earlier can be answered with ERR.

A failed access has no lasting effect: either it was not performed, or a
symbol-domain reset that followed it cleared the register. An access to an
address that the map does not list succeeds, reads 0 and writes nothing.

4 Registers
===========

4.1 Register map
----------------

The registers are listed below. Every register is 16 bits. Reset values
apply after a symbol-domain reset. Bits that are not listed read 0. A write
to a read-only register succeeds and changes nothing.

===================  ============  ======  ===========  =============================
Address              Name          Access  Reset        Fields
===================  ============  ======  ===========  =============================
0x0000               CTRL          RW      0x000F       [3:0] BR_EN, branch enables
0x0001               PILOT         RW      0x001B       [7:0] PATTERN, 2 bits per
                                                        pilot symbol: [2j] I negative,
                                                        [2j+1] Q negative
0x0002               CPE           RW      0x1031       [3:0] KP_SHIFT, [7:4]
                                                        KI_SHIFT, [15:8] CLR_LEVEL
0x0003               LMS           RW      0x007B       [3:0] MU_SHIFT, data step;
                                                        [7:4] PILOT_SHIFT, pilot step
0x0004               STATUS        RO      0x0000       [3:0] ALIGNED, [7:4] MEASURED
                                                        (last group), [11:8]
                                                        INCLUDED (symbol in C1),
                                                        [12] FRAME_LOCK,
                                                        [13] DEC_VALID
0x0005               MISSED        RW1C    0x0000       [3:0] sticky: an enabled
                                                        branch's group was not
                                                        measured while frame lock
                                                        held; a 1 written clears
0x0008 + b           WEIGHT<b>     RO      0x0000       weight of branch b, s16,
                                                        16384 is 1.0
0x000C               CPE_PHASE     RO      0x0000       loop filter output [19:4],
                                                        a binary angle
0x1000 + 256*b       COEF<b>       RW      linear       [13:0] coefficient of point
+ 4*p + j                                  (spec 2.7)   p, tap j of branch b, s14;
                                                        reads sign-extend to 16 bits
===================  ============  ======  ===========  =============================

``p`` runs from 0 to ``INTERP_POINTS - 1`` and ``j`` from 0 to 3. Coefficient
addresses beyond ``INTERP_POINTS`` are not listed.

4.2 Accesses that meet
----------------------

Several requests can meet on one register or resource. The outcome in each
case is given below.

* A ring write to a coefficient that the interpolator is reading: the write
  takes effect at the symbol-clock edge at which the symbol side performs the
  access. A track point whose stage I1 reads that entry in the same cycle
  uses the old value, and every later read the new one. A table rewritten
  while the branch is included can therefore give one interval formed from a
  mix of old and new coefficients. To change a table without that, disable
  the branch, wait at least 150 symbol cycles after the disable is answered,
  write the table and enable it again.
* A status update during a read: the read samples the whole register at the
  symbol-clock edge at which the access is performed, so every bit comes from
  that one cycle.
* A write to MISSED in the same cycle as a new miss: the new miss wins and
  its bit stays set. STATUS.MEASURED takes group k's outcome at edge
  ``T_k + 5``, and a miss of group k sets MISSED at edge ``T_k + 6``, where it
  wins over a clear performed at that edge (block specification, section
  2.4). A group that a frame switch cuts to ``d`` symbols, ``d`` of 4 or less,
  has its outcome at ``T_k + d`` and its miss at ``T_k + d + 1``.
* A configuration write during a symbol-domain reset: not performed, and
  answered with ERR (section 3.3).
* A write to ``CTRL.BR_EN``: it takes effect at the edge at which it is
  performed. A branch disabled in the middle of an interval is left out from
  the next group that it does not measure, and its delayed stream drains
  before its clock gate closes.

5 Test
======

In shift mode ``test_mode`` and ``scan_en`` are 1. ``clk_scan`` on the
``clk_sym`` pin shifts the 8 symbol-domain chains at 25 MHz, and ``clk_ring``
shifts chain 8 at 25 MHz. Each chain is balanced to within one flop of the
others of its domain. SRAM chip selects are inactive while ``scan_en`` is 1.

6 Resets
========

Each domain has its own active-low reset, asserted asynchronously and released
through a two-stage synchronizer. The effect of each reset alone is as
follows.

* Symbol-domain reset alone: the datapath, the weights, the loops, frame lock
  and all registers return to their reset values, ``dec_valid`` falls, and
  the branch inputs are ignored until the reset has been released. The ring
  node goes on forwarding frames with its fixed latency. It raises no request
  from the first ring edge at which its synchronizer of the symbol reset shows
  the reset until two ring cycles after it shows the release, and answers
  accesses in that time with ERR. An access whose deadline falls within one
  ring cycle of the reset's assertion can still be answered without ERR. It
  was then performed before the reset, which cleared it.
* Ring-domain reset alone: the ring node returns to idle, with its handshake
  state cleared, and forwards nothing (``ring_out_valid`` low). Frames that
  arrive during the reset are lost, and so are the remaining words of a frame
  that is still arriving when the reset is released, up to the next idle
  cycle. The datapath runs on with its configuration. The ring master must
  leave at least three idle ring cycles after it releases the reset, because
  a frame whose first word arrives within two ring cycles of the release can
  be forwarded in part. Counting the ring edges that sample ``rst_ring_n``
  high, words at the first two edges are lost. A frame whose header arrives
  at the third edge, right after an idle cycle, leaves as a one-word partial
  frame: its header is forwarded unchanged with ``ring_out_valid`` high, its
  other words are dropped up to the next idle cycle, and it is not acted on.
  A write whose request was raised before the reset may or may not be
  performed, and its frame is not answered.

After its own reset, each side ignores the synchronized handshake signal from
the other side for two cycles, and then starts or accepts a transfer only after
it has seen that signal low. The first frame after a ring reset is taken
normally once that wait has passed, and a frame that arrives earlier is
answered with ERR. The first access after a symbol reset is answered with ERR
until the node has seen the release, and is performed normally after that.
