=======================================
Run 14: early sign-off of the top in CI
=======================================

CI runs ``signoff run --early`` on every level. The span's check reads the
database that CI places globally. The top's check (``make ci-early-top``)
reads a netlist of the top synthesized with the span as a black box, so CI
needs neither a placed span nor its abstract. The netlist comes from its
own work area, ``build/flow/h2r_top_early``, with ``SPAN_BLACK_BOX=1``.
Synthesis then reads the span's RTL for its ports and blackboxes
``h2r_span``, and takes no span view.

1. Cause and fix
================

The first synthesis stopped in the front end::

    5. Executing SLANG frontend.
    ERROR: Design elaboration failed; see full log for details

The front end elaborates the black box's body all the same, and the
span's SRAMs had no definition at the top. Their typical Liberty views
are now read in this mode, as the span's flow reads them.

The netlist then failed to read in sign-off::

    ERROR sdc          0 of 1 items passed, 0 s
            error run: openroad exited with 1: [ERROR STA-0171] .../h2r_top_early/.../1_2_yosys.v line 7870, syntax error

The front end writes the span's parameters (``ECHO_LANES`` and ``L``) on
each black-box instance, and the timer's netlist reader does not take a
parameter override. ``flow/scripts/black_box.tcl`` removes them after
elaboration. Both instances use the defaults, so nothing is lost.

2. Results
==========

The following table gives the early verdicts of the top on the
black-box netlist, with and without a span view beside it.

============== ============================ ============================
Check          No span view                 Abstract of run 13
============== ============================ ============================
lock           PASS                         PASS
constrained    PASS, 16 of 16               PASS, 26 of 26
exceptions     PASS, 2 of 2                 PASS, 3 of 3
sdc            PASS, 31 of 31               PASS, 31 of 31
Verdict        SIGNOFF PARTIAL              SIGNOFF PARTIAL
============== ============================ ============================

Without a view, sign-off notes that the span's paths, unconstrained
endpoints and unclocked registers were not judged. CI sees that case on a
fresh checkout.

The whole CI sequence ran twice from an empty work area (``H2R_BUILD``
pointed at a new folder) on 4 threads, the second time after the last
change to the top's settings::

    make ci-flow ci-early ci-early-top check-floorplan-bad check-ci-bad
    real    2m4.879s     2m17.782s
    user    4m2.768s     4m17.503s

Each time both early runs ended in SIGNOFF PARTIAL, ``ci_verdict.py`` and
``check_floorplan.py`` passed, and both bad cases failed as expected. The
top's black-box synthesis takes about 3 s of it.

3. Not run
==========

The ``ci`` target of the project's Makefile does not yet list
``ci-early-top``.
