Placed design
=============

Run 5 is the flow of the three-lane RTL through detailed placement and
repair (``make place``), with scan flops, clock gates, 5% OCV and 35 ps of
setup uncertainty, on estimated placement parasitics at the slow corner.

====================================  ==========================
figure                                value
====================================  ==========================
cells after repair                    68,068
SLVT share of cells                   1.2%
utilization of the core               57.8%
worst setup slack                     -23.8 ps
total negative slack                  -243.4 ps
====================================  ==========================

The ten worst paths all lie in lanes 0 and 1 and end in stage 2 of the
loop or in the radius product of the next-window register::

    g_lane[0].u_lane.u_next.product_low[0]_reg/QN       ...u_next.product_high[14]_reg/D        -23.8
    g_lane[0].u_lane.u_loop.loop_s1_main_tap[0]_reg/QN  ...u_loop.loop_s2_distance_1[2]_reg/D  -14.7
    g_lane[0].u_lane.u_loop.loop_s1_residual_2[1]_reg/QN ...u_loop.loop_s2_distance_5[8]_reg/D -12.3

The product path is the second half of the 16 by 10 bit radius multiply,
and the stage 2 paths are the slicer and the two distance subtracts. Both are within the 62 ps (5% of the period) that
the placement stage allows, so no RTL change was made for them. The clock
tree has not been built on this database, so the figures carry ideal
clocks.

Not run on this database: clock tree, global route (so no overflow
figure), detailed route, DRC, IR drop and hold.
