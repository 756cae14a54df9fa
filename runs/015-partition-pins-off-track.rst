Partition detailed route: SRAM pins off the M4 tracks
=====================================================

With the SRAMs clear of M3 tracks and grid edges in x, the detailed route passed the pass that
had failed, but stopped converging at about 2,140 faults, all on M4, V4 and M5:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13974.
   [INFO DRT-0199]   Number of violations = 2926.
   [INFO DRT-0199]   Number of violations = 2244.
   [INFO DRT-0199]   Number of violations = 2142.
   Viol/Layer          M4     V4     M5
   Metal Spacing      390      0     19
   Rect Only          120      0      0
   Short              815     89     86
   eolKeepOut         287      0    282

The SRAM origins had been snapped to a 2.16 um grid counted from the core's corner (1.08 um),
so every origin was 0.024 um off a multiple of the M4 pitch. The pins stand on multiples of
0.048 um inside the SRAM, so each of the roughly 700 SRAM pins lay 12 nm off its M4 track, and
each wire into a pin had to jog against its neighbours. The run was stopped in its 16th pass.

Fix: the origins are snapped to the 2.16 um grid from the die's origin, which is a multiple of
both the row pitch and the M4 pitch. The SRAMs now stand at y = 4.32 (tag), 19.44 and 62.64
(banks) and 127.44 um (page table). The top's SRAM is placed on the same grid, at y = 23.76 um,
and each partition is moved by under one M4 pitch so that its pins lie on the top's M4 tracks.
The same offset had left the top's router without an access point for ``cfg_flush`` of every
partition (DRT-0073) in a trial of the top.
