Slice regions in placement
==========================

The first placement of the three-lane design built one exclusive region
for every column and loop stage of each lane (17 columns, 8 stages, 3
lanes: 408 regions) and handed them to the global placer.

Global placement took 22.6 minutes and ended at a worst slack of -34.4 ps
(TNS -783 ps). The flow's supply check then failed on the power grid::

    [ERROR PSM-0069] Check connectivity failed on VDD.
    FAIL supply net VDD is not one connected grid

The per-file M9 straps over the register files were not joined to the
mesh, and pdngen dropped some of them where they met mesh straps. The grid
now has 1.6 um M9 straps every 3.24 um, so every 8.36 um register file lies
under one VDD and one VSS strap wherever it stands, and the grid script
checks that by query for each file. After that change both supply nets
report one connected grid.

With the grid fixed, global placement with the regions ended at -214 ps
(TNS -30,616 ps), and detailed placement ran for over 20 minutes without
finishing. The placer also spread about 8% of the cells over the profile
table. The regions were therefore taken out of global placement. The
slice-placement script now runs after it, moves each loop register into
its strip and lets legalization hold it there. Legalization then takes
seconds.

=====================================  ==========  ==========  ==============
run                                    global      WNS (ps)    detailed
=====================================  ==========  ==========  ==============
regions in global placement, old grid  22.6 min    -34.4       not run
regions in global placement, new grid  about 30    -214        over 20 min,
                                                               stopped
regions after global placement         8 min       -52.3       4.9 min with
                                                               repair
=====================================  ==========  ==========  ==============

The logic around the registers is placed without knowing the columns, so
the loop stages' wires are as long as the distance between a register's
global position and its strip. Run 5 shows what that costs.
