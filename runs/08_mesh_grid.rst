Mesh power grid and lighter lower layers
========================================

Run 10 failed the drop check by far and left most router violations on M2
and M3. Run 11 is the flow of commit ``45eb835`` from the floorplan on,
with the synthesized netlist of run 9 (its inputs are unchanged), taken to
a database routed with the router capped at two iterations, then through
the ECO, fill and views. Its ``signoff run`` was cut off with the machine
that ran it; run 12 repeated the run and took it through sign-off (see the
record "Repeat on a fresh machine, and hold before routing").

Power grid
----------

Run 10's grid joined every rail to the M9 straps through stacked vias and
kept M8 under 0.5 um so that the stacks could pass it. Sign-off read::

    fail drop/VDD: 17.433 % (at most 2), 122 mV at g_lane[2].u_lane.u_window_buffer.u_macro (170.014, 131.136)
    fail drop/VSS: 12.515 % (at most 2), 87.6 mV at g_lane[0].u_lane.u_window_buffer.u_macro (43.6, 131.136)

Current crossed between the M9 straps only on the 0.08 um M8 straps, and a
wider M8 strap would have cut the rail stacks beneath it off. The new grid
joins the rails to thin M5 straps through stacks that cross only M3 and
M4, and M6 and M7 carry the current to 1.6 um M8 and M9 straps (see the
floorplan document). The feed points now model each bump as a 16 um pad
over the M9 straps beneath it.

Two trials of sign-off's ``ir`` check ran on run 10's routed database with
its grid replaced, since the check extracts the routed nets. The signal
wires there overlap the new straps, which does not change the drop:

=====================================  ======  ======  ===================================
grid                                   VDD     VSS     worst point
=====================================  ======  ======  ===================================
run 10 (stacks to M9, thin M8)         17.4%   12.5%   window buffers, north corners
mesh, one M5 strap a net per macro     3.1%    4.0%    window buffers, north corners
mesh with M5 straps every 2.16 um      1.6%    1.6%    window buffers, north corners
over the macros
=====================================  ======  ======  ===================================

With one M5 strap of each net over a register file, its 2.6 mA entered the
mesh through a single strap, and the cells themselves dropped at most
6.6 mV (VDD) and 9.3 mV (VSS). The straps over the macros are added at the
start of the detailed-route stage, since run 11's placement was already
under way when the trial ended.

Placement, tree and global route
--------------------------------

The floorplan now moves the macros onto the M4 tracks (24 to 42 nm) ahead
of the grid, and the detailed-route stage only checks it. Legalization
after each repair now locks every unchanged cell. Global routing reserves
40% of M2 and 30% of M3 and 20% of the upper layers, in place of a quarter
everywhere, and routed without overflow after extra rip-up rounds::

    Layer         Resource        Demand        Usage (%)
    M2              415052        246139           59.30%
    M3              730182        438174           60.01%
    M4              606201        348525           57.49%
    M5              631355        283634           44.92%
    M6              474603        206625           43.54%
    M7              423488        104805           24.75%

Against run 9, the demand on M2 fell by 15% and on M3 by 3%, and M4 to M7
took it up (M7 from 82,960 to 104,805). The flow's own figures:

==============================  =================  =================
step                            run 9              run 11
==============================  =================  =================
placement, setup SS             -23.8 ps           -21.4 ps
clock tree, repaired, setup SS  0.0 ps             0.0 ps
clock tree, hold SS / FF        7.0 / -5.6 ps      8.2 / 0.1 ps
global route, legalized, SS     -266.1 ps          -214.7 ps
global route, repaired, SS      0.1 ps             0.0 ps
global route, hold SS / FF      -18.6 / -27.1 ps   2.3 / -15.6 ps
clk skew at SS after the tree                      64.7 ps
==============================  =================  =================

Locking the unchanged cells kept the clock tree's hold repair intact, but
the 221 repair buffers and 647 resized cells at global route still had to
move to legal sites, and their incremental routes cost 215 ps of setup
before the threshold swaps and matched sizing won it back.

Detailed routing
----------------

An uncapped router was started first and stopped after 12 minutes, since
it could not end within the session. The capped router
(``ROUTE_ITERATIONS=1``, 14 threads) then ran two iterations::

    [INFO DRT-0199]   Number of violations = 39333.
    [INFO DRT-0267] cpu time = 12:38:51, elapsed time = 00:57:52, memory = 27144.22 (MB), peak = 31038.89 (MB)
    [INFO DRT-0199]   Number of violations = 9282.
    [INFO DRT-0267] cpu time = 21:01:37, elapsed time = 01:42:36, memory = 30682.60 (MB), peak = 35671.89 (MB)

=====================  ===========  ============  ============
router                 iteration 0  iteration 1   peak memory
=====================  ===========  ============  ============
run 10                 56,254       19,711        34.4 GB
                       56 min       91 min
run 11                 39,333       9,282         35.7 GB
                       58 min       103 min
=====================  ===========  ============  ============

Run 11's second iteration shared the machine with a CI run at low
priority for most of its length. The violations left after it, by layer:

==============  ======  ======  ======  ======  ======  ======  ======
violations      M2      M3      M4      M5      M6      V3      V4
==============  ======  ======  ======  ======  ======  ======  ======
end-of-line     2,816   979     1,511   236     29
short           511     595     283     56      8       4       5
spacing         225     406     255     57      8       354     200
==============  ======  ======  ======  ======  ======  ======  ======

End-of-line counts the router's eolKeepOut and EOL rows together, and
spacing includes the cut spacing of V3 and V4 in their columns. M2 still
holds most of them, at the cells' pins.

Stream-out
----------

Run 10's GDS lacked 10 M2 wires of the database, which both ``drc`` and
``lvs`` reported. Each lost piece is 6 by 18 nm at a wire end whose last
segment is 3 nm long with no extension. KLayout's DEF reader joins a wire
into one path when an end segment is shorter than half the wire width,
and a joined path has no extension at its inner points, so the 9 nm that
the database draws past the inner point is dropped. The reader has no
option that changes this, and the DEF that OpenROAD writes matches the
database. The layout view now writes a copy of the DEF in which such an
end gets the extension that reaches as far as the database's metal, and
streams that copy. On run 10's database the lost M2 wires went from 13 to
none, with the M2 drawn otherwise unchanged. Run 11's stream-out
lengthened 9 wire ends.
