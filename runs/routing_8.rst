Seventh pass: route8 from synthesis with wider repair margins
=============================================================

Route8 is the flow at defb7ea from synthesis, run by ``make flow NUM_CORES=12`` on a machine that
held none of route6b's databases. It raised the setup margin from 0.05 to 0.25 ns and the hold margin
from 0.1 to 0.2 ns, because route6b lost 0.153 ns of setup and 0.024 ns of hold between the global
route and sign-off's extraction, and it allows a third antenna round after the first detailed route.
The run was stopped in its first detailed route when this pass ended, so it has no routed database
and no sign-off run.

A first start with a 50% slew and 20% capacitance margin for every ``repair_design`` was stopped in
the placement's repair. By net 58,000 of 65,197 it had resized 19,089 cells and added 33,128 buffers
(+15.6% area), against 17,851 buffers for the whole repair at the platform's margins. Those margins
were restored, and the slew misses at the diodes are left to the post-route ECO.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route6b (0.05 / 0.1 ns)
     - Route8 (0.25 / 0.2 ns)
   * - setup at ss, flow wire model
     - -0.118 ns
     - +0.111 ns
   * - hold at ff
     - +0.01 ns
     - +0.135 ns
   * - setup with the kit update's wire capacitance
     - -0.608 ns (route6)
     - -0.595 ns (TNS -10.78 ns)
   * - hold buffers after the tree and at the global route
     - 1,093 (route6)
     - 6,455 and 183
   * - overflow
     - 0
     - 0
   * - nets over the antenna ratio after the hook
     - 0
     - 1

The hold margin of 0.2 ns found 6,515 endpoints at the tree and put in six times as many buffers as
before. Their share of the cell area was not measured in this pass (``make flow-hold`` runs after the
finish), and the kit update replaces every ``dlygate4sd3_1`` among them. The tree's padding ended with
the line clock's register sinks between 3.270 and 3.643 ns on placement parasitics, so the insertion
limit of 3.5 ns is already missed before routing. Setup repair at the global route left 35 endpoints
that it could not mend, and then read +0.111 ns.

First detailed route
--------------------

The router started at about 15:35 and had finished 12 iterations when this pass ended, with the
counts below after each iteration (from ``5_2_route.log``)::

    0: 120307   1: 83623    2: 79164    3: 13354    4: 3398
    5: 2055     6: 1648     7: 1376     8: 907      9: 840
    10: 411      11: 292

Not run
-------

The antenna rounds with the trunk guard, the fill, the post-route ECO (``RTOH_POST_ROUTE_ECO=1``), the
final report, the GDS and sign-off did not run. The trunk guard is therefore still untried on the
block, and every sign-off figure in the README is still route6b's.
