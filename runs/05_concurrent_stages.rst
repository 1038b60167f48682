========================================
Run 05: two invocations on one work area
========================================

``flow-top-place`` and ``flow-span-grt`` were started a few seconds apart.
Both depend on the span's stages, and the file list had just moved to
``designs/h2r_span.json``, so both found the synthesis stamp out of date and
started Yosys in the same results folder::

    stage.py --stamp .../h2r_span/stamps/synth ... -- make ... do-yosys-canonicalize do-yosys do-1_synth
    stage.py --stamp .../h2r_span/stamps/synth ... -- make ... do-yosys-canonicalize do-yosys do-1_synth

Both runs were stopped, with their floorplan steps. ``stage.py`` now holds
an exclusive lock on each stamp while it checks and runs its stage, so a
second invocation waits and then finds the stage done. The next pair of
invocations showed exactly that::

    stage synth: inputs unchanged
    stage plan: inputs unchanged
    stage floorplan: inputs unchanged

No figure came out of this run.
