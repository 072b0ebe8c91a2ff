Global route of the placed design
=================================

Run 7 is a trial of the routing step (now ``flow/global_route.tcl`` and ``flow/detail_route.tcl``) on a clock-tree database of the
placed design. That database was made by a working state of
``flow/cts.tcl`` between commit ``95310d6`` and the commit that adds this
record, so the run is not yet a ``make route`` of one commit.

Global routing kept the stock 25% track reserve on M2 to M7 and reached
no overflow::

    route: global routing has no overflow
    route: global route SS setup WNS -130.4 ps TNS -14816.1 ps, hold WNS 2.9 ps
    route: global route legalized SS setup WNS -75.4 ps TNS -4488.1 ps, hold WNS 10.6 ps
    route: global route repaired SS setup WNS 0.1 ps TNS 0.0 ps, hold WNS 10.6 ps
    route: global route repaired FF setup WNS 341.6 ps TNS 0.0 ps, hold WNS -1.2 ps

Reserving half of M2 and 40% of M3 to lift nets to the upper layers left
overflow after 18 rip-up rounds, so the stock reserve stays. Legalizing
the repair buffers in the crowded loop area cost about 75 ps, which the
last repair recovers with threshold swaps and same-footprint sizing only,
so that the placement stays legal.

Detailed routing of this database was running when the record was
written. Hold at FF is 1.2 ps short on global-route parasitics. Neither
figure is extracted.
