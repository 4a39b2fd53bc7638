Clock tree: skew bound and SRAM clock pins
==========================================

The tree builder spends skew on data paths unless a skew bound holds it, and
it buys a tighter bound with insertion delay. The SRAM clock pins are taken
off before the tree is built and hung on the register tree after it.

Run A bounded skew at 30 ps and put each SRAM's clock buffer at the SRAM pin.
Trial global routes overflowed 8 tracks on M4 and M6 at the pin edge of the
weight macros. A lower M4 and M6 adjustment (0.15) and a soft blockage over
the first 4.32 um of the weight channel brought the overflow to zero. Sign-off
timing passed with setup +9.1 ps and hold +4.9 ps, but the clock at SS had
373.5 ps of insertion delay, only 6.5 ps inside the 380 ps limit.

Run C loosened the bound to 40 ps. One track of overflow returned on M6, the
only horizontal layer over the SRAMs, and an M6 adjustment of 0.10 cleared it.
Insertion delay fell to 355.8 ps but skew rose to 53.4 ps. The 751 latest
flip-flops all sat under tree nets that also carried the long wire to an SRAM
clock pin.

=========  ====================  ==========  ===========
Run        Bound                 SS delay    SS skew
=========  ====================  ==========  ===========
A          30 ps                 373.5 ps    39.0 ps
C          40 ps                 355.8 ps    53.4 ps
E          35 ps, see 04_final   338.3 ps    28.4 ps
=========  ====================  ==========  ===========

A trunk forced to a root at the die centre measured 402 to 416 ps, over the
limit, so the builder's tree was kept with its first three levels on the
double-spaced rule on M6 and M7. Its first branch lies at about (84, 122) um,
not at the die centre as the plan has it.
