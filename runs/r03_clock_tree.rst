r03: first clock tree
=====================

The clock tree on the placed design of r02, with the constraints read again after the tree and timing repaired at SS
and FF together.

==========================  =====================================
Figure                      Value
==========================  =====================================
``clk_core`` latency        245 to 264 ps
``clk_core`` skew           19 ps (flops only)
``clk_ctl`` latency         112 ps
setup after repair          WNS +17.8 ps
hold after repair           WNS +10 ps at SS and FF
hold buffers                2,702
==========================  =====================================

The SRAM clock pins were on the tree builder's own macro branch in this run, not on the register tree, and shift-mode
hold was not repaired. Both are taken up in the routed runs. Figures rest on the flow's placement estimates of wire
parasitics and on the macros' typical-only views, so they are estimates.
