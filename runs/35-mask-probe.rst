Release 4.1: the Metal1 mask comparison seen to fail
====================================================

Release 4.1's claim that its Metal1 mask does not change rests on
``scripts/mask_diff.py``, which until now had been seen to fail only on a
layer that neither GDS holds. ``make compact-eco-mask-probe`` copies
release 4.0's final GDS, adds one 0.5 by 0.5 um rectangle on Metal1 (8/0)
in the die's south margin at (300.0, 2.0) um (``scripts/add_shape.py``),
and compares the copy with the original on Metal1. The probe passes only
if the comparison reports exactly that rectangle:

.. code-block:: text

   add shape: build/compact_eco/checks/mask_probe/metal1_added.gds holds build/compact/results/final.gds with a 0.5 by 0.5 um rectangle on 8/0
   mask diff: Metal1 8/0: 1 polygons differ, 0.250 um2
   mask diff: 1 of 1 layers differ
   mask probe: PASS, the comparison finds the added Metal1 rectangle

The same comparison of release 4.1's final GDS with release 4.0's reports
Metal1 unchanged (record 33). The probe runs in ``make
compact-eco-checks``, so every clean rebuild repeats it. It was run on the
layouts of the clean rebuild at b99970e; it exercises a shape added at the
top level only, not one inside a cell.
