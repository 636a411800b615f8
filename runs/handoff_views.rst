Hand-off views of the layouts of a0a970a
========================================

``make handoff LAYOUT_BUILD=...`` wrote both levels' views from the final databases of the
layout runs of a0a970a (the partition's leaf buffers under its M3 pairs; partition finished
04:04, cluster 04:20), which were only read. A clean run, with ``build/handoff`` removed first,
took 10 min 7 s beside the cluster's whole sign-off run. Every one of the 16 checks passed:

::

    balsam_cluster lef-gds: PASS balsam_cluster: outline 617.976 x 527.580 um, 1669 pins with 41002 shapes against the GDS: 0 faults
    balsam_cluster liberty: PASS 2 of 2 modes
    balsam_cluster link-func: PASS LINK 239 masters over 157477 instances, 4 copies of balsam_part: 0 faults with 0 warnings (exit 0)
    balsam_cluster link-shift: PASS LINK 239 masters over 157477 instances, 4 copies of balsam_part: 0 faults with 0 warnings (exit 0)
    balsam_cluster netlists: PASS balsam_cluster: 343553 cells with supplies (186076 physical only), 1669 ports: 0 faults
    balsam_cluster sdc-func: PASS balsam_cluster_func.sdc on balsam_cluster.v: 0 warnings (exit 0)
    balsam_cluster sdc-shift: PASS balsam_cluster_shift.sdc on balsam_cluster.v: 0 warnings (exit 0)
    balsam_cluster spef-fast: PASS balsam_cluster_fast.spef: 0 unannotated nets and 3070 drivers without a load with 0 warnings (exit 0)
    balsam_cluster spef-slow: PASS balsam_cluster_slow.spef: 0 unannotated nets and 3070 drivers without a load with 0 warnings (exit 0)
    balsam_part lef-gds: PASS balsam_part: outline 255.960 x 257.580 um, 645 pins with 734 shapes against the GDS: 0 faults
    balsam_part liberty: PASS 2 of 2 modes
    balsam_part netlists: PASS balsam_part: 273637 cells with supplies (134063 physical only), 645 ports: 0 faults
    balsam_part sdc-func: PASS balsam_part_func.sdc on balsam_part.v: 0 warnings (exit 0)
    balsam_part sdc-shift: PASS balsam_part_shift.sdc on balsam_part.v: 0 warnings (exit 0)
    balsam_part spef-fast: PASS balsam_part_fast.spef: 0 unannotated nets and 1541 drivers without a load with 0 warnings (exit 0)
    balsam_part spef-slow: PASS balsam_part_slow.spef: 0 unannotated nets and 1541 drivers without a load with 0 warnings (exit 0)

The sections below are the record of the earlier hand-off, of b34eb5c.

Hand-off views of the layouts of b34eb5c
----------------------------------------

``make handoff LAYOUT_BUILD=...`` wrote both levels' views from the final databases of a build of
b34eb5c (partition finished 19:59, cluster 20:12), with the hand-off scripts of 018639a. The
layouts were only read. A clean run, with ``build/handoff`` removed first, took 12 min 22 s with
one session at a time on at most two threads: the partition's views 4 min 48 s and its checks
1 min, the cluster's views 5 min 6 s and its checks 1 min 27 s. Every one of the 17 checks
passed:

::

    balsam_part lef-gds: PASS balsam_part: outline 255.960 x 257.580 um, 645 pins with 722 shapes against the GDS: 0 faults
    balsam_part liberty: PASS 2 of 2 modes
    balsam_part netlists: PASS balsam_part: 306889 cells with supplies (169305 physical only), 645 ports: 0 faults
    balsam_part sdc-func: PASS balsam_part_func.sdc on balsam_part.v: 0 warnings (exit 0)
    balsam_part spef-slow: PASS balsam_part_slow.spef: 0 unannotated nets and 1485 drivers without a load with 0 warnings (exit 0)
    balsam_cluster lef-gds: PASS balsam_cluster: outline 611.496 x 527.580 um, 1669 pins with 38904 shapes against the GDS: 0 faults
    balsam_cluster link-func: PASS LINK 229 masters over 141654 instances, 4 copies of balsam_part: 0 faults with 0 warnings (exit 0)
    balsam_cluster netlists: PASS balsam_cluster: 315009 cells with supplies (173355 physical only), 1669 ports: 0 faults
    balsam_cluster sdc-func: PASS balsam_cluster_func.sdc on balsam_cluster.v: 0 warnings (exit 0)
    balsam_cluster spef-slow: PASS balsam_cluster_slow.spef: 0 unannotated nets and 3158 drivers without a load with 0 warnings (exit 0)

The shift and fast counterparts read the same. After the SPEF check was mended (below), the
checks ran again on the same views at b1b4747 and all 17 passed in 3 min 9 s. The manifest lists
each file with its digest.
The partition's LEF is byte for byte the abstract that the cluster's layout placed, and its
logical netlist equals the flow's ``6_final.v`` but for the generator line. The abstract's recipe,
now shared with the hand-off, was run on the same database into a scratch folder and wrote the
LEF and the three timing views byte for byte as the build of b34eb5c had.

What the first runs found
-------------------------

- The cluster's func SDC warned on all four partitions' ``scan_en`` pins with the flow's
  abstract loaded, because that model has setup and hold arcs on ``scan_en`` (written with
  ``scan_en`` free) and the func SDC holds it at 0. A disabled pin and a logic value in place of
  case analysis still warned. A copy of the model without the ``scan_en`` arcs loaded clean, so
  each model is now written from its own mode's SDC, where ``scan_en`` and ``test_mode`` are
  constant and have no arcs. Both cluster SDCs then load with no warning.
- The SPEF report listed 1,485 unannotated drivers at the partition and 3,158 at the cluster.
  Every one is an unused output of a full adder (carry or sum) or of a clock gate's latch, with
  no load or no net at all, and has no wire to extract. The check now counts these apart, and fails on
  any other.
- The GDS names a pin shape by its net, which a port buffer renames (``scan_out_0_port_net``
  for ``scan_out[0]``, 30 faults at first), so the LEF check takes the label inside the shape.
  The cluster's GDS has no supply pin shapes, because its grid has no supply pins, so its LEF's
  ``VDD`` and ``VSS`` pins are held to the drawn straps of their net (M2, M3 and M5 to M9; its M1
  rails are drawn without a net name and are not compared).
- The cluster's netlist with supplies had no ``VDD`` and ``VSS`` ports for the same reason. The
  writer now adds them in its session, and the netlists check holds them to the LEF.

Checks seen failing on spoiled input
------------------------------------

Each check was run by its own make target on a scratch copy of ``build/handoff`` made of links,
with one file spoiled. None of these copies is kept.

.. list-table::
   :header-rows: 1

   * - check
     - spoiled input
     - result
   * - ``sdc-func`` (partition)
     - a ``set_input_delay`` on a port the netlist lacks
     - FAIL, 1 warning (port not found)
   * - ``sdc-func`` (cluster)
     - the flow's abstract, with ``scan_en`` arcs, as the partition's func model at SS
     - FAIL, 1 warning (the constant on the four ``scan_en`` pins)
   * - ``spef-slow`` (partition)
     - one net with a driver and two loads removed from the SPEF
     - first PASS, because the report escapes brackets and the driver's name was not matched;
       after the fix FAIL, 1 unannotated net (``u_ctl_slave.rdata[0]``)
   * - ``lef-gds`` (partition)
     - ``dsp_data[0]`` moved one track in the LEF
     - FAIL, 1 fault
   * - ``lef-gds`` (cluster)
     - one M9 strap of ``VDD`` taken out of the LEF
     - FAIL, 1 fault (the strap drawn in the GDS only)
   * - ``liberty`` (partition)
     - pin ``ctl_we`` removed from the func model at SS
     - FAIL, 2 faults (pin missing, arcs differ from FF)
   * - ``liberty`` (partition)
     - the flow's abstract as the func model at SS
     - FAIL (the mode's constant inputs have arcs)
   * - ``link-func`` (cluster)
     - the partition's LEF macro renamed
     - FAIL, the link stops on the missing master
   * - ``link-func`` (cluster)
     - ``u_part3`` renamed in the cluster's netlist
     - FAIL, 1 fault (no instance ``u_part3``), reported without a crash
   * - ``netlists`` (cluster)
     - the supply ports removed from the netlist with supplies
     - FAIL, 2 faults

Clock arrival on these views
----------------------------

The cluster's netlist, its slow extraction, the partition's func models and the cluster's func
constraints were loaded once for each corner, and the mean clock arrival was read as the
constraints' port budgets take it:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - mean ``clk_core`` arrival at the top's registers
     - 577.8 ps
     - 340.5 ps
   * - mean ``clk_ctl`` arrival at its registers
     - 215.3 ps
     - 128.4 ps
   * - ``clk_core`` at the partition clock pins, early to late
     - 204.1 to 239.0 ps
     - 133.1 to 158.1 ps

Not covered
-----------

- The views were not judged by the sign-off command, and no timing run compared the models with
  flat timing across both levels on these layouts.
- The two SPEF files of a level are the same extraction, since the kit has one set of rules.
- The SDC writer loads both corners to choose each budget's reference register; in that session
  the fast corner's SRAM views were taken from the slow corner's read of the same files, which
  does not change the written constraints.
- The models leave out exceptions with ``-through`` or ``-to``, so they may be tighter than the
  blocks.
- Every partition timing figure rests on typical-only SRAM views and is an estimate.
