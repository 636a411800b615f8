Cluster hold and slew margins (not kept)
========================================

Sign-off slack and electrical on the cluster's layout of b34eb5c, run again on this machine,
read the same figures as at aedd4a1: setup +19.1 ps, the partitions' minimum period -3.8 ps,
shift hold -1.8 ps at FF and -1.0 ps at TT from ``scan_in[1]`` into
``u_dispatcher.g_stage[1].u_staging.g_row[16].row_bits[203]``, and 20 pins over the 0.32 ns
slew limit at SS.

The worst slew pin, ``rebuffer19207/A`` (0.431 ns), is on the port net of ``ctl_wdata[24]``. The
control inputs enter on the west edge, and repair placed the port net's first buffer at
(262.7, 266.8) um, beside its loads, so the port's driving cell drives about 260 um of wire. The
shift hold miss starts at the port with the shift mode's reference register clocked at 334.6 ps
at FF, and the flow, with its 20 ps hold margin, read the path as met.

One run tried two changes together: the chain inputs' earliest arrival 30 ps before the flow's
reference, and a 30% slew margin in design repair (``SLEW_MARGIN``). Repair then inserted 1,550
buffers at placement against 1,372, and the hold repair much the same (24,707 against 24,740).

.. list-table::
   :header-rows: 1

   * - run
     - global route (ps, ns)
     - route (ps, ns)
     - hold at route (ps)
     - router DRC
   * - b34eb5c
     - not read
     - +14.7, 0.0
     - -4.7
     - 0
   * - cluster-margins (7a4dca3)
     - -32.2, -0.55
     - -26.7, -0.29
     - -3.2
     - 0

Setup fell by 41 ps, and the changes were taken out again before the landing, since the two
were not tried apart. Sign-off's figures for that layout were not part of the decision. The
next attempt tries each change alone, and for the port nets a placement of the first buffer
at the pin (a buffer fixed beside each control input) instead of a margin for every net.
