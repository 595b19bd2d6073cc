Floorplan check on a moved pin
==============================

Run ``floorplan-check-bad-pin``. The floorplan and scan check
(``scripts/check_floorplan.tcl``) was run twice on the globally placed
database of run ``place-ru4-2``, after ``global_connect`` as the stitching
hook now runs it. The second copy had ``tl_valid`` moved from
the west edge to the north edge (M5, x = 83.676 um), so the check must fail
on it.

The copy was made in the build folder with ``odb::dbBox_destroy`` on the
pin's shape and ``odb::dbBox_create`` on the north edge, then written with
``write_db``. Both runs used ``FLOW_DB=... openroad -exit scripts/check_floorplan.tcl``.

Database as placed::

   outline: die 251.100 x 167.400 um, core 246.780 x 163.080 um, utilization 54.4%
   scan: 8240 scan flops, 0 others
   check_floorplan: 0 failures

Copy with the moved pin::

   outline: die 251.100 x 167.400 um, core 246.780 x 163.080 um, utilization 54.4%
   FAIL: tl_valid is not on the west edge
   scan: 8240 scan flops, 0 others
   check_floorplan: 1 failures

.. list-table::
   :header-rows: 1

   * - database
     - exit status
     - failures
   * - as placed
     - 0
     - 0
   * - ``tl_valid`` on the north edge
     - 1
     - 1

Not covered: the check reads the routing layers from the settings and the
pins, but the database had no signal wires yet, so the rule that no signal
is routed above M7 was not exercised on wires.
