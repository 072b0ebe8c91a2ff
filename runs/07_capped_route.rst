First routed database and sign-off run
======================================

Run 10 is ``make route`` and ``make signoff`` on the clean clone of run 9,
from its global-route database, with ``ROUTE_ITERATIONS=1`` and the router
on 14 threads. The router stopped after its second iteration and handed a
dirty database on to the ECO stage, which passes a capped database on
unrepaired, then to fill, views and sign-off::

    [INFO DRT-0199]   Number of violations = 19711.
    [INFO DRT-0267] cpu time = 20:31:53, elapsed time = 01:31:18, memory = 29296.15 (MB), peak = 34405.57 (MB)
    route: 19711 routing violations, 0 antenna violations

The first iteration took 56 minutes on 14 threads and left the same 56,254
violations as run 9 on eight. The second took 91 minutes and left 19,711.

==============  ======  ======  ======  ======  ======  ======  ======
violations      M2      M3      M4      M5      M6      V3      V4
==============  ======  ======  ======  ======  ======  ======  ======
end-of-line     4,222   2,076   2,979   541     53
short           1,029   2,146   725     79      57      23      8
spacing         377     1,971   543     137     843     647     298
==============  ======  ======  ======  ======  ======  ======  ======

End-of-line counts the router's eolKeepOut and EOL rows together. Over 10
um bins, the markers follow the lane logic between the macros: bins there
hold 200 to 410 markers each, while the bins beside the macros and along
the north and south edges hold few. The standard-cell density in the worst
bins is 70 to 84%.

The flow's own figures on the extracted parasitics of this database, which
still has shorts and detours, are worse than at global route, where setup
met with 0.1 ps to spare::

    finish: SS setup WNS -98.9 ps TNS -12560.4 ps, hold WNS -28.5 ps TNS -368.1 ps
    finish: FF setup WNS 286.3 ps TNS 0.0 ps, hold WNS -32.9 ps TNS -2762.6 ps
    finish: cells 76541 (R 65.7%, SL 2.4%, L 31.9%), cell area 12072.0 um2, macros 3101.0 um2, utilization 61.4%

The clock trees after routing (``scripts/clock_report.tcl``)::

    clk      SS registers 14896 insertion  357.5 ps (317.7 to 431.1), skew 113.4 ps, port registers within  27.7 ps of the mean
    clk      FF registers 14896 insertion  208.0 ps (185.4 to 253.3), skew  67.9 ps, port registers within  13.3 ps of the mean
    ctl_clk  SS registers   310 insertion  157.7 ps (149.4 to 161.5), skew  12.1 ps, port registers within   8.3 ps of the mean

The flow's report counts 1,536 slew violations and one capacitance
violation, on nets that the capped router left long.

The whole ``signoff run`` of ``make signoff`` on this database passed
``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``size``,
``equiv``, ``rtl``, ``structure``, ``crossings``, ``placement``,
``macros``, ``grid``, ``power``, ``parasitics``, ``corners``, ``sdc``,
``constrained`` and ``exceptions``, and failed these::

    FAIL  slack        29 of 36 items passed
            fail setup/func/SS: -0.098905 ns (at least 0), g_lane[1].u_lane.u_slots.ring[6]_reg/QN to g_lane[1].u_lane.u_loop.loop_s8_sum_0[9]_reg/D; 449 of 31759 endpoints miss, by 12.56 ns in all
            fail hold/func/FF: -0.032916 ns (at least 0), g_lane[0].u_lane.u_llr.g_final[5].tag[5]_reg/QN to g_lane[1].u_lane.u_next.scale[5]_reg/SI; 241 of 31495 endpoints miss, by 2.763 ns in all
    FAIL  electrical   1 of 13 items passed
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 66.888 ps (at most 60), g_lane[2].u_lane.u_next.base_radius[9]_reg/CLK; 6 of 15206 pins over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 17.433 % (at most 2), 122 mV at g_lane[2].u_lane.u_window_buffer.u_macro (170.014, 131.136)
            fail drop/VSS: 12.515 % (at most 2), 87.6 mV at g_lane[0].u_lane.u_window_buffer.u_macro (43.6, 131.136)
    FAIL  drc          2 of 28 items passed
    FAIL  lvs          5 of 7 items passed
            fail shorts: 946 shorts: VDD to VSS to _000019_ to _000060_ (the database has no metal on M8 at 94.989 98.328 um), ...

The run ended ``SIGNOFF FAIL`` (20 passed; failed: routing, ir, drc, lvs,
slack, clocks, electrical), since the pending list of that clone did not
yet name the failing checks. Its ``routing`` check took 38 minutes and
passed 4 of 49 items. Power on the workload is 57.7 mW, and the run wrote
its figures to ``runs/signoff.csv`` (``--record``). Sign-off's slack
equals the flow's own figures of ``flow/finish.tcl`` to 0.1 ps. Both ``drc`` and ``lvs`` also find 10 M2
wires of the database missing from the GDS. That points at the
stream-out rather than the router, since KLayout warned that it joined
short M2 path segments while it read the DEF, but it is not yet proven. The
cause was later found in KLayout's DEF reader (see the record "Mesh power
grid and lighter lower layers"). The drop is far over the 2% limit at
the window buffers in the north corners, farthest from the bumps along
the thin M8 straps, so the grid needs wider straps between the M9 straps.

The project's own checks in ``make signoff`` passed: the scan shift
simulation flushed all nine chains of the final database, the four-state
simulation passed, and ``scripts/check_floorplan.tcl`` passed on the final
database after its layer check was changed to read the DEF (the first run
of it stopped, since the Tcl interface cannot walk wire shapes).
