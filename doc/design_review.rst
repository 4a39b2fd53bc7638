Bislig-SCE design review
========================

The plan of Bislig-SCE was reviewed independently against its requirements
before any design work. Concrete cases were worked
through the plan step by step, its budgets were recomputed, and only faults
that could be shown with a failing case were kept (R1 to R9). A second review
of the specification added three cases (S1 to S3). Every fix below is part of
the Bislig-SCE specification and, for the ports and registers, of the
Bislig-SCE interface. Bench runs are named as in the specification's section
Verification.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At P = 2 the row was read at issue + 2 and written at issue + 11. In
       the two-voxel tile (0,0,0), (1,0,0), a pair of v1 issued at 8 reads the
       row at 10, before the write at 11 of the pair of v1 issued at 0. The
       bypass is selected, but a pair of v0 in between has replaced the older
       sums in the write-data register, so offset 12's term of v1 is lost.
       Every distance of two slots or more fails alike.
     - serious
     - The row is read late, at issue + 8 for P = 2 and 3 and issue + 10 for
       P = 4, just in time for the add at P + 8. Only the pair one slot ahead
       can then be pending (none at P = 4), and its sums in the write-data
       register are the one bypass source.
     - Murphi model of the accumulate loop. Bench run *r1 distances*, with the
       two-voxel tile.
   * - R2
     - The kit's models of fakeram_256x128 and fakeram_256x64 OR a write into
       the old word. The clear of a second tile then leaves the first tile's
       sums, and a write-back of 8 over 5 stores 13.
     - serious
     - The project models each of the three shapes with a replacing write,
       for RTL and netlist simulation and for sign-off. Read data is taken
       only in the cycle after a read.
     - Bench run *two tiles*, with a reload of every memory over old contents.
   * - R3
     - A core reset alone after a CONTROL write clears only the core's side of
       the request and acknowledge toggles. The core then sees the held
       request again and restarts the aborted tile, and the register port
       sees two acknowledges with no request. A register-port reset one edge
       after the request toggle flips leaves a phantom access.
     - serious
     - ``rst_n`` is synchronised into both domains and clears both sides of
       the handshake. ``reg_rst_n`` alone holds ``reg_ack`` low and takes no
       request, and a request already taken is performed once and
       acknowledged after the reset. ``reg_ack`` stays low until both domains
       are out of reset.
     - Murphi model of the tile protocol, with both resets. Bench run
       *resets*: each reset in each cycle of a register transfer, both at
       minimum length from a random start, and an access in the first cycle
       after each reset.
   * - R4
     - During a drain with ``result_ready`` low the drain's clock gate is
       closed, so a minimum-length ``rst_n`` never clocks its flip-flops and
       ``result_valid`` stays high with a beat of the aborted tile. A loader
       paused mid-segment keeps its beat counter, and the next header is
       written as data.
     - serious
     - The synchronised reset of each domain is ORed into the enable of every
       clock gate, and the minimum reset length counts the gate's latch.
     - Bench run *resets*: ``rst_n`` at minimum length during a drain with
       ``result_ready`` low and during a paused segment.
   * - R5
     - The probe runs ahead across offsets, and a one-voxel tile has 26 offsets
       without a pair. A queue entry of two indices alone gives the
       single-buffered weights no point at which to reload.
     - minor
     - Each entry carries its 5-bit offset (25 bits in all), and issue
       reloads the weights when the head's offset differs from the loaded one.
     - Bench runs *one voxel* and *workload*, at the dense tile's offset
       boundaries.
   * - R6
     - A header with an unknown target counts words of no known width, so the
       loader cannot tell how many beats to drop, and a data beat may be taken
       as a header.
     - minor
     - Every header counts 128-bit beats.
     - Bench run *bad headers*, each bad header followed by a good segment.
   * - R7
     - At LANES = 6, P = 3 and the write-back comes 12 cycles after issue,
       against 16/6 + 9 = 11.67 taken literally.
     - minor
     - 16/lanes is read as rounded up, as for the pair rate. The bound is
       exact at LANES = 4 and 8.
     - The write-back latency assertion in the accumulator, on every pair.
   * - R8
     - Each of the 3,698 SRAM inputs needs 55 ps plus 8 ps of hold at the fast
       corner against about 35 ps of clock to output. Two to five hold cells
       each add 7,400 to 18,500 cells, in channels that the floorplan had not
       sized.
     - minor
     - The hold cells are counted in the cells as placed, the channels are
       sized for them (at least 10 um beside the weight macros), and the kit's
       HB delay cells are allowed in hold repair.
     - Routed run records, with the hold cell count and the channel widths.
   * - R9
     - From the SW pin to a root near the register mass and back to the west
       band is about 595 um, about 226 ps of trunk. With a clock gate and a
       leaf buffer the deepest path reaches 320 to 360 ps in LVT and about
       400 ps in RVT, against 380 ps.
     - minor
     - LVT is named first, so it gives the flip-flops and clock buffers. The
       root is at the die centre, the trunk has a wide rule, and the tree has
       one level of clock gates.
     - Routed run records for clock insertion, from the insertion-delay and
       skew script at every corner.
   * - S1
     - STATUS reported done before the drain had ended, and register writes
       during the drain were undefined. A host that starts the next tile on
       done clears the accumulator while the drain is still reading it.
     - serious
     - VOXEL_COUNT is latched at the accepted start. A start is accepted only
       when STATUS.idle is set (load phase, no segment open), and otherwise
       sets STATUS.start_error. STATUS.idle marks the end of the drain.
     - Bench run *refused start*.
   * - S2
     - With the result registers clocked up to 380 ps after the clock pin, a
       300 ps output delay counted from the pin would leave 680 - 20 - 300 =
       360 ps, less than the insertion delay alone.
     - minor
     - Port budgets count from the mean clock arrival at the port registers,
       as sign-off times them, so the insertion delay is not charged against
       the 300 ps. The integration notes state the insertion delay (at most
       380 ps) that the SoC balances against, and the port registers lie
       within the port-skew bound of the mean.
     - Sign-off timing of the routed design in both modes, at SS and FF.
   * - S3
     - The first outline of 330 x 220 um counted hold cells, but the
       synthesized netlist has none. Below about 11,450 um2 of cells the die
       ends short of the bump column at x = 325 um, and at 323 x 215 um each
       rail has 12 bumps, not 14.
     - serious
     - The outline is sized from the synthesized netlist without hold cells.
       The grid, the IR budget and the accumulator placement are designed for
       the bumps of the frozen outline. That outline, 325.62 x 217.08 um,
       keeps the east column 0.62 um inside the die, so each rail has 14
       bumps, and sign-off feeds the grid from all of them. Without the
       east column the drop stays at 2.06%, within the 2.4% limit, so the
       seventh column is margin.
     - Static IR drop of the routed design, against the real bump sources.
