============================== ================= =================
Figure                         Run 06            Run 07
============================== ================= =================
Synthesized cells              41,317            34,165
Flops                          5,161             4,801
Register-level clock gates     133               147
Column (die, um)               792.48 x 2,453.22 852.48 x 2,177.28
Placed cells                   40,165            33,955
Placed cell area (um2)         643,860           567,423
Core utilization, SRAMs in     59.6%             58.2%
Placed WNS / TNS (ns)          -0.25 / -1.62     -0.35 / -1.43
Clock tree WNS / TNS (ns)      -1.34 / -4.18     -0.64 / -2.35
Worst hold after the tree (ns) 0.05              0.03
Cell area after the tree (um2) not read          652,690
============================== ================= =================

The cell area grew by 15% from placement to the clock tree (2,260 cells,
456 hold delay cells in all). From synthesis that is a growth of 1.25 over
the synthesized, scan and hold area, more than the 1.18 of the column
budget, so the channels reach a density of 0.64 instead of 0.60.

2. Global route
===============

Global route ended with overflow in 8 nets::

    Metal2          221272        102798           46.46%             0 /  1 / 226
    Metal4          222583         38827           17.44%             0 /  1 / 178
    Total          1016160        288127           28.35%             0 /  2 / 404
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 404 overflowing gcells, 400 have no vertical capacity and lie over
``u_eq``. They belong to 8 nets that the router ran straight across the
SRAM (``net4249``, ``net4250``, ``net5040``, ``net6415``, ``_25269_``,
``_26266_``, ``clknet_4_10_0_clk_core_regs`` and ``delaynet_55_clk_core``),
31 gcells each. The 3,600 violations of run 06 in the channels and beside
the SRAMs are gone, and Metal4 carries only 17% of its capacity, so the
strip has room. The nets that still cross ``u_eq`` link the control channel
to the equalizer channel at the same height, where the detour through the
strip is over 1 mm long.

3. Fixes
========

The soft blockage of the inner strip now runs beside every SRAM that spans
the column, not only ``u_hist`` and ``u_tap[1]``, so that repair and clock
buffers stay out of it. Global route runs with ``-allow_congestion``, so
that the stage ends with its report and a database when overflow remains.

Detailed routing was not run, so whether it clears the 8 nets is open.
