a3: the flow after r1's fixes, stopped in detailed routing
==========================================================

Run a3 is the flow from synthesis at commit 4a1a920, with r1's fixes: M8 and M9 straps of 2 um in every
5.4 um, six-row stacks on the memories, a clock buffer for each memory, scan port buffers, hold repair
from scan_in and the new repair margins. Seven threads.

=========================  ===========================================
Figure                     Value
=========================  ===========================================
clock tree                 2 registers moved to leaves, 9 memory buffers
after the tree             worst setup -6.9 ps, only on scan_en's flow budget; SLVT 83 of 74,343 cells
global route               overflow 0, 27.4% of the resources, worst setup +6.1 ps at 15 ps margin
detailed route             24,828, 4,586, 3,963, 242, 43, 23, 23 violations after passes 0 to 6
=========================  ===========================================

.. code-block:: text

   [INFO DRT-0195] Start 7th stubborn tiles iteration.
       Completing 60% with 23 violations.
   Command terminated by signal 9
   Elapsed time: 1:16:23[h:]min:sec. CPU time: user 28872.88 sys 1136.28 (654%). Peak memory: 48959292KB.

The router's stubborn-tiles pass grew from 23 GB to 49 GB and the kernel stopped it, so no routed
database was written. The 23 markers left after pass 6 are ten M3 spacing and thirteen M3 short
violations between signal wires and VSS, each at the edge of a VSS M7 strap (x = 24.5, 110.7, 121.6,
132.3, 154.1, 175.6 and 186.4 um), where the M2-to-M7 via stacks put a 0.5 um VIA34 pad on M3 at every
row. The same stacks stood in r1, whose router needed about 60 passes to clear its last 19 to 28
markers. Nothing of a3 was signed off.

What follows: the stacks' M3 pads are the cause to work on before the next routed run (fewer columns of
cuts on the M2-to-M7 connection, or a stack that leaves M3 free beside the strap), and the route stage
needs an end to its passes that stops it before memory runs out. Not checked: whether r1's fixes hold
on a routed database.
