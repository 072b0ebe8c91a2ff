Lane count from the first synthesis
===================================

The first synthesis of the full RTL (commit ``a880fb6``, Yosys with the
project's script, ASAP7 SS Liberty, before scan insertion) was run with
``LANES`` at 4 and at 3. The specification plans about 51,000 placed cells
and takes the lane count whose synthesis comes nearer that figure.

=====  ======  ===============  ======  ===============================
lanes  cells   cell area (um2)  flops   throughput (symbols/1,000 cyc)
=====  ======  ===============  ======  ===============================
4      86,935  12,721           19,810  3,000 (bench run ``workload``)
3      66,516  9,736                    2,250 (bench run ``workload``)
=====  ======  ===============  ======  ===============================

A lane came out at about 18,000 cells against the estimate of 15,000. The
search loop takes about 10,250 cells of a lane, the tap slot registers
2,470 and the LLR stage 2,370. Three lanes come nearer 51,000, so the
default became 3 (commit ``63177c3``). The testbench measures exactly 750
symbols per 1,000 cycles for each lane, which meets the throughput goals
of the limits at their bounds.
