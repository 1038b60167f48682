=============================================
Run 16: no rows beside the SRAMs in the strip
=============================================

This run took the span from synthesis through the clock tree and the first
pass of global route, in a separate work area, with the two changes that
the flow now makes by default. ``cut_rows.tcl`` removes the rows beside
every SRAM in the inner strip (173 rows), so that their rails and via
stacks are gone. The ports face the channel of the unit that registers
them: ``dac_word`` on the west edge and ``xs_req_out``, ``xs_data_in`` and
``xs_ok_in`` on the east edge move to the eq channel, and ``tx_sync``,
``xs_req_in``, ``xs_data_out`` and ``xs_ok_out`` to the ctrl channel. The
grid and ``u_eq`` (MX, pins up) are unchanged. The current RTL gave a budget
of 616,999 um2 and a column of 852.48 um by 2,177.28 um.

1. Results
==========

The following table compares the run with run 15. Timing figures are the
repair's own, at the slow corner with placement parasitics.

===================================== ============= ============= =============
Figure                                Run 15        Run 16        Run 17
===================================== ============= ============= =============
``u_eq``                              MX, pins up   MX, pins up   R0, pins down
Rows in the strip beside SRAMs        kept          removed       removed
Metal2 tracks after derating          181,687       184,851       185,254
Metal4 tracks after derating          182,604       186,162       185,478
Nets across ``u_eq``                  313           328           244
Nets across ``u_hist``, ``u_tap[1]``  248           224           229
Placed WNS / TNS (ns)                 -0.42 / -1.96 -0.43 / -3.57 -0.43 / -1.02
WNS after the tree (ns)               -0.38         -0.01         -0.27
Worst hold after the tree (ns)        0.05          0.05          0.05
Hold buffers                          199           235           213
Overflow, first pass                  1,561         1,143 (1)     0
Global route, first pass              7 min         stopped       22 s
===================================== ============= ============= =============

(1) At the 25th extra iteration. The run was stopped in its second round of
iterations, so it has no final figure.

2. Diagnosis
============

The strip now has room. Only 3 overflowing gcells lie beside an SRAM,
against 158 in run 15, yet 994 of the 1,143 lie over ``u_eq``, on 45 nets.
The router does not take a detour of up to 1.6 mm through the strip for a
net whose pins lie a few tens of microns apart on either side of the SRAM,
so the tracks that were won are not used. The number of nets that must
cross ``u_eq`` has to fall instead (run 17).

After the tree the worst path met timing within 0.01 ns. This is
placement variation as much as a result of the change.

3. Not run
==========

``report_paths.tcl`` was not run on this clock tree database, the drop was
not estimated (the rows that were removed held no cells), and there was no
detailed route.
