g1: static drop at full load
============================

Run r1's sign-off judged the drop at the workload run's average power, 25.9 mW, which is mostly register
configuration. The standard cells draw 8.3 mW over the whole run and 40.6 mW over its sustained window,
where both streams carry two valid samples every cycle. The same check over the sustained window gave
79.4 mW, of which 38.8 mW are the memories (their Liberty power plus the 10.5 mW that the limits add).
From then on sign-off judges the drop over that window.

Each grid below was laid on run r1's routed database by a scratch openroad session (``pdngen -ripup``, the
grid script, ``pdngen``) and judged by ``signoff run --only power,ir`` with the sustained window. The
signal wiring was left as routed, so only the drop is meaningful, not routing or DRC.

==============================================  ====================  ======  ======
Grid                                            Sources               VDD     VSS
==============================================  ====================  ======  ======
r1's own (M8 and M9 1.6 um every 10.8 um)       one point a bump      7.14%   8.15%
2 um M8 and M9 every 5.4 um, seven-cut stacks   one point a bump      3.67%   4.17%
the same, two-cut stacks (flow at run r2)       one point a bump      3.93%   4.53%
the same, two-cut stacks (flow at run r2)       nine, alternating     2.15%   2.57%
M7 straps every 5.4 um, two-cut stacks          one point a bump      3.07%   3.05%
M7 every 5.4 um, four-cut stacks                one point a bump      3.06%   3.01%
M7 every 5.4 um, M5 memory straps every 1.08    one point a bump      2.85%   3.01%
M7 every 5.4 um, two-cut stacks                 nine, overlapping     1.45%   1.27%
M7 every 5.4 um, two-cut stacks                 nine, alternating     1.59%   1.31%
M7 every 5.4 um, two-cut stacks                 five, alternating     1.72%   1.43%
==============================================  ====================  ======  ======

The worst points lay next to the delay-line memories at the north and south edges, 15 to 20 um from the
nearest feed. With one point a bump, every bump's 14 mA entered the grid at one node of one strap, and
the busiest segment carried 15 mA; with a bump's footprint it carried 4 to 6 mA. The nine-point bumps
overlapped the other net's bump 2.7 um away, so the bumps now alternate every 25 um and feed five
points each: the middle strap at 1, 6 and 11 um from its end and the straps of the net on either side
at 6 um (design review, rows G1 to G3). The rows with alternating bumps come from sign-off's own drop
scripts, rerun with those sources on the same window's power, and the others from ``signoff run --only
power,ir``.

The flow now builds M7 straps every 5.4 um with two-cut stacks. More cuts in the stacks changed nothing,
denser memory straps gained 0.2 points on VDD only, and both were left out. Not checked here: routing and
DRC with the denser M7 straps, which only a routed run shows.
