Cluster detailed route
======================

The cluster of commit 2edc3b5 was taken through detailed route in a fresh-clone trial of the
landing checks (eight threads), on the views of the partition's global route of the same commit.
Timing holds at every stage with the flow constraints at the slow corner:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
   * - placement
     - +15.4
     - 0
   * - clock tree
     - +3.0
     - 0
   * - global route (235 tracks of overflow)
     - +6.9
     - 0

The detailed router reached zero violations in its own passes, but the check after fill reported
7,576 shorts, half on M1 and half on M2, in a line along each partition's spine edge:

::

    violation type: Short
        srcs: net:VSS inst:u_part0
        bbox = (257.5790, 2.1600) - (257.5810, 2.1690) on Layer M2

The spine's rows ran to the partitions' edges, so the supply rails that follow them touched the
partitions' obstructions on M1 and M2, which the checker reads as a short. The rows now stop
``ROW_INSET`` (1.08 um) short of the partitions. With that change the same checkout routed with
no violation, the floorplan and scan check passed and every chain shifted.

The clock report of that run shows the partitions' registers at 656.5 ps at SS (trunk 259.7 ps
plus 396.7 ps inside the partitions, as their views of this commit give it) and the top's
partition-facing registers at 683.1 ps, 26.7 ps later than the partitions, with port registers
within 15.5 ps of the mean.

.. image:: images/balsam_cluster_routed_placement.png
   :width: 480

At 64a547e
----------

With the routed partition of 5f5a6ad as its views and GDS, the cluster went from floorplan to
the merged GDS in 7 minutes 49 seconds at eight threads. The detailed route again ended with no
violation, and the GDS merge found every cell. Timing is worse than at 2edc3b5:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
   * - placement
     - -83.4
     - -0.5
   * - clock tree
     - -113.7
     - -1.8
   * - global route (428 tracks of overflow)
     - -103.7
     - -1.7
   * - detailed route, router's extraction
     - -93.4
     - -1.3

The worst paths are the far dispatch hops, from ``u_part2``'s ``fto_data`` to ``u_part3``'s
``dsp_data`` and from ``u_part0`` to ``u_part1``. The partition's view now puts its
clock-to-``fto_data`` at 797 ps at SS, and ``u_part3``'s input needs 162.6 ps before its
register, so the top's 135 ps of wire and repeaters leave -93.4 ps. The launching partition's
clock pin is also 35 ps later than the capturing one's. This is review finding C-F1 and stays
listed (``balsam_cluster:slack``, ``flat-timing``). Next come the top's own paths in
``tb_params``' dividers (-51.8 ps).

.. image:: images/balsam_cluster_routed_placement.png
   :width: 480
