Cluster clock tree
==================

The stock tree of the cluster reported latencies of 239 to 647 ps over its 42,473 sinks, which
read as 408 ps of skew. The register clock pins alone spread only 27 ps: the low figures were the
four partition clock pins. The stock builder already balanced the top's registers to the
partitions' registers, reading the partitions' insertion from their views, so everything sat at
about 650 ps because the partitions' own tree takes 374 ps at SS.

The plan's first budget (trunk 120 ps, partition tree 180 ps, port taps 250 ps) was then checked
against what can be built:

- The north partition pins are about 450 um of wire from the south clock port, and each buffer
  stage takes 35 to 75 ps at SS. The best trunk we built reached the pins 207 ps after its root
  buffer and 260 ps after the port, with BUFx24 and BUFx16f; inverters gave about 210 ps and a
  hand-placed BUFx24 chain about 300 ps.
- The sign-off command times the port budgets from the mean register arrival and fails a port
  register more than 35.7 ps from that mean. Insertion therefore does not come out of the port
  budgets, and early taps for the port registers would fail that check. Runs d and q, with a
  step of about 200 ps between groups, cost 2.5 to 12 ns of TNS and up to 12,500 hold buffers.

The tree as built takes the partition clock pins off ``clk_core`` before the register tree is
built, gives them a trunk of their own, and then delays whichever tree is earlier with BUFx2 at
its root until the top's partition-facing registers are in step with the partitions' registers
at both corners. The clock report (``4_cts_clock.rpt``) of the run on placement d:

::

    group                    count      min     mean      max   spread    early
    partition clock pins         4    259.8    260.0    260.2      0.4
    partition registers          4    633.3    633.8    634.2      0.9    345.1
    input port                 520    643.6    651.8    664.6     21.0    336.3
    output port               1065    644.9    652.1    657.5     12.7    345.0
    partition facing          2212    639.7    645.9    654.7     15.0    337.2
    all top registers        42469    639.7    653.3    665.5     25.8    337.8
    partition registers after the partition-facing ones: -12.1 ps late, +7.9 ps early
    port registers at most 11.4 ps from the mean of all registers (limit 35.7 ps)

All runs started from the same placement (WNS -28.9 ps, TNS -2.89 ns), with the partition
views written from the partition's global route of 08:32 with estimated parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - WNS / TNS at the tree (ps / ns)
     - WNS / TNS at global route
     - hold at global route (WNS ps / TNS ns)
     - hold buffers
     - overflow
   * - e
     - stock
     - -43.3 / -4.05
     - -50.2 / -1.96
     - -18.0 / -1.12
     - 5,226
     - 110
   * - d
     - own trunk, facing registers on a delayed branch, the rest early
     - -50.2 / -5.43
     - -75.9 / -4.47
     - -20.9 / -5.91
     - 9,471
     - 162
   * - i
     - own trunk, register tree delayed at both corners, -max_skew 20
     - -54.8 / -3.14
     - -62.2 / -2.03
     - -10.1 / -0.95
     - 4,850
     - 99
   * - j (kept)
     - own trunk, register tree delayed at both corners
     - -40.3 / -2.80
     - -43.1 / -1.58
     - -8.3 / -0.20
     - 9,512
     - 89
   * - final / final_stock
     - kept tree and stock tree on a later placement (-39.1 ps)
     - -46.8 / -4.41 and -35.4 / -4.55
     - -57.9 / -1.78 and -39.6 / -1.41
     - -7.6 / -0.14 and -12.4 / -1.37
     - 9,233 and 5,437
     - 110 and 128

Between tree variants WNS moves by about 15 ps with the repair's outcome rather than with the
clock, and the worst paths after every tree are the ``tb_params`` divider paths that already
fail at placement. What the kept tree does consistently is hold at global route (-0.2 ns TNS
against -1.1 to -1.4 ns for the stock tree), lower overflow and a 15 ps shorter trunk. It needs
about 9,500 hold buffers against 5,400, some 70% of them on scan SI paths in the dispatcher's
staging rows, which the scan stitch order could avoid. A useful-skew step (10 registers moved)
and repair_clock_tree (no change) were tried and dropped.

The balance is set on placement estimates. On global-route parasitics the facing registers end
18 to 28 ps later than the partitions at SS. Not run: detailed route, extraction and flat timing
on this tree.
