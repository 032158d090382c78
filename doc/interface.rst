Interface
=========

Ullapool-CSIR takes decoded Enhanced Type II port-selection reports from a
64-bit stream, keeps up to 32 layer reports, and on a solve command returns
one 32 x 8 MMSE precoder per subband on a 128-bit stream. A daisy-chained
register ring on its own clock sets the carrier number, the layer weights, the
loading and the basis setup. The chip places eight instances west to east, so
the report stream, the ring and the scan chains pass through every instance
to its east neighbour.

The arithmetic of every result is given in the arithmetic notes. This page
gives what is seen at the ports.

Ports
-----

=====================  ====  =====  ==========  =============================================
port                   dir   width  clock       function
=====================  ====  =====  ==========  =============================================
``clk``                in    1                  core clock, 941 ps
``ring_clk``           in    1                  ring clock, 8 ns, asynchronous to ``clk``
``rst_n``              in    1      async       core reset, active low
``ring_rst_n``         in    1      async       ring reset, active low
``scan_en``            in    1                  scan shift enable, 0 in functional mode
``scan_mode``          in    1                  scan test mode, 0 in functional mode
``scan_in``            in    16                 scan chain inputs, west
``scan_out``           out   16                 scan chain outputs, east
``rpt_in_valid``       in    1      ``clk``     report beat valid, west
``rpt_in_first``       in    1      ``clk``     first beat of a message
``rpt_in_last``        in    1      ``clk``     last beat of a message
``rpt_in_data``        in    64     ``clk``     report beat
``rpt_in_ready``       out   1      ``clk``     beat accepted when valid and ready
``rpt_out_valid``      out   1      ``clk``     repeated beat valid, east
``rpt_out_first``      out   1      ``clk``     repeated first flag
``rpt_out_last``       out   1      ``clk``     repeated last flag
``rpt_out_data``       out   64     ``clk``     repeated beat
``rpt_out_ready``      in    1      ``clk``     east neighbour accepts
``ring_in_valid``      in    1      ring_clk    ring byte valid, west
``ring_in_load``       in    1      ring_clk    load the shifted segment
``ring_in_capture``    in    1      ring_clk    capture status into the segment
``ring_in_data``       in    8      ring_clk    ring byte
``ring_out_valid``     out   1      ring_clk    repeated, east
``ring_out_load``      out   1      ring_clk    repeated, east
``ring_out_capture``   out   1      ring_clk    repeated, east
``ring_out_data``      out   8      ring_clk    the byte leaving the segment, east
``pc_out_valid``       out   1      ``clk``     precoder beat valid, south
``pc_out_last``        out   1      ``clk``     last beat of a subband
``pc_out_exp``         out   4      ``clk``     block exponent of the subband
``pc_out_data``        out   128    ``clk``     four precoder elements
``pc_out_ready``       in    1      ``clk``     weight memory accepts
=====================  ====  =====  ==========  =============================================

Every output is driven by a flip-flop. ``scan_out`` is driven by the last flop
of its chain once the chains are stitched in the layout, and the RTL ties it
low. ``rpt_out_ready`` and ``pc_out_ready``
act on the same cycle, so that a refused beat is held and offered again. Data,
first, last and exponent outputs are defined only while their valid is high.

Report stream
-------------

A beat moves when valid and ready are both high. Messages are contiguous on
the stream, start with ``rpt_in_first`` and end with ``rpt_in_last``. Every
beat is repeated east one cycle or more later, unchanged and in order,
whatever the carrier. Two beats can wait in the repeat slice.

``rpt_in_ready`` is low only in these cases:

- the repeat slice holds two beats because ``rpt_out_ready`` is low,
- the unpacker's beat buffer is nearly full, while it converts a layer report
  for this carrier,
- for up to seven ``clk`` cycles after the port takes a first beat that cuts
  an open message,
- two solve commands wait in the queue,
- the core is in reset.

The unpacker writes all 16 words of a slot, one a cycle, whatever M, and
takes at most 24 cycles a report while the IDFT leaves the coefficient store
free.

Layer report
~~~~~~~~~~~~

A layer report has a header beat and ``ceil(8 M / 9)`` coefficient beats, so 2
to 5 beats for M = 1 to 4.

=========  ===========  ==============================================
bits       field        meaning
=========  ===========  ==============================================
1:0        type         0
4:2        carrier      carrier number 0 to 7
9:5        slot         slot 0 to 31
12:10      beats        beats in the message, header included
14:13      basis        M - 1, M basis vectors
20:15      window       delay of basis vector 0
25:21      sci          strongest coefficient, k = 0 to 8M - 1
29:26      ref_amp      reference amplitude index
31:30      reserved     ignored
63:32      bitmap       selected ports, exactly 8 bits set
=========  ===========  ==============================================

Coefficient beat b (1 upward) carries fields k = 9(b - 1) to 9(b - 1) + 8, 7
bits each, field k%9 at bits ``7(k%9) + 6 : 7(k%9)``. Bit 63 is ignored. Each
field holds the differential amplitude in bits 2:0 and the 16-PSK phase in
bits 6:3. Coefficient k belongs to local port ``p = k / M`` and basis vector
``m = k % M``. Local port p is the p-th lowest set bit of the bitmap. Fields
past 8M - 1 are ignored.

Solve command
~~~~~~~~~~~~~

A solve command is one beat, with first and last both set.

=========  ===========  ==============================================
bits       field        meaning
=========  ===========  ==============================================
1:0        type         1
4:2        carrier      carrier number
10:5       count        subband count, 1 to 38
50:11      slots        layer l uses the slot in bits 11 + 5l + 4 : 11 + 5l
63:51      reserved     ignored
=========  ===========  ==============================================

Acceptance rules
~~~~~~~~~~~~~~~~

A message is open from its first beat until its last beat, or until the beat
count of its header is reached, whichever comes first. A solve command counts
one beat, and a message of type 2 or 3 stays open until its last beat. A beats
field of 0 or 1 reaches the count at the header, and a field of 0 raises the
framing flag whether or not the header carries ``rpt_in_last``. Every type
carries its carrier in bits 4:2. An instance acts only on messages whose
carrier equals that of its shadow set, and only while that set is valid. It
compares the carrier, and takes set-valid from the same set, in the ``clk``
cycle after the port takes the message's first beat, so a ring load that lands
while the message waits in the unpacker does not change its outcome. A stray
beat takes set-valid for the framing flag in the same way. Every other message
is repeated and otherwise ignored, and raises no flag however it is framed,
but beats after its count is reached are stray beats. The lock check of a
report is made when the unpacker reaches its header, after the messages ahead
of it, so a report that waits behind a solve command waiting for room in the
queue can find its slot released.

================================================  ==================================================
case                                              outcome
================================================  ==================================================
first beat while a message of this carrier is     the open message is discarded, framing flag; the
open                                              new message starts
beat without first while no message is open       discarded; framing flag while the core holds a
(a stray beat)                                    valid configuration, whatever the carrier (not
                                                  after a reset, below)
``rpt_in_last`` before the header's beat count,   discarded, framing flag
or the count reached without ``rpt_in_last``
type 2 or 3, beats field not ``1 + ceil(8M/9)``,  discarded, format flag
bitmap without exactly 8 bits, sci >= 8M
report for a slot of a queued or running solve    dropped at its header, locked flag; the slot keeps
                                                  its contents
clean report                                      slot valid, contents replaced
solve naming an invalid or a repeated slot, or    dropped, solve flag
a count outside 1 to 38
clean solve                                       queued; its 8 slots are locked
================================================  ==================================================

A report that fails the format or lock check stays open for the framing
check, so a wrong beat count is flagged as well. A report that fails the
format check raises the format flag and not the locked flag. A solve command
without ``rpt_in_last`` raises the framing flag alone.

A solve runs, and holds its slots, until the IDFT has filled the channel
buffer of its last subband (status byte 5 bit 2).

A report that passes the format and lock checks clears its slot's valid bit at
its header, so a report that is later discarded leaves the slot invalid. A
report that fails either check leaves the slot as it was. Valid is set once
the last coefficient word of a clean report is in the coefficient store.
Messages are handled in stream order, so a solve that follows a report for one
of its slots sees that slot valid. The unpacker raises a flag within 1,000
``clk`` cycles of the beat that causes it, and queues a clean solve within
1,000 cycles of its beat, unless a solve command ahead of it waits for room in
the queue.

After a core reset the unpacker has no open message. Beats before the next
beat marked first are discarded without a flag, and a complete message that
starts after the reset is used.

Precoder stream
---------------

A solve gives one block of 64 beats per subband, in subband order, with
``pc_out_last`` on beat 63. Beat b carries row ``P = b / 2`` (the port) and
layers ``l = 4 (b % 2)`` to ``4 (b % 2) + 3``. Element k of the beat, for layer
``4 (b % 2) + k``, is in bits ``32k + 15 : 32k`` (I) and ``32k + 31 : 32k + 16``
(Q). ``pc_out_exp`` holds the block exponent over all 64 beats, and an element
stands for ``out * 2^-(8 + pc_out_exp)``.

A staging SRAM gives 64 bits a cycle, so beats leave at most every other
cycle. A stall of any length on ``pc_out_ready`` holds the beat on the port;
the solver stages the next subband in the other staging SRAM meanwhile, with
its own row exponents, and then waits.

The order and content of the beats do not depend on the stall. The delay from
the end of a stall, or from any other event, to the next beat is not fixed:
the cycle in which the first beat of the next block leaves can differ by a
cycle or more between implementations of this specification, and a testbench
or a weight memory must not depend on it.

Configuration ring
------------------

Each instance holds a segment of 24 bytes, a shift register on ``ring_clk``.
On each cycle with ``ring_in_valid`` high, byte 0 takes ``ring_in_data``,
byte k takes byte k - 1, and byte 23 leaves on ``ring_out_data`` on the next
cycle with ``ring_out_valid``. ``ring_out_load`` and ``ring_out_capture`` are
``ring_in_load`` and ``ring_in_capture`` one cycle later. The ring controller
therefore sends the segment of the farthest instance first, and in each
segment byte 23 first.

Segment map
~~~~~~~~~~~

=======  ===========  ========  ============================================
byte     field        format    meaning
=======  ===========  ========  ============================================
0        check        8 bits    must be 0xA5 for a load to take effect
1        carrier      2:0       carrier number; bits 7:3 ignored
2        f0           5:0       frequency unit of subband 0
3        step         1:0       frequency units between subbands, less one
4-5      loading      Q4.12     lambda, low byte first
6-21     weight l     Q2.14     w_l for layer l = 0 to 7, low byte first
22-23    reserved               ignored
=======  ===========  ========  ============================================

A cycle with ``ring_in_load`` high copies the segment to the ring's hold set
when byte 0 is 0xA5. Otherwise the hold set is kept and the check flag is set,
so a segment shifted by a byte is never used. A load in a cycle that also
shifts copies the segment as it stood before that shift.

Configuration sets
~~~~~~~~~~~~~~~~~~

The configuration passes through three sets:

- the hold set in the ring domain, written by a load,
- the shadow set in the core, copied from the hold set by a request and
  acknowledge handshake with two-flop synchronizers,
- the active set, copied from the shadow set when the IDFT starts the first
  subband of a solve.

Every load reaches the shadow set whole. A load during a transfer in flight
is sent after it, and the later load wins. A transfer reaches the shadow set
within 8 ``ring_clk`` cycles of its load, or of the end of the transfer that
it waits for. The core's set-valid flag is set by
the first transfer after a core reset, and the instance matches no carrier
until then. The core returns its set-valid level to the ring, and while the
ring sees it low and holds a loaded set, with no transfer in flight, it sends
the set again. A core reset of any length is therefore followed by a resend,
which arrives within 8 ``ring_clk`` cycles of the core leaving reset.

The IDFT applies the weights of the active set as it fills a channel buffer,
and copies the loading with that buffer. The matrix array uses the loading of
the buffer that it reads, so a subband is always solved with the set that it
was rebuilt with. The basis setup (f0, step) is taken from the active set.

Status capture
~~~~~~~~~~~~~~

A cycle with ``ring_in_capture`` high asks the core for its status. Within 8
``ring_clk`` cycles the segment is replaced by the status below, and the core's
sticky flags and the ring's check flag are cleared. A capture must not share
its cycle with a shift or a load, and the ring controller must not shift, load
or capture again in those 8 cycles.

=======  ============================================================
byte     status
=======  ============================================================
0        0x5A, so that a load straight after a capture is refused
1        core flags, below
2        bit 0 check flag, bit 1 core set-valid as the ring sees it,
         bits 7:2 read 0
3-4      completed solves, low byte first, wraps at 2^16, a solve
         counted when the last beat of its last block is taken
5        bits 1:0 queued solves, bit 2 the IDFT holds a solve,
         bits 7:3 read 0
6-7      solver wait cycles, low byte first, saturates at 0xFFFF
8        ``LANES``, the number of matrix-array lanes
9-10     output wait cycles, low byte first, saturates at 0xFFFF
         (since release 1.2; 0 in release 1.1)
11       layout revision, 0x14 (since release 1.4; 0 in release 1.3
         and earlier)
12-23    0
=======  ============================================================

The four-lane derivative of release 1.6 (cell ``ullapool_4lane``) reads 4 in
byte 8, where the base block reads 2, and 0x14 in byte 11 like the 1.4
block, since its layout is new but its sources are those of 1.4. Firmware
tells the two blocks apart by byte 8 alone. As in every core field, a
capture that expires or meets the core in reset returns 0 there.

The solver wait count grows in every cycle in which the matrix array has
finished a subband, another subband is due (the solve has more, or a further
solve is queued or in the IDFT), and no filled channel buffer is ready for it.
The output wait count grows in every ``clk`` cycle in which ``pc_out_valid``
is high and ``pc_out_ready`` is low, that is, in which the weight memory holds
off the precoder stream. It came in with release 1.2, as a change of the
routed 1.1 layout, and is part of the RTL from release 1.3.

Both counts are taken into the core's snapshot at the same ``clk`` edge, the
first edge at which the core sees the synchronized capture request, and they
restart there. A count taken at snapshot edge s holds the wait cycles sampled
from the previous snapshot edge, or from the release of the core reset, up to
edge s - 1. A wait cycle sampled at edge s itself is counted in the next
capture. Between core resets, and below saturation, every wait cycle is
therefore counted in exactly one snapshot. The snapshot edge is the third or
fourth ``clk`` edge after the ``ring_clk`` edge that takes ``ring_in_capture``,
depending on where the request falls in the ``clk`` cycle.

A core reset clears both counts but not the snapshot. A capture that the core
does not answer in time expires at the seventh ``ring_clk`` edge after it was
taken, and returns 0 in every core field, bytes 6-7 and 9-10 included. The
core cannot answer while it is held in reset, since the reset holds its
acknowledge low. A capture offered in the first ``ring_clk`` cycle after
``rst_n`` rises therefore returns 0 in bytes 9-10, whether it expires or is
answered, since ``pc_out_valid`` stays low until the first subband leaves and
the count has nothing to count before then.

A ring reset alone clears neither count. A capture offered at the first or
second ``ring_clk`` edge after ``ring_rst_n`` rises is ignored (see Resets),
so the segment keeps the zeros that the reset left. If a ring reset drops a
capture after the core has taken its snapshot, the wait cycles of that
snapshot are lost. The first capture taken after the ring reset then returns
the wait cycles since that snapshot, or since the one before it if the core
had not yet seen the dropped request.

===  ==========  ===============================================
bit  flag        set when
===  ==========  ===============================================
0    framing     a message is cut or a beat arrives outside one
1    format      a message fails the format checks
2    locked      a report names a slot of a queued or running solve
3    solve       a solve command is dropped
4    pivot       a pivot is raised to the floor of one LSB
5    clipped     a z, u or y value of the substitution saturates
                 (since release 1.4; 0 in release 1.3 and earlier)
===  ==========  ===============================================

Bits 7:6 are 0.

The clipped flag tells the ring controller that the loading is too low for
the channel: a row of some subband needed a z, u or y value beyond the range
of Q7.16. The values that count are given in the arithmetic notes
(Substitution). Note that they include two values of u that the clamp leaves
in range, since the lane clamps u on its quotient before rounding.

Each lane registers a saturating value at the ``clk`` edge that writes it. The
core ORs the lanes' events into a sticky flag at every edge, except at the
snapshot edge, where the flag takes that edge's events alone and the snapshot
takes the flag. A value written at edge E is therefore reported by the capture
whose snapshot edge is s when E <= s - 2, and by the next capture when
E >= s - 1. The flag stays set over any number of solves until it is read, so
a capture reports 1 when any value has saturated since the previous snapshot
edge, and the capture after it reports 0 unless another value has saturated
since.

A core reset clears the flag, and values written while the synchronized reset
is asserted are lost with the solve. A capture offered in the first
``ring_clk`` cycle after ``rst_n`` rises therefore returns 0 in bit 5, whether
it expires or is answered, and 0x14 in byte 11. A ring reset alone leaves the
flag, so the first capture taken after it reports every value since the last
snapshot edge. A capture offered at the first or second ``ring_clk`` edge after
``ring_rst_n`` rises is ignored, and the segment keeps the zeros of the reset,
byte 11 included.

Byte 11 holds the revision of the layout. Every capture that replaces the
segment writes it, whether the core answers or the capture expires. Tie
connections in the layout set its value, one gate input a bit on a spare
island's tie-low net or on an inverter of it, so that a later change in the
metal layers alone can set a new one.

The 1.2 GHz grade of release 1.5 is a new layout of the same sources and
also reads 0x14. In that layout synthesis builds the value into the logic in
front of the segment, so no tie connection holds it and a change in the
metal layers alone cannot set a new one. Byte 11 therefore does not tell the
grades apart. The chip knows which part it placed, from its views, and
software that needs the grade must be told it by the chip.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous, and each domain's clock runs
during its reset. A fall takes effect at once, because it clears the
domain's two-flop synchronizer, so a low pulse that holds no clock edge
resets the domain as fully as a long one. The release is synchronized. The
table counts the edges of the domain's clock after the rise, for a rise at
least a setup time before the next edge.

==========  =================================  =================================
edge        core (``clk``)                     ring (``ring_clk``)
==========  =================================  =================================
1 and 2     in reset                           in reset, ``ring_in_*`` ignored
3           core logic runs                    ring runs, ``ring_in_*`` taken
4           ``rpt_in_ready`` rises
5           a beat that waits is taken
==========  =================================  =================================

A beat offered on ``rpt_in`` from the first cycle after the rise is
therefore taken at the fifth edge. ``rpt_out_valid`` and ``pc_out_valid`` stay
low until a beat or a subband is due to leave, so ``rpt_out_ready`` and
``pc_out_ready`` have no effect in those cycles. A byte, load or capture on
the ring at the first or second edge is ignored, and one at the third edge is
taken.

Core reset (``rst_n`` alone):

- ``rpt_in_ready`` and ``pc_out_valid`` are low from the first ``clk`` edge
  after ``rst_n`` falls until the fourth edge after it rises. A beat offered
  at that first edge still sees ``rpt_in_ready`` high. The slice takes it and
  sends it east, and the core does not see it.
- The repeat slice keeps its beats, and ``rpt_out_valid`` offers them east
  during the reset and after it, so the stream to the east loses no beat.
  The core sees no beat that the port takes in the reset.
- Slots, the solve queue, a running solve, the subband being streamed, the
  sticky flags (the clipped flag included), the solve count, both wait counts
  and the shadow and active sets are cleared. Set-valid falls, so the instance matches no carrier until
  the ring resends its set. The status snapshot is not cleared.
- The ring keeps running and resends its hold set.

Ring reset (``ring_rst_n`` alone):

- The segment, the hold set and the check flag are cleared, and
  ``ring_out_valid``, ``ring_out_load`` and ``ring_out_capture`` are low from
  the first ``ring_clk`` edge after ``ring_rst_n`` falls until the ring runs
  again. They then repeat ``ring_in_*`` one cycle later, as in normal
  operation.
- No transfer is requested, and a transfer or capture in flight is dropped.
  The core keeps its shadow and active sets and goes on with its solves.
- The report stream runs on, and the repeat slice keeps its beats.

Both resets low, as at power-on, also clear the repeat slice, and the beats
in it are lost. The slice takes the ring domain's reset through two ``clk``
flops, so it is cleared at the later of the second ``clk`` edge after the fall
of ``rst_n`` and the fourth after the fall of ``ring_rst_n``. It leaves reset
when either reset is released. At power-on both resets must be low together
for at least four ``clk`` edges.

With ``scan_mode`` high the synchronizers are bypassed, and all the logic of a
domain, the handshake flops included, takes its reset pin as it is at each
clock edge. The repeat slice is then cleared at the second edge at which
``rst_n`` is low and ``ring_rst_n`` has been low for two edges. The logic then
runs from the first edge after the rise, and a pulse that holds no clock edge
has no effect. The functional mode keeps ``scan_mode`` low.

Requests that meet
------------------

=============================================  ==================================================
requests                                       outcome
=============================================  ==================================================
report for slot s, s in a queued or running    report dropped, locked flag; the solve uses the
solve                                          old contents
unpacker write and IDFT read, coefficient      the IDFT reads first; the write waits in the
store                                          unpacker's buffer
ring load during a solve                       the running solve keeps its active set and buffer
                                               copies; the next solve takes the new set
ring capture during a solve                    status as of the snapshot; the solve goes on
solve command with two solves queued           ``rpt_in_ready`` low until one starts
IDFT and matrix array, one channel buffer      the IDFT fills only a free buffer; the array frees
                                               it after the last read of the subband
solver and streamer, one staging SRAM          the solver fills only a free SRAM; the streamer
                                               frees it after beat 63
factor store read and write on one edge        always of different words, since the two ports
                                               are clocked by separate gates; asserted in the RTL
=============================================  ==================================================

Solve commands taken before the queue is full wait in the unpacker, at most
four, and are queued in stream order. Status byte 5 counts the queue alone.

Throughput
----------

A subband takes about ``3,200 / LANES + 250`` cycles in the matrix array,
which bounds the interval between precoder blocks on an unstalled output. The
IDFT fills a channel buffer in about 330 cycles, so the array never waits for
one while a solve is queued or running.
