==========================================================
Run 37: signal bond pads below Metal5, every net extracted
==========================================================

Run 37 is not a rebuild. It is run 35's final database with the new pad
ring applied by the same Tcl that ``top_plan.py`` now writes into
``pads.tcl``, then written out, extracted and streamed to GDS as the
finishing stage does. The floorplan stage was run once with the new
``pads.tcl`` to show that it builds the same bond pads, fill, wires and
ports (a dump of all 37 signal nets matched run 37's). Placement, routing,
the ECO rounds and the finishing stage were not run with it.

Routing layer
=============

Run 35 failed sign-off's routing item ``top_layer``::

    fail top_layer: 37 nets above Metal5: adc_a_data[0] on TopMetal2 at
    105.000 2399.000 um, adc_a_data[1] on TopMetal2 at 105.000 2236.000 um, ...

No wire was drawn on these nets. Each bond pad abutted its pad cell, whose
pad pin (a 70 x 3 um strip on Metal2 to TopMetal2) touched the bond pad on
every layer, and ``place_bondpad`` put the port on the bond pad's TopMetal2.
The port was what the check found.

Moving the port down onto the bond pad's Metal5, with no other change,
passes the check (6 of 6 items on run 35's database), but then the net
cannot be given a wire for extraction: OpenRCX stops on a port
inside an instance pin, and the bond pad's pin covers the whole pad::

    [ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm.
    [ERROR ODB-0391] order_wires failed: net adc_a_data[0], shorts to another
    term at wire point (138500 2399000)

Leaving the bond pad's pin unconnected avoids that, but sign-off then finds
37 shorts (``dac_a_clk to the unconnected pin
IO_BOND_u_pad_ring.u_pad_dac_a_clk/pad on Metal2``). The pad ring therefore
places each signal bond pad 6 um further out, fills the gap on Metal2 to
Metal5 over the pad pin's 70 um, and puts the port in the gap with a wire
from the pad pin into the bond pad (floorplan section of the
specification). Supply bond pads still abut. The following table gives
sign-off's routing items (``signoff run --only routing``).

================ ====================== ======================
Item             Run 35                 Run 37
================ ====================== ======================
inside           pass                   pass
opens            0 of 2,589 nets        0 of 2,589 nets
rules            0 violations           0 violations
shorts           0                      0
top_layer        37 nets on TopMetal2   0 nets above Metal5
top_supply_layer pass                   pass
================ ====================== ======================

The bond pad itself still carries the signal on TopMetal2, where the bond
wire lands, as every wire-bond pad must. The check does not count the
bond pad cell's own pins.

Kit DRC on clips
================

The whole chip takes about two hours in the kit's deck, so two clips of
the unfilled GDS were checked (default options, one thread), each cut from
run 35 and from run 37. The west clip (345 x 1,000 um at y 1,650) holds
``adc_a_frame`` and ``adc_a_data3`` to ``adc_a_data0`` and the
``iovdd_west`` supply pad. The north clip (850 x 345 um at x 1,100) holds
``clk_conv``, ``clk_core`` and ``rst_n``. The layout
differs only by the moved bond pads, the 6 x 70 um fill on Metal2 to
Metal5 at each pad and the pin shapes. The following table gives the
markers that differ.

============================ ========= ========= ========= =========
Rule                         West, 35  West, 36  North, 35 North, 36
============================ ========= ========= ========= =========
Pad.fR (six metals)          72        32        24        0
Pad.d1R                      3         3         1         0
every other rule             same      same      same      same
============================ ========= ========= ========= =========

Both Pad rules are recommended ones (metal exit length 7 um, pad to Activ
11.2 um). The 32 and 3 left in run 37 lie at the ``iovdd_west`` supply pad,
whose bond pad still abuts. No marker of run 37 touches a signal bond pad,
its gap or its pad pin. The rest lie where the clip cuts cells and vias,
at the seal ring (``Seal.n``, cut by the clip), inside the kit's bond pad
cell (144 ``Pad.kR``, in both) and in the clip-wide density rules (GFil.g,
M2.j). The filled GDS and the whole chip were not checked.

Other sign-off checks
=====================

Sign-off ran the checks that the pad ring can touch on run 37, one at a
time with ``--only`` and one thread. LVS read the unfilled GDS, because
run 37 was not filled. The following table gives the results.

============ ================================ ================================
Check        Run 35                           Run 37
============ ================================ ================================
parasitics   pass, 2,552 loaded nets          pass, 2,589 loaded nets
slack        setup +0.378 ns, hold +0.084 ns  setup +0.378 ns, hold +0.083 ns
antenna      pass                             pass
lvs          pass, 24 items                   24 of 25 items [1]
============ ================================ ================================

[1] ``top/h2r_top`` passes on both (529,288 instances, 2,617 nets and 41
ports compared), as do opens, shorts and ports. The item
``inside/h2r_span``, which run 35's LVS did not list, errs on run 37
(``nothing shows that this macro is clean``). Run 37 was checked from a
build folder that holds no sign-off run of the span, which is the likely
cause. That was not confirmed.

The 37 loaded nets more are the pad nets, which now have a wire. The
other checks, DRC of the whole chip among them, were not run on run 37.

Parasitics of every net
=======================

``make own-flat-timing`` on runs 33 and 35 reported 67 drivers without
parasitics in every session. They had two causes.

* The 37 pad nets had no wire at all, so OpenRCX gave them nothing. The
  wire in the gap now gives each a network of about 2.1 ohm from pad pin to
  port and 20.6 fF with the fill.
* The other 30 (10 top drivers, 10 in each span) had parasitics, but the
  wire reached some loads only through an antenna diode's pin. The
  finishing stage left the diodes out of ``6_final.v``, STA dropped every
  resistor that met a missing pin (3,374 warnings a session such as
  ``instance span_antenna_126:A not found``), and the loads beyond read as
  unannotated. The final netlist now keeps the diodes
  (``flow/scripts/final_netlist.tcl``).

The following table gives the flat timing at the slow corner in ``func``
(``bist`` is the same) with run 33's span. The run 37 column uses run 37's
SPEF and netlists written by ``final_netlist.tcl`` from run 33 and run 37.

=============================== ============ ============== ============
Figure                          Run 35       Run 37, stubs  Run 37
                                             alone [1]
=============================== ============ ============== ============
Drivers without parasitics      67           30             0
SPEF warnings a session         3,374        3,485          111
Setup WNS                       -0.496 ns    not read       -0.496 ns
Setup TNS                       -8.963 ns    not read       -10.277 ns
Violating endpoints             64           not read       96
Worst path into a span          +0.013 ns    not read       -0.107 ns
Hold WNS, every mode and corner +0.011 ns    not read       +0.011 ns
=============================== ============ ============== ============

[1] One session (``func``, typical corner) with run 35's netlists.

With every net annotated, reset recovery from
``u_clk_rst.u_span_a_reset.release_q`` to the FFE delay line of span A
(``u_ffe.line[*]`` ``RESET_B``) reads -0.107 ns, against +0.013 ns on the
same path in run 35, and adds 32 violating endpoints. Which of the newly
annotated nets and diode loads the path crosses was not traced. Sign-off's
top timing, which reads the span as its Liberty view, does not see the
path inside the span and gives +0.378 ns on both runs. The path is left
for the next top run. The 111 warnings left are the 37 bond pads, which are in the
SPEF but not in the netlist, and each is a leaf of its net.
