R2: detailed routing of G3
==========================

R2 routes G3 (the P11 netlist, variant ``r2``) in detail with the stock
stage, eight threads and up to 64 iterations. G3 had moved the long nets up
with adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, after R1
had stalled on Metal2 at a flat 0.3. G3 missed setup by 2.4 ns on global-route
parasitics, so R2 was run to learn whether the router converges on this
floorplan and how long it takes, not as a candidate for sign-off.

The router converged in five iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24358.
   [INFO DRT-0199]   Number of violations = 5905.
   [INFO DRT-0199]   Number of violations = 5183.
   [INFO DRT-0199]   Number of violations = 82.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:31:22, elapsed time = 00:29:32, memory = 4105.07 (MB), peak = 4839.46 (MB)
   [INFO GRT-0012] Found 29 antenna violations.
   ...
   [INFO GRT-0015] Inserted 41 diodes.
   [INFO GRT-0015] Inserted 3 diodes.

Antenna repair then took two more rounds (29 violations, then 2), each with
a detailed route of 7 minutes that ended clean. The stage took 56 min 39 s
in all, with a global-route run beside it on four threads.

=================================== ============ ============
item                                R1 (G2)      R2 (G3)
=================================== ============ ============
violations after the first pass     39,562       24,358
violations after the second pass    21,488       5,905
final violations                    stopped      0
detailed routing, first route       stopped      29 min 32 s
antenna rounds                      not reached  2 (44 diodes)
=================================== ============ ============

The Metal2 settings of G3 are kept for every later run. Their cost in
global-route timing is taken up by repair on global-route parasitics (G4)
and by the lanes' change in DR-20.
