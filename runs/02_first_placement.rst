First placement of the full netlist
===================================

The first placement used the netlist of that time (66,724 cells, 138 clock
gates) in the planned floorplan: macro columns flush with the north and south
core edges, a band of rows about 50 um tall across the middle, the lanes in a
full-height region between the weight and accumulator macros, and the
accumulators in two rows of six columns facing west.

At the slow corner with ideal clocks and no repair, the worst setup slack was
-62 ps (TNS -3,929 ps) and hold +20 ps. The worst paths were

- ``result_ready`` (300 ps input budget) through eight levels into
  ``u_drain.output_voxel[10]``, and
- the lane adder trees, where an SDFHx1 drove 14 fF (-59 ps).

A trial global route left 25 tracks of overflow on 25 gcell edges, the worst
at (260, 104) um in the accumulator band, at 106%.

Both setup paths are sizing matters that repair after the clock tree fixes,
so the RTL was left as it was. The overflow led to the layer adjustments and
the soft blockage in the weight channel of the routed runs.
