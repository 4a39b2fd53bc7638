Bislig-SCE interface
====================

Bislig-SCE is driven over three ports. You fill its memories over the load
stream, start a tile and read its state over the register port, and collect
the 16 partial sums of every voxel from the result stream. Everything on
this page is seen at the pins of ``bislig_sce``, and it is the whole contract
that the testbench checks.

Ports
-----

=================  =====  =====  ========  ==========================================
Port               Dir    Width  Clock     Meaning
=================  =====  =====  ========  ==========================================
``clk``            in     1                core clock, 1.47 GHz (0.680 ns)
``rst_n``          in     1      async     core reset, active low
``reg_clk``        in     1                register port clock, 250 MHz (4.0 ns)
``reg_rst_n``      in     1      async     register port reset, active low
``load_valid``     in     1      clk       load beat is valid
``load_ready``     out    1      clk       the engine takes the beat
``load_data``      in     128    clk       header or data beat
``result_valid``   out    1      clk       result beat is valid
``result_ready``   in     1      clk       the receiver takes the beat
``result_data``    out    128    clk       result beat
``result_last``    out    1      clk       final beat of the tile
``reg_req``        in     1      reg_clk   request, held until acknowledged
``reg_we``         in     1      reg_clk   1 for a write, 0 for a read
``reg_addr``       in     16     reg_clk   byte address of the register
``reg_wdata``      in     32     reg_clk   write data
``reg_ack``        out    1      reg_clk   acknowledge, high for one cycle
``reg_rdata``      out    32     reg_clk   read data, valid with ``reg_ack``
``scan_en``        in     1      both      scan shift enable
``scan_in``        in     17     both      chains 0 to 15 on clk, chain 16 on reg_clk
``scan_out``       out    17     both      chain outputs
=================  =====  =====  ========  ==========================================

``scan_en`` must be low in functional mode, where every ``scan_out`` bit is
held at 0. While it is high, every SRAM is disabled and its contents are
kept.

The ports table gives the rated clocks. The block is specified for ``clk``
at any period from 0.680 ns (0.645 ns in the 1.55 GHz grade) to 5.000 ns and
for ``reg_clk`` at any period of 4.000 ns or more. The two clocks are
asynchronous to each other and may come from any sources.

Streams
-------

Both streams transfer a beat on a rising edge of ``clk`` at which valid and
ready are both high. The sender must hold valid and the beat stable until the
transfer, and may raise valid in any cycle. The engine may raise or drop
``load_ready`` in any cycle, and it raises ``result_valid`` without waiting
for ``result_ready``.

Operation
---------

A tile passes through three phases, which STATUS reports.

1. Load. ``load_ready`` is high but for the cycle after a header that names
   data beats, and you send load segments that fill the coordinate list, the
   voxel map, the input features and the weights.
2. Compute. A write of CONTROL.start with VOXEL_COUNT set starts the tile.
   ``load_ready`` stays low. When the last pair has been written back,
   STATUS.done is set and the drain begins.
3. Drain. The engine sends three result beats for each voxel, in voxel order
   0 to VOXEL_COUNT - 1, and then returns to the load phase.

Memories keep their contents from tile to tile, so a following tile needs
only the segments that change. The accumulator is cleared at the start of
every tile.

Data formats
------------

==========================  ===========================================================
Item                        Format
==========================  ===========================================================
Coordinate of a voxel       x in bits 9:0, y in 19:10, z in 29:20, bits 31:30 zero
Kernel offset k             k = 9(dz + 1) + 3(dy + 1) + (dx + 1), centre at k = 13
Bucket of a key             b = {z[2:0], y[2:0], x[3:0]}, 10 bits
Tag of a key                {z[9:3], y[9:3], x[9:4]}, 20 bits
Map way                     valid in bit 31, bit 30 zero, tag in 29:10, voxel index in 9:0
Map bucket                  way 0 in bits 31:0, way 1 in bits 63:32
Feature, weight             signed 8 bits
Partial sum                 signed 24 bits, two's complement
==========================  ===========================================================

The tile holds VOXEL_COUNT voxels (1 to 1,024) with indices 0 to
VOXEL_COUNT - 1 and distinct coordinates. Output voxels are the input voxels.
Voxel i at offset k is paired with output voxel v when the coordinate of i
equals the coordinate of v plus (dx, dy, dz). A neighbour coordinate outside
0 to 1,023 on any axis has no match. The result for voxel v and output
channel c is

  sum[v][c] = sum over pairs (i, v, k) of sum over j = 0..15 of feature[i][j] x weight[k][c][j]

which cannot overflow 24 bits.

The engine finds neighbours only through the voxel map, which you build from
the coordinates. Voxel i of coordinate (x, y, z) is stored in bucket b of
that coordinate, in a way whose tag is the coordinate's tag and whose voxel
index is i. A bucket holds at most two voxels, so you split any tile that
would put three voxels in one bucket. A way with bit 31 clear is empty. If
both ways of a bucket match a key, way 0 is used. Entries whose voxel index
is VOXEL_COUNT or more must not be valid.

Load segments
-------------

A segment is a header beat followed by the count of 128-bit data beats that
the header names. Every beat after the last data beat of a segment is a
header.

============  ==============================================================
Header bits   Field
============  ==============================================================
3:0           target: 0 coordinate list, 1 voxel map, 2 features, 3 weights
31:16         first beat, in 128-bit beats of the target
63:48         count of data beats that follow (0 to 65,535)
other bits    reserved, send zero
============  ==============================================================

=================  ============  ===================================================
Target             Beats         Data beat n holds
=================  ============  ===================================================
Coordinate list    0 to 255      coordinates of voxels 4n to 4n + 3, voxel 4n + f in bits 32f + 31:32f
Voxel map          0 to 511      bucket 2n in bits 63:0 and bucket 2n + 1 in bits 127:64
Features           0 to 1,023    the 16 features of voxel n, channel j in bits 8j + 7:8j
Weights            0 to 431      offset k = n / 16 and output channel c = n mod 16, the weight of input channel j in bits 8j + 7:8j
=================  ============  ===================================================

A header is refused, and STATUS.load_error is set, when its target is not 0
to 3, when first beat plus count is more than the target's number of beats,
or, for the weights, when first beat or count is odd, because the weight
memory is written in words of two output channels. The engine then takes exactly the
count of data beats that the header names and drops them, and the beat after
them is a header. A header with a count of zero writes nothing. A later beat
to the same place replaces the earlier one.

Results
-------

The 16 sums of voxel v form a 384-bit vector with the sum of channel c in
bits 24c + 23:24c. Beat b (0, 1 or 2) of voxel v carries bits 128b + 127:128b
of that vector. Beats come for voxels 0 to VOXEL_COUNT - 1 in order, and
``result_last`` is high on beat 2 of the last voxel only.

Register port
-------------

You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and
hold all four stable until ``reg_ack`` is high. ``reg_ack`` is high for one
``reg_clk`` cycle, and for a read ``reg_rdata`` is valid in that cycle. At
the edge at which you see ``reg_ack`` you must drop ``reg_req``, and keep it
low for at least one cycle. A new request can then follow at any time.

An access is counted in ``reg_clk`` edges, from the first that samples
``reg_req`` high to the one that samples ``reg_ack`` high, both included.
After a reset the count starts at the first edge that samples the later
reset pin high, if that edge comes later. The port takes a request from the
fifth edge of that count on, after its own reset synchroniser and the two
stages that bring the core's readiness back. With ``clk`` at 5.000 ns the core sets its
readiness up to three ``clk`` periods after the pin rises, and the port takes
a request by the seventh edge.

==============================================================================  ============  ===================
Access                                                                          Rated clocks  ``clk`` at 5.000 ns
==============================================================================  ============  ===================
``reg_req`` sampled high once the port takes requests                           6 or 7        12 or 13
``reg_req`` high when the later reset pin rises                                 10 or 11      16 to 19
in flight when ``reg_rst_n`` alone fell, or taken in the two edges after it     4             4 to 8
any                                                                             4 to 11       4 to 19
==============================================================================  ============  ===================

A request passes two synchroniser stages and four more edges in the core
domain, so its acknowledge toggles back 5 to 6 ``clk`` periods after the edge
that took it. ``reg_ack`` rises on the fourth ``reg_clk`` edge after the
toggle. An access from ``reg_req`` therefore takes 5 edges plus those 5 to 6
``clk`` periods rounded up to whole ``reg_clk`` periods. At any specified
periods every count lies within the range that the two columns span, and an
access with no ``reg_ack`` by the 24th edge means a fault.

The registers are 32 bits wide at byte addresses that are multiples of four.
An address that names no register reads as zero, ignores a write, and is
acknowledged like any other.

=======  ==============  ======  =========================================================
Offset   Register        Access  Contents
=======  ==============  ======  =========================================================
0x0000   ID              RO      bits 31:16 0x5CE0, bits 15:8 revision 0x01, bits 7:0 LANES
0x0004   CONTROL         WO      bit 0 start, bit 1 error clear, bits 31:2 are ignored; reads as zero
0x0008   STATUS          RO      phase, done, idle and error bits, below
0x000C   VOXEL_COUNT     RW      bits 10:0 voxels in the tile; reset value 0
0x0010   CYCLES          RO      core cycles of the last or running compute phase
0x0014   PAIRS           RO      pairs processed in the last or running tile
=======  ==============  ======  =========================================================

======  ===============  =========================================================
Bits    STATUS field     Meaning
======  ===============  =========================================================
1:0     phase            0 load, 1 compute (the accumulator clear included), 2 drain
4       done             compute of the latest tile has ended; cleared by an accepted start
5       idle             phase is load and no load segment is open
8       load_error       a load header was refused; kept until cleared
9       start_error      a start was refused; kept until cleared
======  ===============  =========================================================

Other bits read as zero.

Only bits of VOXEL_COUNT 10:0 are kept; the others read as zero.

Start. A write of CONTROL with bit 0 set is accepted only when STATUS.idle is
set and VOXEL_COUNT is between 1 and 1,024. An accepted start latches
VOXEL_COUNT for the tile, clears done, CYCLES and PAIRS, and enters the
compute phase. A refused start changes nothing but setting
STATUS.start_error. A start written during the compute or drain phase, or
while a segment is open, is therefore refused. Wait for STATUS.idle, or for
``result_last``, before the next start.

CYCLES (32 bits) counts every core cycle of the compute phase, from the
cycle after the accepted start to the cycle in which the last pair is written
back, and then holds. PAIRS (bits 14:0, the others read as zero) counts the
pairs of the tile as they leave the pair queue. Both can be read while they count. Each pair takes
P = ceil(16 / LANES) cycles of the lanes, so a tile takes at least PAIRS x P
cycles.

Where requests meet
-------------------

======================================================  ===========================================
Case                                                    Outcome
======================================================  ===========================================
CONTROL with both bits set                              errors are cleared first, then the start is judged, and a refused start sets start_error
error clear in the cycle in which a new error arises    the new error stays set
write of VOXEL_COUNT during compute or drain            kept for the next start; the running tile uses the latched count
write to ID, STATUS, CYCLES or PAIRS                    ignored
load beats during compute or drain                      wait, since ``load_ready`` is low
two loads of one place                                  the later beat wins
start while a segment is open                           refused, start_error set
last data beat of a segment in the cycle of a start     the segment is still open, so the start is refused
header beside an accepted start                         a header taken in the cycle of the start or the one after opens its segment, and the segment's data beats are taken after the tile, in the next load phase
read of CYCLES or PAIRS while counting                  the count at some cycle during the access
======================================================  ===========================================

Resets
------

Both resets are asserted asynchronously at their pins and are seen
synchronously inside, after a two-stage synchroniser. ``rst_n`` passes one
into each clock domain, and ``reg_rst_n`` one into the ``reg_clk`` domain,
the only logic that it resets. Both clocks must run during a reset. At
power-up you assert both.

=============================  ==============================================================
Reset                          Effect
=============================  ==============================================================
``rst_n`` alone                aborts the tile. Every register returns to its reset value (phase load, done 0, VOXEL_COUNT 0, no errors, CYCLES and PAIRS 0). ``load_ready`` and ``result_valid`` go low. The register-port handshake is cleared on both sides, and ``reg_ack`` stays low.
``reg_rst_n`` alone            ``reg_ack`` goes low and the register port takes no request. The tile goes on, the registers keep their values, and a request that the port had already taken is performed once.
both                           both of the above
=============================  ==============================================================

No port accepts a transfer while the logic behind it is in reset:
``load_ready`` and ``result_valid`` are low while the core side is in reset,
and no request is taken, nor ``reg_ack`` raised, until both domains are out of
reset. ``load_ready`` and ``result_valid`` fall within three ``clk`` cycles of
``rst_n`` falling, and a load beat taken in those cycles belongs to the
aborted tile, so the segment that it belongs to must be sent again. In the
same way ``reg_ack`` can still rise, with valid read data, in the first three
``reg_clk`` cycles after either reset pin falls, for a request that reached
the core before the reset, and a request that either of the first two
``reg_clk`` edges after the pin falls samples high can still be taken.

A request that the port took before a reset ends as follows.

========================================  =================================================  ================================================
Reset                                     ``reg_req`` still high when the reset ends         ``reg_req`` dropped during the reset
========================================  =================================================  ================================================
``rst_n``, with or without ``reg_rst_n``  the request is taken again as a new one and        no ``reg_ack`` comes after the reset
                                          acknowledged
``reg_rst_n`` alone                       the access takes effect once, and its ``reg_ack``  the access takes effect once, and no ``reg_ack``
                                          comes once after the reset, with its read data,    comes for it after the reset. A request raised
                                          unless it came before the reset                    after that is taken once the access has ended
========================================  =================================================  ================================================

``rst_n`` returns every register to its reset value, so an access that it
cut has no effect after it, whether or not the core performed it. After
``reg_rst_n`` alone, a request whose ``reg_ack`` has come is not taken again,
even if ``reg_req`` is still high when the reset ends.

SRAM contents survive a reset. A segment that was open when ``rst_n`` arrived
is cut short and must be sent again, and after a reset the next beat on the
load stream is a header.

Each reset must be held low for at least four periods of the slower clock,
16 ns at the rated clocks. In each domain that it reaches, a reset needs one
period for the pin to be sampled, two synchroniser stages, and one period in
which the reset is held in every flip-flop. A clock gate's latch passes the
reset in the low phase before that edge, because each gate's enable has the
domain's reset ORed in, so gated flip-flops take it on the same edge as the
others. ``rst_n`` clears the register-port handshake in both domains on the
same bound.
