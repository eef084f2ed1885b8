flow-supply
===========

This run was made before the RTL was available, on a temporary gate-level
netlist with the lane's five SRAMs and about 22,000 cells, to bring up the
flow checks. ``make ci-flow`` failed after global placement:

::

   FAIL 2154 supply pins unconnected, first place5167/VDD

The power grid stage connects every cell's VDD and VSS with
``global_connect``. Timing-driven global placement then adds buffers of its
own (the ``place*`` cells), and these were left with their supply pins on no
net. ``check_power_grid`` passed on both nets, because it looks at the grid
and not at pins that belong to no net, so only the check of the pins
themselves saw it.

The fix runs ``global_connect`` again after global placement and after
``repair_design``. The connection rules are kept in the database, so each
later stage applies the same ones.

============================  ========  =====
Figure                        Before    After
============================  ========  =====
unconnected supply pins       2,154     0
ci-flow, func                 FAIL      PASS
ci-flow, scan_shift           not run   PASS
============================  ========  =====
