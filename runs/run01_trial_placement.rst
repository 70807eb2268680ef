Run 1: trial placement
======================

The first synthesis and placement ran on the RTL as it stood before the first commit, to see where the long
paths were while they were still cheap to fix. Synthesis gave 55,911 cells. The floorplan, scan swap, power grid
and placement ran through with 8 scan chains and no placement fault.

Placed timing at SS in the functional mode, with scan flops, clock gates, 5% OCV and 35 ps of uncertainty but
ideal clocks, missed by one path:

::

   unit                     wns_ps     tns_ps  failing
   u_key_equation             80.6        0.0        0
   u_chien                  -102.7     -102.7        1
   u_erasure_locator         126.2        0.0        0

   Startpoint: u_chien.psi_constant[6]   Endpoint: u_chien.root_flag[5]
   ... XNOR2/XOR2 cone of 33 terms, OR3 zero test ...   arrival 1205.2, required 1102.6

The Chien search summed the 33 lane terms and tested the sum for zero in one cycle, about 13 XOR levels and a
three-level OR after a flop with a large fanout. The Chien search was changed to register the lane sums and
test them for zero in the next cycle, one more cycle of latency that the fixed start time of the search absorbs.
Run 2 shows the result.

Not checked in this run: hold, routing, power.
