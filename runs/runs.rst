Runs
====

One row for each run of the flow that decided something. Slack figures are
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 35 ps of setup
uncertainty, from the flow's own timer on estimated parasitics, so they
are not sign-off figures. Areas are standard-cell areas without the
macros.

===  ==========================  =========  ========  ==========  ========  ========  =====  ==========  ==========================
run  stage reached               WNS (ps)   TNS (ps)  hold (ps)   overflow  DRC       lanes  area (um2)  record
===  ==========================  =========  ========  ==========  ========  ========  =====  ==========  ==========================
1    synthesis                                                                        4      12,721      ``01_lane_count.rst``
2    synthesis                                                                        3      9,736       ``01_lane_count.rst``
3    global placement            -34.4      -783                                      3                  ``02_first_placement.rst``
===  ==========================  =========  ========  ==========  ========  ========  =====  ==========  ==========================
