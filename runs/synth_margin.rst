Synthesis margin
================

Synthesis met the clock by its own estimate with nothing to spare: the worst lane path (a partial product into
``u_multiplier_b``) arrived 3 ps before it was needed. The estimate knows neither the scan flops, which replace every
flop after the floorplan and cost each path about 0.18 ns at the slow corner, nor all of the wire that placement
adds. Left like that, the layout would start with every multiplier stage negative.

Synthesis now aims 0.18 ns tighter (setup uncertainty 0.37 ns in place of 0.19 ns) and with a late cell derate of
10% in place of 5%. Both settings stay in the synthesis script. The constraints for layout and sign-off are unchanged.
Both runs used commit ``f12b7c4`` at the slow corner:

=================================== =============== ===============
Figure                              Without margin  With margin
=================================== =============== ===============
Standard cells                      156,887         156,920
Standard-cell area (um2)            2,189,076       2,199,787
Worst lane path, arrival (ns)       5.833           5.628
Worst lane path, slack (ns)         0.003           0.025
=================================== =============== ===============

The slack of the second run counts the tighter aim, so the lane paths now have about 0.2 ns for scan and wire, for
0.5% more area. The worst path at the top level is then the SRAM read into the profile stage's ``read_q`` register
(5.704 ns against 5.681 ns needed under the tighter aim), which synthesis cannot shorten. It has about 0.16 ns to
spare against the sign-off setup. The reset release at the inverted-clock launch registers is still the worst path of
the estimate, as in the first synthesis, and is left to the layout's reset buffering. Neither run was placed.
