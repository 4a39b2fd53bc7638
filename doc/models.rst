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
at most two threads and a limit of 300 s. It prints a progress line every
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
reset pin can fall at any time and passes a two-stage synchroniser in each
of the two domains, four in all.

The model contains these parts.

* The host drives the pins. It offers load beats in any cycle, holds a beat
  until it is taken, raises ``reg_req`` with one of four accesses, holds it
  until ``reg_ack``, and drives ``result_ready`` freely.
* ``reg_port`` takes a request on a rising edge of ``reg_req``, loads the
  holding register, flips its request toggle, synchronises the acknowledge
  toggle and raises ``reg_ack`` for one cycle with the returned data.
* The core side synchronises the request toggle, performs the access with
  the held request, stores read data in its return register, and flips the
  acknowledge toggle.
* The register file holds phase, done, idle, load_error, start_error and
  VOXEL_COUNT (valid or not valid). STATUS is the register that is read.
* The loader takes a header and one data beat a segment, and a refused
  header sets load_error and drops its beat. The drain sends three beats
  with ``result_last`` on the third. Both sit behind a clock gate whose
  enable has the core reset ORed in.
* Compute ends at any later cycle.

The host's accesses are writes of VOXEL_COUNT, CONTROL.start and
CONTROL.error_clear, and reads of STATUS. A message that the receiving side
does not expect fails the check, as follows.

==============================================  =============================================
Check                                           Fails when
==============================================  =============================================
register access with no request                 the core performs an access that the host has not raised, or with other held data
request taken twice                             the core performs one request twice with no reset in between
request while the port is busy                  ``reg_port`` sees a new request before the last one was acknowledged
acknowledge with no request                     ``reg_ack`` is high while ``reg_req`` is low
acknowledge of a request that has not reached   ``reg_ack`` comes for a request that the core has not performed since the last reset ended
the core
read returned the wrong data                    ``reg_rdata`` differs from the STATUS value that the core read for this request
result beat with no tile                        a result beat is taken when no accepted tile has beats left
result_last on the wrong beat                   ``result_last`` is not on exactly the tile's final beat
data beat where a header was expected,          the loader and the host disagree on where a segment ends
header where a data beat was expected
no segment open outside the load phase          compute or drain runs with a load segment open
handshake in step after every reset             with every reset off, the toggles, their synchroniser stages and the mirror hold more than one pending change
request acknowledged and tile drained           a state after the last reset cannot reach a state with no request outstanding and the load phase
==============================================  =============================================

A request may take effect twice only when a reset ended between the two, as
Bislig-SCE interface (Resets) allows for a request held across a reset.
Ownership of the handshake is checked by the busy check and the handshake
invariant. ``reg_port`` may flip its request toggle and load the
holding register only after the last request was acknowledged, the core
flips the acknowledge toggle only for a pending request, and with every
reset off at most one change is on its way around the loop.

=============================  ====================================  ==========  ======  ===============================================
Configuration                  Constants                             States      Time    Result
=============================  ====================================  ==========  ======  ===============================================
``tile``                       as specified                          2,740,032   149 s   pass
``tile_r3_fault``              each reset clears its own side only   105,568     2 s     fails as expected, request taken twice
``tile_r3_core_reset``         as above, only ``rst_n`` pulsed       30,374      1 s     fails as expected, acknowledge with no request
``tile_r4_fault``              reset not ORed into the clock gates   65,367      2 s     fails as expected, header where a data beat was expected
``tile_reset_return_data``     return register cleared by reset      166,260     3 s     fails as expected, read returned the wrong data
``tile_start_with_header``     start judged before the load beat     173,073     3 s     fails as expected, no segment open outside the load phase
=============================  ====================================  ==========  ======  ===============================================

About 30 s of the ``tile`` run is the search, and the rest is the progress
check, which rumur runs on one thread.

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
after the reset has passed both synchroniser stages in both domains and held
one more edge in each, which the 16 ns of Bislig-SCE interface (Resets)
ensures. Metastability is covered only as the order of edges around a pin
change. Scan is left out.

Findings of the protocol model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specified protocol passes every check. Either reset clears both sides of
the handshake, no phantom access or acknowledge follows a reset, read data
is correct, a held request is taken again after the resets end and is then
acknowledged, and every request is acknowledged once the resets stay off.

The R3 fault fails twice over. A ``reg_rst_n`` pulse that arrives as
``reg_port`` flips its request toggle makes the core take the request a
second time while the reset is still on. A ``rst_n`` pulse after the core
has taken a request makes ``reg_port`` see two acknowledge edges, so a
second ``reg_ack`` comes with ``reg_req`` low. The R4 fault keeps an open
segment through a reset when the loader is paused, so the next header is
taken as data.

Decisions for the specification
-------------------------------

These points are left open by Bislig-SCE interface and Bislig-SCE
specification, and the protocol model fixes them as follows.

1. ``reg_port`` takes a request on a rising edge of ``reg_req``, and a reset
   clears the edge detector. A request still held when both domains leave
   reset is therefore seen as new, which is how it is taken again.
2. The holding register of the request and the core's return register are
   not reset. ``reg_port`` can still raise ``reg_ack`` in the ``reg_clk``
   cycles before a reset reaches it, and a cleared return register then
   gives wrong read data (configuration ``tile_reset_return_data``). The
   holding register must also keep its value, because the model assumes no
   clock ratio. With ``clk`` faster than ``reg_clk`` the core always reads
   it before the reset reaches ``reg_port``.
3. After a reset pin falls, ``reg_ack`` can still be high in the next three
   ``reg_clk`` cycles for a request that reached the core before the reset,
   and its read data is valid. Only after that is it held low. The sentence
   on ``reg_ack`` in Bislig-SCE interface (Resets) should give this window,
   as it does for ``load_ready``.
4. A start that reaches the core in the cycle in which a header is taken is
   refused, and start_error is set. If the start were judged on the state
   before that cycle, the tile would compute with the segment open
   (configuration ``tile_start_with_header``).
5. While ``rst_n`` is low the host may drop a beat that it offers, and a beat
   still offered when ``rst_n`` is released must be a header.
6. The host holds ``reg_req`` through a reset until it sees ``reg_ack``.

The loop model agrees with the specification on the rest. Macro accesses
count in the cycle in which the macro performs them, the compare looks only
at the pair one slot ahead, and an offset change costs no issue slot.

Counterexamples and bench cases
-------------------------------

Every counterexample becomes a bench case, and the cover of the bypass
becomes one more. The cases below are given at the pins, with formats from
Bislig-SCE interface (Data formats, Load segments), and each names the bench
run of Bislig-SCE specification (Verification) that it joins. Each must pass
on the design as specified.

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

``reg_rst_n`` as the request toggle flips (*resets*, finding R3, ``tile_r3_fault``)
  With VOXEL_COUNT = 1 and the engine idle, raise ``reg_req`` for a write of
  CONTROL = 0x1. Assert ``reg_rst_n`` for 16 ns so that it falls less than
  one ``reg_clk`` cycle before the edge at which ``reg_port`` takes the
  request, and keep ``reg_req`` high. Check that ``reg_ack`` stays low until
  both resets are off, that exactly one ``reg_ack`` follows, and that the
  tile starts once, with three result beats. Then repeat with the reset
  falling in each ``reg_clk`` cycle of the transfer. In every run exactly
  one ``reg_ack`` comes while ``reg_req`` is high, the tile starts once, and
  STATUS.start_error is set only if the start took effect before the reset
  and was refused when taken again. The double access of the fault is not
  visible at the pins, so the bench also asserts that the core performs at
  most one access a request between resets.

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
  With VOXEL_COUNT = 1, write CONTROL = 0x1 and offer a header for one data
  beat so that it is taken in the ``clk`` cycle in which the start reaches
  the core, and hold its data beat back until the end of the run. Sweep
  the header over every ``clk`` cycle from 4 to 12 ``reg_clk`` cycles after
  ``reg_req`` rises, one run each. In every run either the tile starts and
  the header waits with ``load_ready`` low until the drain ends, or the
  header is taken and start_error is set. A tile that starts after its
  header was taken fails.
