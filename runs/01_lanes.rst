Sizing parameter at the first synthesis
=======================================

LANES sets the size of the engine. The first synthesis of the whole RTL ran
at LANES = 8 and LANES = 4 with the slow-corner Liberty and the functional
constraints (``make synth`` and ``make synth LANES=4`` in a second build folder).

=====================  ===========  ===========
Figure                 LANES = 8    LANES = 4
=====================  ===========  ===========
cells (macros aside)   60,790       43,665
flip-flops             18,184       15,373
clock gates            163          136
cell area (um2)        9,792        7,333
worst slack estimate   +0.2 ps      +1.3 ps
=====================  ===========  ===========

The count as placed adds the scan swap, the clock tree, repair and about
12,000 hold cells on the SRAM inputs. At LANES = 8 the final layout holds
79,385 cells, the nearest legal value to the planned 78,000, so LANES = 8 was
kept. LANES = 4 would have come to about 60,000 cells as placed.

The binding path at both sizes is the 8 x 8 multiply stage of the lanes
(``weight_now`` to ``product``), met with no spare at synthesis. Repair after
the clock tree closed it, with 17% SLVT in the final netlist.
