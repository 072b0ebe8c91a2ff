Scan order and hold margins
===========================

Release 1.0's clock-tree stage found 6,944 endpoints under its hold margin
of 5 ps at FF and added 7,877 hold buffers for them, and routing then took
10.1 ps of hold at FF, which the ECO stage's threshold swaps mended to
+0.8 ps. Run 20 rebuilt commit ``f78eeec`` to the clock tree, saved the
tree before any repair, and served the trials below. Run 21 is the flow
with their results, from commit ``c3b846e``.

Hold endpoints of the tree
--------------------------

``scripts/hold_classes.tcl`` puts every endpoint under a margin at FF into
a class by its pin (scan input, data input, macro input), by whether its
launch register shares the capture register's clock leaf net and clock
gate, and gives the mean skew (capture less launch clock arrival, both
early), the mean data delay (data arrival less launch clock arrival) and
the worst slack. On run 20's tree, which is release 1.0's, at 5 ps:

======  =====  =====  =====  =========  ========  ==========  ==========
class   leaf   gate   count  skew (ps)  max (ps)  data (ps)   worst (ps)
======  =====  =====  =====  =========  ========  ==========  ==========
data    port   port   58     0.0        0.0       21.9        -46.3
data    other  other  100    24.2       41.7      54.7        -24.2
macro   other  other  265    21.6       24.1      84.7        -63.0
macro   other  same   145    18.1       26.6      79.9        -34.8
scan    port   port   7      0.0        0.0       26.1        -36.7
scan    other  other  6,341  1.3        36.6      31.3        -50.6
scan    other  same   30     6.3        29.1      31.8        -15.4
total                 6,946
======  =====  =====  =====  =========  ========  ==========  ==========

Rows marked port start at an input port. No scan input whose launch flop
hangs on the same leaf is in the table. With the chains of trial B below
and a margin of 16 ps, 2,042 such links show up, with a skew of 0.0 ps,
29.7 ps of data delay and a worst slack of 12.6 ps, while the 6,341 links
across leaves above fail with a mean skew of only 1.3 ps and about the
same data delay. Skew is therefore not the cause. The cause
is the 5% derate of the clock paths that two flops do not share: with
about 220 ps of insertion at FF, a launch clock taken 5% early and a
capture clock 5% late part by up to 30 ps where the two paths split near
the root, and the chains were stitched by location before the tree
existed, so 11,198 of 13,622 links across leaves split above the leaf's
parent. The macro inputs are the second class. The macros were clocked 17
to 28 ps after the registers at FF, and the register files want about 50
ps of hold at their pins.

Trials
------

Each trial read run 20's tree, changed the chain order or the macro
clocks, and ran the stage's setup and hold repair at the given margin.

=====  ===========================================  ======  ============  ============
trial  change                                       margin  under 5 ps    hold buffers
=====  ===========================================  ======  ============  ============
1.0    none (release 1.0, run 18)                   5       6,944         7,877
A      chains by leaf, groups in serpentine order    5       1,260         1,567
B      as A, a late group put off within 5 ps       12      1,196         2,373
C      as B                                         15      1,196         3,155
D      chains along the tree, depth first           5       619           845
E      as D                                         10      917 at 10     1,150
F      as E, macros one tree level earlier          10      648 at 10     831
=====  ===========================================  ======  ============  ============

Grouping flops by leaf cut the links across leaves to 1,642, but the order
of the groups still joined distant branches. Walking each tree depth first
left 442 links that split above a leaf's parent, and the scan inputs under
5 ps fell from 6,381 to 43. Hanging each macro's clock buffer one level
higher took the macro inputs under 10 ps from 518 to 225, at no cost to
setup, since every macro input had 144 ps of setup slack or more and the
survivor memories' outputs, which launch on the macro clock, had only 7 to
21 ps.

Margins
-------

A link within one leaf shares its clock wire, so routing can shift both
ends of it alike. Its slack starts at 12.6 ps, and a repair margin of 10
ps leaves it alone. The links across leaves, the port paths and the macro
inputs get the measured routing gap on top: global routing puts a delay
cell (HB1xp67) before each register or macro input under 15 ps at FF whose
launch clock leaves the capture clock's leaf, where the input has 100 ps
of setup slack or more, three times the cell's delay at SS.

A first run of this flow hung the macro buffers on the wrong pin. The
search one level up reused the name of the macro's clock pin, so a leaf
buffer's output was moved to the macro's clock net, and the chain order
stopped the stage because its walk reached 14,578 of the 14,891 flops of
``clk``.
