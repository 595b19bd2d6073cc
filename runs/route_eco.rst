Repair stage on the routed block
================================

signoff-1 left four misses that belong to the routed block rather than to
the flow's earlier stages: 15 scan ports without a buffer (the flow
buffered the ports while the scan ports were under case analysis), the
hold of the scan inputs into the chain heads in shift mode (the functional
SDC leaves the scan ports free, so no stage saw a budget on them) and a few
nets over the 320 ps slew limit at SS. ``flow/hooks/route_eco.tcl``
repairs them on the router's database: it extracts the wires (RCX, read at
both corners), removes the fill, inserts a BUFx2 at each port that meets
logic directly, gives the scan inputs the shift mode's hold budget, runs
``repair_design`` and ``repair_timing -hold`` (10 ps margin), legalizes,
destroys the wires of every net whose cells were added, moved or resized
and routes incrementally, then fills again.

.. list-table::
   :header-rows: 1

   * - run
     - database
     - port buffers
     - slew buffers
     - hold buffers
     - cells touched
     - detailed route
   * - eco-trial-1
     - route-ru4-2
     - 16
     - 20 (10 nets)
     - 338 (20 ps margin)
     - 917
     - not reached (first version stopped after the repair)
   * - eco-trial-2
     - route-ru4-2
     - 16
     - 20 (10 nets)
     - 10 (10 ps margin)
     - 67
     - stopped at 20% of the first iteration, 0 violations, 34 GB, to free memory for route-ru4-4
   * - eco-1
     - route-ru4-4
     - 16
     - 13 (7 nets)
     - 11
     - 59
     - stopped at 40% of the first iteration, 1,563,645 violations, 43.6 GB

The first trial read the extracted parasitics at one corner only, which
gave 2,535 false hold misses and 338 buffers. With the SPEF read at both
corners the hold misses were the scan inputs alone (9 endpoints). The steps
after the router (fill, supply connection, extraction, reports) were run
once on the unrouted repair and passed.

In eco-1 the router's first iteration swept the whole block, as the full
route does, and jumped from 0 to over 1.5 million violations between 20%
and 30% of it while its memory rose from 34 to 43.6 GB::

   Completing 20% with 0 violations.
   elapsed time = 00:03:25, memory = 34366.02 (MB).
   Completing 30% with 1563645 violations.
   elapsed time = 00:05:32, memory = 43433.14 (MB).

The cause is not found yet. The stage calls ``detailed_route`` without the
flow's own arguments and guides, and the destroyed nets may leave routes
that the router then treats as unrouted. The stage is therefore not on the
path to GDS: ``make eco`` still runs it into ``5_eco.odb``, which nothing
reads, and the four misses stay on the pending list with the figures of the
routed block that finish-ru4-2 took to GDS.

Cause and fix
-------------

The router's log of eco-1 shows the same track assignment as a full route
(502,340 vertical wires against 502,187 in route-ru4-4) from 1,063,860
guides: ``global_route -end_incremental`` leaves a guide on every net, and
``detailed_route`` routes every net that has a guide, over the wires that
the stage kept. The new wires then met the old ones everywhere.

``flow/eco_route.tcl`` now holds the routing half of a round: the cells that
did not change are locked around ``detailed_placement``, the wires of the
nets of new, resized or moved cells are destroyed (a Vt swap in place keeps
its wires), the incremental global route ends, the guides are taken off
every net that keeps its wires, and ``detailed_route`` runs with the flow's
own arguments (``-droute_end_iter 64``).

.. list-table::
   :header-rows: 1

   * - run
     - database
     - cells changed
     - nets rewired
     - guides
     - track-assignment wires
     - detailed route
   * - eco-2
     - route-ru4-4
     - 40
     - 67
     - 1,063,849 (all nets)
     - 502,334
     - 0 violations at 20%, stopped at 40.6 GB by the memory guard
   * - eco-3
     - route-ru4-4
     - 40
     - 67
     - 541
     - 267
     - 0 violations at 10% and 20%, stopped at 33.3 GB by the memory guard

In eco-3 the wiring work fell to that of the 67 nets, but the first
iteration still sweeps the whole die, with the memory of a full route
(19.0 GB at 10%, 33.3 GB at 20%, 3 min 28 s in). Both trials ran beside the
third pass's global route and were stopped by a guard that ends the trial
when less than 4 GB of memory is left, so the round has not yet run to its
end. It must run alone, like the full detailed route.

Kept wires at scale
-------------------

The kit-update ECO (eco-4, ``make eco-kit`` on finish-ru4-3) gave the
routing half its first large edit: 9,903 cells new, moved or resized, of
them 5,673 Vt swaps in place, and 10,903 nets rewired. Global route's
incremental end also rerouted the nets of the swapped cells, so 14,207 more
nets lost their wires, and 87,191 routed nets kept theirs with no guide.
Track assignment laid 287,305 wires, a third of a full route. The first
iteration then went the way of eco-1::

       Completing 20% with 0 violations.
       Completing 30% with 1051009 violations.
       Completing 60% with 1687600 violations.
       Completing 80% with 2356617 violations.

The full route of the same block had 8,305, 16,868 and 24,430 at those
marks. The count grows at each of the router's batch boundaries, across
the whole die, not in one place, and the run was stopped before the end of
its first iteration. Three rounds over kept wires have now failed or not
finished on this block (eco-1 with guides on every net, eco-3 stopped by the
memory guard, eco-4). The DRC report of the first iteration was not
written, so the rule behind the count is not known.

The round therefore routes the whole block again when ``ECO_ROUTE=all``:
every signal wire is destroyed after the edits, every net keeps the guide
of the incremental global route, and ``detailed_route`` runs with the
flow's arguments. This is a full detailed route of the block on the
unchanged placement, so it costs the time and memory of one (1 h 17 min
and 37.1 GB in route-ru4-5). ``make eco`` and ``make eco-kit`` both set it.
