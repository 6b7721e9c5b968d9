pdn-01: M6 straps over the M1 rails
===================================

The grid is M1 rails with horizontal M6 and vertical M7 straps. With M6 straps 0.288 um wide (the width
that the kit's own grid uses) pdngen stopped on the block's floorplan:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.1600, 2.4210) - (49.6800, 4.0590) on M1 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (2.1600, 13.2210) - (49.6800, 14.8590) on M1 for nets: VDD, VSS
   ...
   [ERROR PDN-0179] Unable to repair all channels.

M6 runs parallel to the M1 rails, so a wide M6 strap lies over one or two rails along its whole length. The
rails reach M7 only through V1 to V6 stacks at the M7 crossings, and every such stack under an M6 strap of
the other net is blocked, so those rails are left without a connection. Straps of 0.160 and 0.288 um
centred on a rail of their own net failed the same way.

Straps of the minimum width (0.032 um) centred in the gap between two rails pass, with VDD and VSS each in
its own gap, 0.54 um apart. These straps are too thin to take a V5 cut, so the SRAMs' grid carries its own
0.288 um M6 straps over each macro, where there are no rails, joined to the core's M7 straps with the
V6 cut pitch of 0.34 by 0.08 um.

=============================  ======================  ====================
Figure                         Before                  After
=============================  ======================  ====================
pdngen                         PDN-0179, 67 channels   done
check_power_grid VDD and VSS   not reached             all shapes connected
=============================  ======================  ====================

Not settled: the thin M6 straps add little lateral conduction. Static IR drop decides the M6 and M7
pitches (``PDN_M6_PITCH_UM``, ``PDN_M7_PITCH_UM``), and if M6 must carry more current, a wider strap needs
the rails under it tied to it directly, which pdngen does not do here.
