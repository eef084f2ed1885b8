top-grt-1
=========

Global routing of the top after the tree of `top-cts-2 <top-cts-2.rst>`_,
with an antenna diode beside each of the 1,277 lane inputs and gates that
lane outputs drive. The router derated the layers as set:

::

   Metal2     Vertical       243397         79569          67.31%
   Metal3     Horizontal     286283        138042          51.78%
   Metal4     Vertical       243397        195798          19.56%
   Metal5     Horizontal     280845        230003          18.10%
   TopMetal1    Vertical      49464         32908          33.47%

and then ran its extra iterations to remove overflow for 25 minutes (over
250 of them, dropping the clock nets' non-default rule one by one) without
ending, so the run was stopped. A second run with ten iterations a round
and congestion allowed, to read the overflow per layer, was stopped after
30 minutes as well.

The cause is not settled. The strip and spine hold 21,300 cells after the
tree and its 1,490 hold cells, against 17,730 as placed, in the 138 um spine
that the counted cut allows, and every signal between the strip and the
southern lanes runs there. Metal2, at 0.65, keeps only a third of its
tracks. The next attempts, in order: fewer hold cells through a clock
structure of the top's own (gates cloned by region, or a trunk down the
spine with taps for the lanes and the stations), then a lower Metal2
adjustment at the top only.

Not reached: detailed routing, extraction, GDS and IR drop of the top.
