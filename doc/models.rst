Protocol models
===============

Two Murphi models check the parts of Bislig-SCE where requests meet, at the
smallest size at which they collide. The first follows the accumulate loop
cycle by cycle, with its in-flight table, bypass, write-data register and
single-port banks. The second follows the messages between the host and the
engine: load segments, start, compute, drain, register accesses across the
two clocks, and both resets. Both are explored exhaustively by rumur.

You run them with ``make model``, which calls ``murphi/run.sh``. The script
needs the Debian package ``rumur`` and a C compiler. It copies each model
into ``build/murphi/`` with its constants set for one configuration,
generates the checker, compiles it with ``cc -O2 -mcx16``, and runs it with
at most two threads and a limit of 300 s (``MODEL_THREADS`` sets one count
for every configuration). It prints a progress line every
15 s, one ``PASS`` or ``FAIL`` line for each configuration, a ``MODEL PASS``
or ``MODEL FAIL`` line for each model, and exits non-zero if any
configuration does not give its expected result. A configuration that holds
a known fault passes only when the checker fails on the check named for it.
The trace of every failure stays in ``build/murphi/NAME.log``. Traces of
the faulty configurations come from one thread, so that they are the
shortest ones. Times in the tables below are wall-clock seconds of one run
and vary with the load of the machine.

Accumulate loop
---------------

The model issues pairs on fixed slots every P cycles and follows each pair
through the loop of Bislig-SCE specification (Accumulate loop, Offset
changes, Pipeline timing). Cycle counts are taken from the cycle *t* in
which the pair leaves the pair queue, and an access to a macro is counted in
the cycle in which the macro performs it.

========================  ==============================================================
Cycle                     Event
========================  ==============================================================
*t*                       issue, compare of the output index with the in-flight table, bypass select registered
*t* + R                   row read on the voxel's bank (R = 8 at P = 2 and 3, 10 at P = 4)
*t* + P + 8               add of the pair's sums to the row, or to the bypassed sums, into the write-data register
*t* + P + 9               write-back of the write-data register to the row
========================  ==============================================================

The compare matches every in-flight update of the same voxel whose
write-back falls after the new pair's read. At the specified R that is the
pair one slot ahead at P = 2 and 3, and none at P = 4, as in the
specification. The bypass source is the write-data register alone, which
holds a pair's new sums for P cycles until the next add replaces them.

The queue head may be empty in any slot, so every distance between two pairs
is explored. Pairs leave in offset order and, within an offset, in voxel
order. As specified, the first pair of a new offset may issue in the slot
right after the last pair of the old one. The configurations named
``_wait`` instead hold it until the first slot at least P + 4 cycles after
that pair, the wait of the plan that finding R1 of Bislig-SCE design review
works through (the issue at cycle 6 at P = 2).

The model checks the following.

* Every write-back stores exactly the sum of the contributions of the
  voxel's pairs up to and including its own. Each pair adds a different
  power of two modulo 256, so a lost, doubled or reordered update is seen at
  the write-back that carries it.
* At the end of the tile each row holds the sum of all of its pairs.
* No bank sees two accesses in one cycle. A read and a write on one bank in
  one cycle is an error.
* Every state can reach the end of the tile, and the loop never stops short.
* The read word stays in the macro's read register from R + 2 until the add,
  and only the pair one slot ahead can still be pending at a read.
* In each configuration the bypass is either used (a cover) or never used
  (an invariant), as stated for that configuration.

All three voxels share one bank, which is the hardest case. With more banks,
each bank sees a subset of the same accesses.

======================  ==========================================  ===========  ======  =====================================
Configuration           Constants                                   States       Time    Result
======================  ==========================================  ===========  ======  =====================================
``loop_p2``             P = 2, R = 8                                669,390      14 s    pass, bypass used
``loop_p3``             P = 3, R = 8                                370,694      6 s     pass, bypass used
``loop_p4``             P = 4, R = 10                               280,996      4 s     pass, bypass never used
``loop_p2_wait``        P = 2, R = 8, wait of P + 4                 279,024      5 s     pass, bypass never used
``loop_p3_wait``        P = 3, R = 8, wait of P + 4                 210,286      4 s     pass, bypass never used
``loop_p4_wait``        P = 4, R = 10, wait of P + 4                210,858      3 s     pass, bypass never used
``loop_early_read``     P = 2, R = 2, wait, two-voxel line tile     127          1 s     fails as expected, update lost
``loop_p3_read_9``      P = 3, R = 9, three-voxel line tile         48           1 s     fails as expected, read and write on one bank
======================  ==========================================  ===========  ======  =====================================

The passing configurations have three voxels, four offsets and up to eight
pairs. The line tiles place voxel *i* at x = *i*, so that their pairs are
those of a real tile at offsets 12, 13 and 14, and every pair of the tile
is issued.

What the loop model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One sum stands for the 16 sums of a row, and the lanes are reduced to the
cycle of the add. The accumulator clear and the drain are left out, because
they never overlap compute, so the rows start cleared. Features, weights,
the probe and the compactor are left out, and the queue head may be empty or
hold any next pair in order. The weight reload is not followed through the
weight memories and the lanes, so the model does not check that the new
offset's weights are in place for its first pair. The wrapper's request
flip-flops, one cycle before each macro access, are not modelled.

Findings of the loop model
~~~~~~~~~~~~~~~~~~~~~~~~~~

The specified loop is correct at P = 2, 3 and 4. No update is lost, updates
to one voxel are applied in issue order, no bank sees a read and a write in
one cycle, and every tile completes. The bypass is used at P = 2 and 3.

The bypass is reached only across an offset change. Two pairs of one voxel
always belong to different offsets, so they are one slot apart only when the
voxel is the last output of one offset and the first of the next, with no
empty slot between them. With any wait at an offset change the two pairs
are at least two slots apart, and the ``_wait`` configurations show that the
bypass is then never selected. If the RTL ever has to wait at an offset
change, the bypass select becomes unreachable, its coverage point cannot be
met, and a mutant that breaks it will survive.

The early read of finding R1 fails on the two-voxel tile of that finding,
which shows that the model can fail. A read at R = 9 at P = 3 meets the
write-back of the pair one slot ahead on the same bank, which is why R is 8
at P = 3 and the read word waits one cycle for the add.

Tile protocol
-------------

The model follows the rules of Bislig-SCE interface (Operation, Register
port, Where requests meet, Resets), the register port and resets of
Bislig-SCE specification (Interfaces), and findings R3 and R4 of Bislig-SCE
design review. Each edge of ``clk`` and of ``reg_clk`` is one step, and the
two clocks step in any order, so no ratio between them is assumed. Each
reset pin can fall at any time. ``rst_n`` passes a two-stage synchroniser in
each of the two domains, and ``reg_rst_n`` one in the ``reg_clk`` domain
only.

The model contains these parts.

* The host drives the pins. It offers load beats in any cycle, holds a beat
  until it is taken, raises ``reg_req`` with one of four accesses, holds it
  until ``reg_ack``, and drives ``result_ready`` freely. In the
  configurations named ``_drop`` it may also drop ``reg_req`` while a reset
  pin is low, and raise a new request at any later edge.
* ``reg_port`` takes a request when ``reg_req`` is high, no access is in
  flight, and ``reg_req`` has fallen since the last ``reg_ack`` (the spent
  flag). It loads the holding register, flips its request toggle, and
  synchronises the acknowledge toggle into a mirror register. It raises
  ``reg_ack`` for one cycle with the returned data if ``reg_req`` has stayed
  high since the request was taken. Otherwise the acknowledge is consumed
  without ``reg_ack``.
* ``rst_n`` clears both sides of the handshake: toggles, synchroniser
  stages, mirror and flags. ``reg_rst_n`` alone holds ``reg_ack`` low and
  keeps new requests out while it is on, and clears nothing. The mirror
  holds during that reset, so an acknowledge that arrives then stays
  pending until the reset ends.
* The core side synchronises the request toggle, performs the access with
  the held request, stores read data in its return register, and flips the
  acknowledge toggle.
* The register file holds phase, done, idle, load_error, start_error and
  VOXEL_COUNT (valid or not valid). STATUS is the register that is read. A
  start is judged on the state of the cycle in which it reaches the core.
* The loader takes a header and one data beat a segment, and a refused
  header sets load_error and drops its beat. ``load_ready`` is a register
  that follows the phase one cycle late and falls for one cycle after every
  header. The drain sends three beats with ``result_last`` on the third.
  Loader and drain sit behind a clock gate whose enable has the core reset
  ORed in.
* Compute ends at any later cycle.

The host's accesses are writes of VOXEL_COUNT, CONTROL.start and
CONTROL.error_clear, and reads of STATUS. A message that the receiving side
does not expect fails the check, as follows.

======================================================  =============================================
Check                                                   Fails when
======================================================  =============================================
register access with no request                         the core performs an access that is neither the request that the host holds nor a dropped request that ``reg_port`` took and no ``rst_n`` has cut
request taken twice                                     the core performs the request that the host holds a second time, with no ``rst_n`` ended in between
request while the port is busy                          ``reg_port`` takes a request while the core side, out of reset, still holds a change of the handshake
acknowledge with no request                             ``reg_ack`` is high while ``reg_req`` is low, other than in the cycle after the host dropped ``reg_req``
acknowledge of a request that has not reached the core  ``reg_ack`` comes for a request that the core has not performed since the last ``rst_n`` ended
read returned the wrong data                            ``reg_rdata`` differs from the STATUS value that the core read for this request
result beat with no tile                                a result beat is taken when no accepted tile has beats left
result_last on the wrong beat                           ``result_last`` is not on exactly the tile's final beat
data beat where a header was expected                   the loader and the host disagree on where a segment ends
header where a data beat was expected                   the loader and the host disagree on where a segment ends
data beat taken outside the load phase                  the loader takes a data beat during compute or drain, so that its write falls in the tile
handshake in step after every reset                     with every reset off, the toggles, their synchroniser stages and the mirror hold more than one pending change
request acknowledged and tile drained                   a state after the last reset cannot reach a state with no request outstanding and the load phase
tile running beside an open segment (cover)             no tile computes or drains with a load segment open
acknowledge held through ``reg_rst_n`` (cover)          in a configuration that pulses ``reg_rst_n``, no acknowledge is pending in the mirror while that reset is on
acknowledge of a dropped request pending (cover)        in a ``_drop`` configuration, no acknowledge is pending for a request whose ``reg_req`` fell
======================================================  =============================================

A request may take effect twice only when a ``rst_n`` reset ended between
the two, as Bislig-SCE interface (Resets) allows for a request held across
``rst_n``. Across ``reg_rst_n`` alone it stays the same request and takes
effect once. Ownership of the handshake is checked by the busy check and the
handshake invariant. ``reg_port`` may flip its request toggle and load the
holding register only when the whole loop has settled or the core side is
in reset. The core flips the acknowledge toggle only for a pending request,
and with every reset off at most one change is on its way around the loop.

=============================  ===========================================  ==========  ======  ========================================================
Configuration                  Constants                                    States      Time    Result
=============================  ===========================================  ==========  ======  ========================================================
``tile``                       as specified, host holds ``reg_req``         2,204,208   110 s   pass
``tile_drop``                  host drops ``reg_req`` in a reset, only      2,037,856   54 s    pass
                               ``reg_rst_n`` pulsed
``tile_drop_core_reset``       host drops ``reg_req`` in a reset, only      1,048,936   21 s    pass
                               ``rst_n`` pulsed
``tile_reg_reset_clears``      ``reg_rst_n`` clears the handshake on both   690,472     12 s    fails as expected, request taken twice
                               sides
``tile_r3_fault``              each reset clears its own side only          43,242      1 s     fails as expected, request taken twice
``tile_r3_core_reset``         as above, only ``rst_n`` pulsed              42,420      1 s     fails as expected, handshake in step after every reset
``tile_r4_fault``              reset not ORed into the clock gates          42,400      1 s     fails as expected, header where a data beat was expected
``tile_reset_return_data``     return register cleared by reset             126,058     2 s     fails as expected, read returned the wrong data
``tile_start_with_header``     ``load_ready`` kept high after a header      112,050     3 s     fails as expected, data beat taken outside the load phase
=============================  ===========================================  ==========  ======  ========================================================

The search takes 12 to 24 s of each passing run, and the rest is the
progress check, which rumur runs on one thread. The host drops ``reg_req``
only in the ``_drop`` configurations, each of which pulses one reset pin
after power-up. With drops and both pins pulsed, the search had not ended
after 15 million states and 400 s, so that combination is left out.

What the protocol model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model starts inside the power-up reset, after it has reached every
flip-flop, so a random start state is left to the bench. Registers ID,
CYCLES and PAIRS, unmapped addresses, reads of registers other than STATUS,
and CONTROL with both bits set are left out, since they cross the port in
the same way. VOXEL_COUNT is only valid or not valid, a tile has one voxel
(three result beats), and a segment has one data beat. The contents of
beats and memories are not followed. The 4 to 12 cycle bound on an access
is not checked, because the clocks have no ratio in the model. Progress is
checked as reachability, with no further reset allowed, and not as a bound
in cycles. The minimum reset length is modelled as a release that comes only
after the reset has passed both synchroniser stages in every domain that it
reaches and held one more edge in each, which the 16 ns of Bislig-SCE
interface (Resets) ensures. A request dropped while both reset pins are low
is explored only in the power-up reset. The core's ready flag, which keeps
``reg_port`` from taking a request until the core side is out of reset, is
not modelled. A request taken earlier waits in the core's synchroniser,
which keeps its toggle as a level, so the order of events is the same.
Metastability is covered only as the order of edges around a pin change.
Scan is left out.

Findings of the protocol model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specified protocol passes every check. ``rst_n`` clears both sides of
the handshake, no phantom access or acknowledge follows either reset, read
data is correct, a request held through ``rst_n`` is taken again after the
resets end and is then acknowledged, and every request is acknowledged once
the resets stay off. Across ``reg_rst_n`` alone an access in flight is
performed once. Its acknowledge waits in the mirror and comes once after the
reset if ``reg_req`` is still high. A request that the host drops in the
reset is still performed once, and its acknowledge is consumed without
``reg_ack``. A new request then waits for that access to end and is taken
as new. One ``reg_ack`` can still come in the cycle right after the drop,
because ``reg_port`` sampled ``reg_req`` high at that edge. It belongs to
the dropped request, which has then taken effect.

A start that reaches the core in the cycle in which a header is taken is
accepted, and the tile runs with that segment open. Its data beat is taken
in the next load phase. Since ``load_ready`` follows the phase one cycle
late, it must also fall in the cycle after a header. Kept high there
(``tile_start_with_header``), it lets the data beat in during the first
compute cycle, and the beat's write falls in the tile.

When ``reg_rst_n`` clears the handshake on both sides
(``tile_reg_reset_clears``), the core performs a write as the reset reaches
it, and the held ``reg_req`` is taken again as a new request once the reset
ends. The write then acts twice. A CONTROL.start runs two tiles, or is
refused the second time and sets start_error, and an error clear performed
twice can also clear an error that arose between the two.

The R3 fault fails twice over. A ``reg_rst_n`` pulse that arrives as
``reg_port`` flips its request toggle clears the toggle one edge later, so
the core sees two changes and performs the request a second time. A
``rst_n`` pulse after the core has performed a request clears the core's
side alone. ``reg_port`` then keeps a toggle and a mirror that no longer
match the core's, more than one change is pending once the resets are off,
and the acknowledge that follows comes for a request that the core has not
performed since the reset. The R4 fault keeps an open segment through a
reset when the loader is paused, so the next header is taken as data.

Decisions for the specification
-------------------------------

These points are left open by Bislig-SCE interface and Bislig-SCE
specification, and the protocol model fixes them as follows.

1. ``reg_port`` takes a request when ``reg_req`` is high, no access is in
   flight, and ``reg_req`` has fallen since the last ``reg_ack``. ``rst_n``
   clears that spent flag with the rest of the handshake, so a request
   still held when both domains leave reset is taken again as a new one.
   ``reg_rst_n`` alone keeps the request toggle, the spent flag, and the
   acknowledge synchroniser and mirror. An access in flight is then
   performed once, and a request that was acknowledged is not taken again
   while ``reg_req`` stays high.
2. The holding register of the request and the core's return register are
   not reset. ``reg_port`` can still raise ``reg_ack`` in the ``reg_clk``
   cycles before a reset reaches it, and a cleared return register then
   gives wrong read data (configuration ``tile_reset_return_data``). The
   holding register must also keep its value, because the model assumes no
   clock ratio, and an access in flight across ``reg_rst_n`` alone is
   performed with it after the reset has reached ``reg_port``.
3. After a reset pin falls, ``reg_ack`` can still be high in the next three
   ``reg_clk`` cycles for a request that reached the core before the reset,
   and its read data is valid. After that it is held low until the reset
   ends.
4. A start that reaches the core in the cycle in which a header is taken is
   judged on the state of that cycle, in which the segment is not yet open,
   so the header does not make it refused. The header opens its segment, and the segment's
   data beats are taken after the tile, in the next load phase, as
   Bislig-SCE interface (Where requests meet) gives. ``load_ready`` falls
   in the cycle after every header, so that no data beat is taken in the
   first compute cycle (configuration ``tile_start_with_header``). A start
   in the cycle of a segment's last data beat finds the segment still open
   and is refused.
5. While ``rst_n`` is low the host may drop a beat that it offers, and a beat
   still offered when ``rst_n`` is released must be a header.
6. The host holds ``reg_req`` until it sees ``reg_ack``, or drops it while a
   reset pin is low. A request held through ``reg_rst_n`` alone is the same
   request and is acknowledged once after the reset. A request that
   ``reg_port`` took and the host then dropped is performed once, unless
   ``rst_n`` cuts it, and gets no ``reg_ack`` other than one in the cycle
   right after the drop. A new request raised after the drop is taken once
   that access has ended.

The loop model agrees with the specification on the rest. Macro accesses
count in the cycle in which the macro performs them, the compare looks only
at the pair one slot ahead, and an offset change costs no issue slot.

Counterexamples and bench cases
-------------------------------

Every counterexample becomes a bench case, and the cover of the bypass and
the path of a dropped request become two more. The cases below are given at
the pins, with formats from Bislig-SCE interface (Data formats, Load
segments), and each names the bench run of Bislig-SCE specification
(Verification) that it joins. Each must pass on the design as specified.

Two-voxel line (*r1 distances*, finding R1, ``loop_early_read``)
  Load voxel 0 at (0, 0, 0) and voxel 1 at (1, 0, 0), a voxel map with
  these two entries and every other bucket empty, features 1 in every
  channel of voxel 0 and 2 in every channel of voxel 1, and weights 1, 2
  and 3 in every entry of offsets 12, 13 and 14. Write VOXEL_COUNT = 2 and
  CONTROL = 0x1. The pairs issue as offset 12 to voxel 1, then offset 13 to
  voxels 0 and 1, then offset 14 to voxel 0. The six result beats must carry
  128 in every channel of voxel 0 and 80 in every channel of voxel 1. The
  early read gives 192 and 96, with or without the wait. Run it at
  LANES = 8, 6 and 4.

Bypass across an offset change (*r1 distances*, cover of ``loop_p2`` and ``loop_p3``)
  Load voxel 0 at (1, 0, 0), voxel 1 at (2, 0, 0) and voxel 2 at
  (0, 1, 0), with feature *i* + 1 in every channel of voxel *i* and weight
  *k* - 10 in every entry of offsets 11 to 15. Voxel 0 is then the only
  output of offsets 14 and 15, so its two pairs issue one slot apart and the
  second takes the bypass. The sums must be 416, 128 and 160 in every
  channel of voxels 0, 1 and 2. Run it at LANES = 8, 6 and 4, with a
  coverage point on the bypass select at LANES = 8 and 6.

Two pairs of one bank in consecutive slots (*r1 distances*, ``loop_p3_read_9``)
  Load six voxels at (0, 0, 0), (1, 0, 0), (0, 0, 10), (0, 0, 20),
  (0, 0, 30) and (1, 0, 30), with feature *i* + 1 in every channel of voxel
  *i* and weights 1, 2 and 3 in every entry of offsets 12, 13 and 14. At
  offset 12 only voxels 1 and 5 have pairs, and at offset 14 only voxels 0
  and 4, so two pairs of one bank issue in consecutive slots. The sums must
  be 128, 80, 96, 128, 448 and 272 in every channel of voxels 0 to 5. A read
  at issue + 9 at LANES = 6 collides with the write-back of the pair ahead.
  Run it at LANES = 8, 6 and 4, with an assertion that no accumulator bank
  is read and written in one cycle.

``reg_rst_n`` as the request toggle flips (*resets*, finding R3, ``tile_reg_reset_clears``, ``tile_r3_fault``)
  With VOXEL_COUNT = 1 and the engine idle, raise ``reg_req`` for a write of
  CONTROL = 0x1 and hold it until ``reg_ack``. Assert ``reg_rst_n`` alone
  for 16 ns so that it falls in one ``reg_clk`` cycle of the access, from
  the cycle in which ``reg_req`` rises to the cycle of ``reg_ack``, one run
  for each cycle. Run the sweep twice, once with ``result_ready`` high and
  once with it held low until both the reset and the access have ended. A
  start that acts twice runs a second tile when the drain is free, and is
  refused when the drain is stalled. In every run exactly one tile must run,
  with three result beats and ``result_last`` on the third, exactly one
  ``reg_ack`` must come, and while ``reg_req`` is high, and
  STATUS.start_error must read clear afterwards. A repeated write is not visible at the pins
  for every register, so the bench also asserts that the core performs
  each request at most once between ``rst_n`` resets.

``reg_req`` dropped during ``reg_rst_n`` (*resets*, ``tile_drop``)
  Raise a write of VOXEL_COUNT = 1, and assert ``reg_rst_n`` alone for
  16 ns so that it falls after ``reg_port`` has taken the request and
  before ``reg_ack``. Drop ``reg_req`` while ``reg_rst_n`` is low, and raise
  a read of VOXEL_COUNT, once before the reset is released and once after,
  one run each. A ``reg_ack`` in the cycle right after the drop belongs to
  the write. Apart from that exactly one ``reg_ack`` must come, for the
  read, and it must return 1.

``rst_n`` alone after the core took a write (*resets*, finding R3, ``tile_r3_core_reset``)
  Write VOXEL_COUNT = 1 and assert ``rst_n`` for 16 ns about two ``clk``
  cycles after the ``reg_clk`` edge at which ``reg_port`` takes the request,
  before ``reg_ack``. Check that exactly one ``reg_ack`` comes while
  ``reg_req`` is high and none while it is low. VOXEL_COUNT must then read 0
  if that ``reg_ack`` came before both resets were off, and 1 if it came
  after, for the request taken again. Repeat after an acknowledged write of
  VOXEL_COUNT = 1 with ``reg_req`` low, and check that VOXEL_COUNT then
  reads 0 and that no ``reg_ack`` comes.

Loader paused across ``rst_n`` (*resets*, finding R4, ``tile_r4_fault``)
  Send a header for one data beat, then keep ``load_valid`` low. Assert
  ``rst_n`` for 16 ns and release it. Send a header and its data beat and
  check that the segment is loaded, that STATUS.load_error is clear and
  that STATUS.idle is set. The same case with the first header taken in the
  three ``clk`` cycles after ``rst_n`` falls must pass too.

Read data across a reset (*resets*, ``tile_reset_return_data``)
  After power-up, with no tile run yet, read STATUS. Assert ``rst_n`` so
  that it falls after the core has taken the read and within one
  ``reg_clk`` cycle before ``reg_ack``. If ``reg_ack`` comes before the reset
  reaches ``reg_port``, ``reg_rdata`` must read 0x00000020 (phase load,
  idle).

Start in the cycle of a header (*refused start*, ``tile_start_with_header``)
  With VOXEL_COUNT = 1 and the engine idle, write CONTROL = 0x1 and offer a
  header for one data beat, then its data beat, holding each until it is
  taken. Sweep the header over every ``clk`` cycle from 4 to 12 ``reg_clk``
  cycles after ``reg_req`` rises, one run each, with a coverage point on a
  header taken in the cycle in which a start is accepted and in the cycle
  after. Every run must end in one of two ways. Either the header came
  first, the start is refused and sets start_error, and the data beat is
  taken at once. Or the tile runs with three result beats, start_error
  stays clear, and the data beat is taken only after ``result_last``, in the
  next load phase, after which STATUS.idle is set. A data beat taken during
  compute or drain fails.
