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
