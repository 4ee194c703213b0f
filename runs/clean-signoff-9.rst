clean-signoff-9 and -10: spare groups placed where the top could not use them
============================================================================

Both runs were ``make signoff`` from an empty build, the first at commit 499d3d3 (the spare groups' first
version) and the second at d2c2071. Each stopped in the top's flow. The partition went through in both, and its
sign-off in clean-signoff-9 failed only ``record``, on the area and power that the spares add (see
``clean-signoff-12``).

clean-signoff-9: a scan net from a stray group
----------------------------------------------

The top's route stage stopped in its first antenna round::

    [INFO DPL-0034] Detailed placement failed on the following 6 instances:
    [INFO DPL-0035]  ANTENNA_4627
    ...
    [ERROR DPL-0036] Detailed placement failed.
    Error: route.tcl, 44 DPL-0036

All six diodes belong to one net, ``net5717``, which runs from a repair buffer at (1,045.6, 650.1) um to the scan
input of ``spare29_sdfrtp_1_1`` at (481.6, 10.9) um, the core's south-west corner beside ``u_correlator_0``.
``repair_antennas`` put 33 diodes on that one pin, and the last six found no site. The group had been inserted at
(1,032.4, 6.4) um, below the core: its lattice cluster's medians fell inside ``u_correlator_0``, and the search
for a free point stepped down out of the macro's keep-out and past the core's edge, where no keep-out box
reaches. Legalisation moved the group to the nearest rows, and scan stitching joined its flops to a chain 800 um
away. A first fix cleared the fill beside macro input pins as well (commit 5477f96). Tried on the run's
``5_2_route_unrepaired`` database, it left the same six diodes unplaced, so it was taken back, and commit d2c2071
counts a point outside the core as kept out.

clean-signoff-10: a group start inside a macro
----------------------------------------------

The top's global placement stopped::

    Error: global_place.tcl, 36 spares: no free point near 1032.388 14.591 um

The same L-shaped cluster of band cells (some west of the partition row near the south edge, most above the row)
now had its start inside the macro, 630 um deep, out of the search's reach. Commit 20858db started each group from
the cluster's cell nearest its median, and a trial of the top's global placement on this run's floorplan stopped
the same way, since global placement leaves a few cells over the partitions. Commit 757730a leaves such cells out
of the units, starts a group from its cluster's nearest cell outside every keep-out, and widens the search. The
same trial then passed with 46 groups, 18 of them for 74 scattered cells that the lattice's groups left out, which
halving at the median split finely. Those are now covered one group at a time around the cell that reaches most of
them, which gave 31 groups in the trial (17 for control units, 11 on the lattice and 3 after it).

A run at commit 5477f96 was stopped in its first minutes, since it carried the same fault, and one at 20858db
when the trial above failed. Neither is recorded further.
