.. ----------------------------------------------------------------------------
.. r03_first_route.rst : first pass to GDS at eight channels
.. ----------------------------------------------------------------------------

===========================================
R03 First pass to GDS at eight channels
===========================================

The eight-channel netlist was taken from floorplan to a merged GDS at the planned outline of 1,605 x 1,145 um, in a
work folder of its own. Each stage took 5 to 15 s on 8 threads. The figures are the flow's own, from the stage
reports (estimates before routing, extracted parasitics after). Hold is the worst of the fast and slow corners.

====================  =========  =====  =========  ================================  =====  =========================
Stage                 WNS, ns    TNS    Hold, ns   Overflow                          DRC    Area, um2 (utilization)
====================  =========  =====  =========  ================================  =====  =========================
detail_place          +0.454     0      -0.528     (ideal clocks, before the tree)          961,468 (52%)
clock_tree            +0.401     0      +0.084                                              986,013 (54%)
global_route          +0.431     0      +0.093     2 Metal2 edges by one track              987,417 (54%)
detail_route          +0.455     0      +0.068                                       0      987,417
eco                   +0.455     0      +0.093                                       0      987,880
finish                +0.455     0      +0.093                                       0      987,880 (53.7%)
====================  =========  =====  =========  ================================  =====  =========================

The sign-off command's slack and electrical checks were then run on this layout and passed: setup slack +0.474 ns
(func, slow corner), hold slack +0.088 ns (fast corner, both modes), shift setup +1.83 ns.

Three faults were found. The first sign-off run failed electrical on 107 ports with no buffer, so the clock-tree
stage now buffers every port first. Cloning stopped at eight channels, because a register fed by an earlier clone
group was cloned onto that group's held net; the clone script now lifts the hold for that connection. A whole
sign-off run then stopped in its netlist reader on a clone buffer whose instance and output net had one name, and
three nets read as having no parasitics; the clone script now names the buffer's net apart. The layout was at 53.7%
against the target of 56%, which set the frozen outline of R04.

The global route's two overflowing edges had free tracks in fact (demand 22% overall, 31% on Metal2). No DRC deck
was run on this layout.
