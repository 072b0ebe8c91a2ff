Clock tree on the placed design
===============================

Run 6 builds the clock trees with ``flow/cts.tcl`` (commit ``95310d6``) on a
placement of the committed flow, an earlier ``make place`` of the same
commit that ended at -20.9 ps. The macros' 13 clock pins are taken off the
tree first and hung afterwards on the register-tree leaf buffer nearest to
each macro, so that the macros are clocked with their flops. Gated
branches are then balanced against the free registers in rounds::

    cts: clk round 1, gated branches -36.8 to +21.7 ps from the ungated registers, 39 delayed
    cts: clk round 4, gated branches -9.0 to +21.7 ps from the ungated registers, 0 delayed
    cts: 226 hold buffers kept in the columns of their registers

The port budgets are then read again against the built tree, and setup and
hold are repaired at both corners.

==============  =================  =================  ===============
corner          setup WNS (ps)     setup TNS (ps)     hold WNS (ps)
==============  =================  =================  ===============
SS, tree built  -112.8             -16,998            -70.5
SS, repaired    -24.2              -121.1             7.0
FF, tree built  308.9              0                  -70.1
FF, repaired    333.0              0                  -1.0
==============  =================  =================  ===============

The figures use estimated parasitics. Hold at FF is 1 ps short after
repair. Routing of this database was started but had not finished when
these figures were recorded, so there is no overflow, DRC or extracted
figure for it yet.
