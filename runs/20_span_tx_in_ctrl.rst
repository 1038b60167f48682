=========================================
Run 20: transmitter in the ctrl channel
=========================================

With ``tx_encoder`` in the ctrl channel and the strip's routing reserve cut
to 10% (``fastroute.tcl``), 2,605 cells were moved into their channels and
placement ended at -1.10 ns on ``u_span_bist.bist_result[0]``. After the
tree the repair stopped at -2.01 ns. The following table gives the failing
groups of the tree's database (``report_paths.tcl``, 2,000 paths).

================================= ========= ======== =====================================
Start and end                     Endpoints Worst    Cause
================================= ========= ======== =====================================
``u_echo_ctrl`` to ``g_lane[*]``  48        -3.14    tap update from echo_ctrl's step and
                                                     sample sign across u_hist, u_tap[1]
``u_span_bist`` (compare)         5         -1.84    read data of the northern SRAMs to
                                                     the engine, compared there
``u_span_ctrl`` to echo_ctrl      47        -1.31    symbol count across u_eq, decoded
``u_viterbi``                     359       -0.88    one-cycle add-compare-select (8.7 ns
                                                     of logic) and 0.44 ns of skew
``g_lane[*]`` to echo_ctrl        16        -0.83    both lane sums across, then added
================================= ========= ======== =====================================

The fixes went into the RTL (commits 87ab365 and 37f0336): the lane forms
its tap update from its own registers, each SRAM wrapper compares its own
BIST read data, echo_ctrl gets its own copy of the symbol count, and the
Viterbi add-compare-select takes two cycles. The run was stopped in global
route.
