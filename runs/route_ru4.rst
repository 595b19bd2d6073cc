Detailed route
==============

Run ``route-ru4-1`` started detailed routing (ORFS step ``5_2_route``, 8
threads) on the global route of run ``groute-ru4-2``. Pin access and track
assignment finished in about 6 minutes. The first optimization iteration
reported no violations at 10%, and then the kernel ended the router::

   Completing 10% with 0 violations.
   elapsed time = 00:01:04, memory = 10851.35 (MB).
   Command terminated by signal 9
   Elapsed time: 7:04.31[h:]min:sec. ... Peak memory: 18298592KB.

The kernel log names the cause::

   Out of memory: Killed process 11766 (openroad.bin) ... anon-rss:18298968kB

A clean checkout was running the whole CI target on the same machine at
that time, with a Yosys proof of the mutant check at about 15 GB and a
synthesis at about 7 GB, so the three together ran out of the 47 GB. The
router alone stays well inside the machine. The run must be repeated with
nothing else large beside it. No routed database, DRC count, GDS or
extracted timing exists yet.

Run ``route-ru4-2`` repeated the detailed route of the same global route
alone on the machine (8 threads). It converged in eleven iterations and
ended with no violations in 1 h 10 min, at a peak of 35 GB, which is why
the first run did not survive a CI test beside it::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 39949.
   [INFO DRT-0199]   Number of violations = 7080.
   [INFO DRT-0199]   Number of violations = 5699.
   [INFO DRT-0199]   Number of violations = 139.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:51:59, elapsed time = 01:03:58, memory = 31523.56 (MB), peak = 34261.44 (MB)

.. list-table::
   :header-rows: 1

   * - layer
     - wire (um)
   * - M2
     - 159,297
   * - M3
     - 251,961
   * - M4
     - 187,829
   * - M5
     - 40,902
   * - M6
     - 58,455
   * - M7
     - 889
   * - total
     - 699,336 (1,226,308 vias)

No signal wire lies on M1, M8 or M9. The routed database is the input of
the finish stage (fill, extraction, GDS) and of the whole sign-off run
recorded in ``signoff_first.rst``.
