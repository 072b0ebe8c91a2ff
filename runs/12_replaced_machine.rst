Replaced machine
================

The machine that built runs 17 and 18 was replaced, and its build folders
went with it. Run 19 is ``make signoff THREADS=14`` on a fresh clone of
commit ``76369a4`` with an empty build folder, on the new machine (15
cores, 47 GB). The commits after release 1.0 change no RTL and no flow
stage, so run 19 builds the layout of release 1.0 again.

Repeat of release 1.0
---------------------

Run 18's databases went with the old machine, so run 19's could not be
compared with them byte for byte. What could be compared agrees. The
router took the same path as in runs 17 and 18::

    [INFO DRT-0199]   Number of violations = 20569.
    [INFO DRT-0199]   Number of violations = 2329.
    [INFO DRT-0199]   Number of violations = 1212.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 25:56:20, elapsed time = 02:02:56, memory = 26205.46 (MB), peak = 31283.81 (MB)

The ECO stage made the same 19 threshold swaps::

    eco: routed FF setup WNS 363.1 ps TNS 0.0 ps, hold WNS -5.1 ps
    eco: 19 cells swapped to another threshold flavour
    eco: after the swaps SS setup 14.7 ps, hold 12.3 ps
    eco: after the swaps FF setup 363.1 ps, hold 0.8 ps

Sign-off's ``rebuilt`` check found the abstract LEF and both Liberty views
equal to the committed copies in ``views/``, and its ``record`` check found
all 21 figures equal to ``runs/signoff.csv``:

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 335 s
    PASS  routing      6 of 6 items passed, 1526 s
    PASS  drc          3 of 3 items passed, 1605 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... cell_area_um2=12172 wire_length_um=5.4616e+05 power_mw=55.256 period_ns=1.25 setup_slack_ns=0.014703 hold_slack_ns=0.000781 ...
    SIGNOFF PASS sassuolo_sd: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks passed beside it: the scan shift simulation of
all nine chains, the four-state reset simulation, the final-database check
(61.8% utilization, SLVT 0.6% of 77,972 cells, 4,347 loop registers and
no other cell in their columns, nine chains) and the clock gating share.
Run 19 ran without ``--release``; the release bars were last applied in
run 18.

Stage times
-----------

Run 19 shared its cores with a CI run during synthesis and global
placement (the first 17 minutes) and with nothing after that. Its
detailed routing took 17.6 minutes longer than run 18's on the same path
of violation counts, so the new machine routes more slowly.

==================================  ============  ============
stage                               run 18 (min)  run 19 (min)
==================================  ============  ============
synthesis, floorplan, grid          2.7           2.1
global placement                    15.5          11.1
slice regions, scan chains          0.8           0.5
detailed placement and repair       4.2           3.4
clock trees and repair              18.8          15.1
global routing and repair           10.4          10.6
detailed routing                    110.1         127.7
extraction, ECO swaps               3.8           3.4
fill and final reports              4.8           3.4
views                               7.0           5.6
``signoff run`` and own checks      34.9          30.1
total                               213.0         212.9
==================================  ============  ============

Times are read from the modification times of the stage logs.

Hold margin for a flat top
--------------------------

Sign-off's help on closing (section asap7, at 20,000 cells and more) reports
that a top which times a block flat read hold inside the block 4 to 6 ps
worse than the block alone. At FF this block's hold margin is 0.8 ps, so
such a top may read a hold miss inside it. The ECO stage's threshold swaps
end where every cell of the limiting paths is already of the slowest
flavour, so they cannot add that margin. A delay cell before each
register or macro input under the margin, with only the changed nets
routed again, could; it has not been run, since run 17's rerouting ECO
(``10_routable_columns.rst``) met the whole design after an in-session
extraction, and an ECO that keeps the router's patches has not yet been
measured on this design. The item stays open in the README.
