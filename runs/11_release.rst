Release 1.0
===========

Run 17 was built in steps at several commits, so the release was built again
in one piece. Run 18 is ``make signoff THREADS=14`` on a fresh clone of
commit ``0168a42`` with an empty build folder, and it is the run of release
1.0.

Repeat of run 17
----------------

Every database of run 18 equals run 17's byte for byte, from the
synthesized netlist through ``5_3_eco.odb``, ``6_final.odb`` and the final
DEF. The GDS and the two SPEF files differ only in their date records, and
the abstract LEF and both Liberty views equal the committed copies in
``views/``. The router took the same path as in run 17::

    [INFO DRT-0199]   Number of violations = 20569.
    [INFO DRT-0199]   Number of violations = 2329.
    [INFO DRT-0199]   Number of violations = 1212.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 21:27:59, elapsed time = 01:45:21, memory = 26641.30 (MB), peak = 30607.73 (MB)

The ECO stage made the same 19 threshold swaps::

    eco: routed FF setup WNS 363.1 ps TNS 0.0 ps, hold WNS -5.1 ps
    eco: 19 cells swapped to another threshold flavour
    eco: after the swaps FF setup 363.1 ps, hold 0.8 ps

Sign-off
--------

The first invocation asked for ``SIGNOFF_ARGS="--release --record"``, and
the sign-off tool refused the pair at once, since a release compares its
figures with the committed record::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The project's own checks passed beside it. ``make signoff THREADS=14
SIGNOFF_ARGS=--release`` then ran in the same clone. Make found every stage
up to date by its content stamps and rebuilt only the clock report, and
the sign-off run with the release bars ended:

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 791 s
    PASS  drc          3 of 3 items passed, 1839 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sassuolo_sd: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS signoff run: SIGNOFF PASS sassuolo_sd: 30 passed; not applicable: frozen, antenna, levels, faults
    5 passed, 0 failed

The ``record`` check compared run 18's figures with ``runs/signoff.csv``,
written from run 17's databases, and all 21 agree. Setup is +14.7 ps at
SS, hold +0.8 ps at FF, +5.4 ps at TT and +12.1 ps at SS, clock slew
55.5 ps at TT, port skew 53.4 ps against 62.5 ps, the static drop 1.60%
and the power 55.3 mW, as in run 17. The stricter column check of commit
``1fce6f4`` also passes on run 18's final database, with 4,347 loop
registers and no other cell in the columns.

Stage times
-----------

Run 18 shared its 15 cores with a formal proof on one or two cores during
detailed routing and with a CI run during sign-off, which explains most of
its longer routing and sign-off times. The refused first sign-off run took
8 minutes of own checks and is left out of the table.

==================================  ============  ============
stage                               run 17 (min)  run 18 (min)
==================================  ============  ============
synthesis, floorplan, grid          2.8           2.7
global placement                    15.1          15.5
slice regions, scan chains          0.7           0.8
detailed placement and repair       3.4           4.2
clock trees and repair              16.8          18.8
global routing and repair           11.8          10.4
detailed routing                    94.1          110.1
extraction, ECO swaps               3.9           3.8
fill and final reports              4.5           4.8
views                               3.3           7.0
``signoff run`` and own checks      30.7          34.9
total                               187.1         213.0
==================================  ============  ============

The views of run 17 were built three at a time (``make -j3 views``), and
those of run 18 one after another inside ``make signoff``.
