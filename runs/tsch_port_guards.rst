tsch_port flow guards
=====================

The partition flow must stop on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply. Each guard was
tried once by hand on the netlist and grid of 06:22, with a broken copy of
the input in /tmp, and none of these copies is kept.

The constraint check runs before the floorplan, once for each mode, in a
strict run of the layout tool that stops at any object or exception the
constraints name and the design lacks. The floorplan, placement and report
scripts call ``check_constraints`` again on their own netlists. Supplies are
checked after the grid, the scan swap and the placement, both as shapes
(``check_power_grid``) and pin by pin, since a cell pin without a net leaves
the shapes connected.

=====================================  ===========  ==================================
Broken copy                            Exit         What stopped the run
=====================================  ===========  ==================================
none (sdc/tsch_port.func.sdc)          0            passes
tx output delays removed               2            67 unconstrained endpoints, first tx_data[0]
false path from a missing port         2            port no_such_port not found
one cell's VDD pin disconnected        1            supply pin ... /VDD is not connected
=====================================  ===========  ==================================

The partition has no macros, so ``check_macros`` runs in the placement
script with nothing to judge. The guard was not tried on a broken macro
here. The top's flow, which places the SRAMs, is where it matters.
