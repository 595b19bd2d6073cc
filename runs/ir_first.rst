Static IR drop of the first grid
================================

signoff ir on the first routed block (``signoff-1``) read 5.21% on VDD and
5.93% on VSS, against the specification's 3% per rail. The power was that of
the workload run at TT, 92.0 mW, with the stated powers of the nine macros.
The feed points were the bumps of the integration notes, written by
``scripts/bump_sources.tcl``: each rail on a 50 um pitch, VDD from (25, 25)
um and VSS from (50, 50) um, fed along the rail's M9 straps under a 16 um
pad::

   fail drop/VDD: 5.21 % (at most 3), 36.5 mV at u_ghash/u_hkey_bank/u_macro (233.29, 125.856)
   fail drop/VSS: 5.9266 % (at most 3), 41.5 mV at u_keyslot/g_bank[0].u_counter/u_macro (10.52, 12.576)

The voltages that the check writes for every supply pin show where the drop
lies. The median standard cell dropped 8.8 mV on VDD and 11.1 mV on VSS.
The worst cells (26 to 31 mV) stand on the east edge, beyond the last M7
strap (x = 220 um) and the ends of the M8 straps, where only M5 and M6
reach them. The worst points of all are the SRAMs at the edges (the
hash-subkey bank on the east edge, the counter banks in the south-west
corner), each drawing its 1.5 mW through the M4 pins.

Sign-off takes 0.40 ohm a square on M7 to M9, so a 1.6 um strap on M8 or M9
has 0.25 ohm per um, and the cuts are 6 to 17 ohm each. The lateral
resistance of the upper mesh and the missing M7 straps at the edges were
therefore tried first. Each trial regridded the routed database of
``finish-ru4-1`` (the grid rebuilt from a changed ``pdn.tcl``, nothing else
touched), wrote the bump feed points again from its M9 straps and ran
``signoff run --only power,ir`` on it.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst point
   * - first: M7 every 21.6 um, M8 and M9 1.6 um every 10.8 um
     - 5.21%
     - 5.93%
     - counter bank, 41.5 mV
   * - M8 and M9 2.0 um every 6.0 um
     - 4.47%
     - 4.95%
     - hash-subkey bank, 34.7 mV
   * - the same and M7 every 10.8 um
     - 2.23%
     - 3.26%
     - counter bank, 22.8 mV

With the third grid the worst standard cell drops 12.1 mV on VDD and
17.4 mV on VSS (2.5%), and the three SRAMs at the edges stay the worst
points (14.6 to 22.8 mV). The 2 um straps are the widest that the rules of
M8 and M9 allow, 1 um apart. The third grid is now the flow's. What remains
on VSS lies at the counter banks in the south-west corner, 54 um from the
nearest VSS bump, and at their M4 pin connections.

Not tried yet: more M5 straps over the SRAMs, which would also take
routing tracks over the banks.
