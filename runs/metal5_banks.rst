.. ============================================================================
.. metal5_banks.rst : Metal5 over the banks in the global router
.. ============================================================================

==========================================
Metal5 over the banks in the global router
==========================================

1 Finding
=========

The congestion map of run 10 (``make congestion``, runs/congestion_r10_summary.txt)
showed Metal5 over every bank at 99.2 to 100% usage with 0 to 74 route
guides, although the SRAM LEF obstructs only Metal1 to Metal4 and the grid
takes six straps of 2.2 um a bank. The power grid stage counts 415 of 456
Metal5 tracks left over each bank (2_4_pdn.log of run 10)::

    Metal5 over g_bank\[0\].u_overlay.u_sram   6 straps,  416 of  456 tracks left
    Metal5 tracks left over the banks: 3739

So no signal crossed a bank, and every east-west net between the middle
strip and the far end of a bank row ran through a channel.

2 Cause
=======

The router's capacity over one bank was read from the GCell grid that
global_route stores (dbGCellGrid, capacity and usage per GCell and layer)
on run 10's tree database, in three global routes of the same database:

=====================================  ==================================  ==============================
Global route                           Metal5 over g_bank[0].u_overlay,    Metal5 over g_bank[1].u_overlay
                                       middle column (usage / capacity)
=====================================  ==================================  ==============================
As in the flow (top layer Metal5)      17/17 to 18/18 in every GCell       17/17 to 18/18
Metal5 supply wires over bank 0        17/17 to 18/18 in every GCell       17/17 to 18/18
removed
Top layer TopMetal1, no capacity       3/17 to 8/17                        3/17 to 8/17
=====================================  ==================================  ==============================

Removing the straps changed nothing, so the supply wires were not the
cause. The router (OpenROAD's global router, its treatment of macro
obstructions) extends a macro's obstructions to the top routing layer when
the macro obstructs the layer just below it, on the reasoning that a wire on
the top layer over the macro could not reach a via. With Metal5 as the top
layer and the banks obstructing Metal4, Metal5 was closed over all eleven
macros.

3 Fix
=====

The router is given TopMetal1 as its top layer with a layer adjustment of
1.0, so that layer has no capacity and carries no guide, and Metal5 is no
longer the top layer (flow/settings.tcl, router_top_layer, and
set_flow_routing in flow/load.tcl). The detailed router is held to Metal5
by -top_routing_layer. The antenna repair runs with Metal5 as the top layer,
since its jumpers go one layer up. The global-route stage fails if any route
guide lies above Metal5, and the final stage still fails on any signal wire
above it.

4 Figures before and after
==========================

On run 10's tree database, the same global route with the old and the new
top layer gave the following totals.

==============================  ==============  ==============
Figure                          Top Metal5      Top TopMetal1
==============================  ==============  ==============
Total wirelength                6,107,450 um    5,987,764 um
Metal5 demand                   156,157         152,627
Metal3 demand                   230,198         223,843
Overflow                        0               0
==============================  ==============  ==============

Run 13 (build folder c1, the closure flow) was then routed with the fix.
Its congestion map (runs/congestion_r13_summary.txt, runs/congestion_r13_Metal5.png)
is compared below with run 10's. Usage includes the layer adjustments and
the supply wires, so a bank's Metal5 is never below about 50%.

=======================  ==============================  ==============================
Region                   Run 10                          Run 13
=======================  ==============================  ==============================
Channels, Metal2 mean    87.2 to 88.5%                   87.0 to 88.7%
Channels, Metal3 mean    84.6 to 86.6%                   86.4 to 89.7%
Channels, Metal5 mean    61.3 to 72.3%                   60.1 to 76.4%
Banks, Metal5 mean       99.2 to 100%, 0 to 74 guides    53.1 to 54.6%, 0 to 557 guides
Overflow                 0                               0
=======================  ==============================  ==============================

The channels did not get emptier. They run east-west between the phase and
overlay bank of each pair, and a net that leaves a channel northward or
southward still needs Metal4, which the banks obstruct. Up to 557 guides
now cross a bank on Metal5. Run 13 also added about 2,000 repair buffers at
global route (runs/closure.rst), so its channel figures are not a like for
like comparison.
