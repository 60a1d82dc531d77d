ECO scripts
===========

These are release 1.2's functional ECO scripts. They are kept for the next
ECO on release 2.0's routed layout, and no make target runs them at this
commit. Release 1.2 itself is rebuilt from its own commit (``9f54626``, the
README gives the steps), where ``eco/eco.mk`` still drives them.

==========================  ==================================================
Script                      What it does
==========================  ==================================================
``eco/cones.py``            Compares the routed netlist with the netlist of the
                            changed RTL and lists the fan-in cells of every
                            new or changed register that the layout lacks,
                            with the register inputs to move.
``eco/idle_flush.tcl``      Edits the routed database: adds those cells,
                            removes dead gates, places the new cells in free
                            sites with every base cell locked, splices new
                            scan flops into the chains by clock leaf, and
                            routes only the touched nets.
``eco/repair.tcl``          Repairs hold on extracted wires, one mode per
                            process, without moving or resizing a base cell.
``eco/picture.tcl``         Draws the final layout with the ECO's cells marked.
==========================  ==================================================

The next ECO is expected to be metal-only. It then maps its gates onto the
spare cells of release 2.0 (the specification, Spare cells) instead of
placing new ones, so the placement part of ``eco/idle_flush.tcl`` gives way
to a mapping onto spares, while the routing of touched nets, the hold repair
and the picture serve as they are.
