Run repeat-03: a second build of release 1.2's flow
===================================================

repeat-03 ran ``make gds handoff THREADS=8`` in a clean clone of a5b053e with
an empty build folder, beside the sign-off checks of route-11. a5b053e holds
the same flow inputs as route-11's 7f21d4e. Every database that it wrote
equalled route-11's (``cmp``):

::

   1_synth equal
   floorplan equal
   pdn equal
   taps equal
   scan_swap equal
   global_place equal
   scan_stitch equal
   place equal
   cts equal
   global_route equal

It was stopped in the second iteration of detailed routing, to give the
sign-off and release runs of route-11 the machine within the session's time.
So detailed routing, eco_route, the ECO, the final stage, the GDS and the
views were not compared, and the equality of release 1.2's later stages
rests on repeat-02, which showed it for the same scripts on release 1.1.
