Cluster sign-off run at 5f5a6ad
===============================

The first whole run of the sign-off command on the cluster, on the routed cluster of ffb92f9
(RTL of 5f5a6ad, the partition's routed views and GDS of the same commit), eight jobs, with
``--record``. An earlier attempt stopped in every netlist check, because the clock trunk's root
buffer and net had the same name (fixed in ffb92f9).

The run did not finish. Its DRC splits the merged cluster GDS into 658 windows and had done 110
of them in 31 minutes, about three hours in all, so the run was stopped after 1 hour 8 minutes to
land the work. DRC and the record check were therefore not judged, and ``runs/signoff.csv`` has no
row for the cluster yet. All other checks ran:

::

    PASS  size         2 of 2 items passed, 26 s
    PASS  placement    4 of 4 items passed, 69 s
    FAIL  structure    5 of 6 items passed, 70 s
    PASS  design       14 of 14 items passed, 143 s
    PASS  bench        11 of 11 items passed, 150 s
    FAIL  grid         5 of 7 items passed, 213 s
            fail fed/VDD: has no block pin (define_pdn_grid -pins) and no power.sources
    FAIL  crossings    2 of 5 items passed, 271 s
    PASS  coverage     3 of 3 items passed, 325 s
    PASS  equiv        6 of 6 items passed, 362 s
    PASS  macros       7 of 7 items passed, 640 s
    PASS  parasitics   3 of 3 items passed, 1318 s
    FAIL  electrical   7 of 13 items passed, 1324 s
            fail slew/func/SS: 1472 pins over; worst output4843/A 1.276 ns (at most 0.32), u_part1/scan_out[3] 1.276 ns (at most 0.32)
    OPEN  slack        23 of 36 items passed, 1342 s
            fail setup/func/SS: -0.64389 ns (at least 0), scan_in[25] to u_part1/scan_in[1]; 89 of 89126 endpoints miss, by 13.34 ns in all
            fail output_setup/func/SS: -0.54227 ns (at least 0), u_part3/scan_out[2] to scan_out[58]; 30 of 1262 endpoints miss, by 5.935 ns in all
            fail hold/func/FF: -0.011559 ns (at least 0), s_axis_tdata[12] to u_in_port.skid_data[12]$_DFFE_PP_/D; 318 of 88925 endpoints miss, by 1.043 ns in all
            fail min_period/func/SS: -0.082508 ns (at least 0), u_part0/clk_core; 4 of 4 endpoints miss, by 0.33 ns in all
            fail hold/shift/SS: -0.28623 ns (at least 0), u_ctl_master.target_wdata[0]$_DFFE_PP_/QN to u_cluster_regs.status[0]$_DFF_P_/D; 66 of 88928 endpoints miss
    PASS  corners      11 of 11 items passed, 1344 s
    FAIL  lvs          6 of 7 items passed, 2443 s
            fail shorts: 1 shorts: VDD to VSS to _000167_ to _000224_ (the database has no metal on M4 at 261.852 263.760 um)
    PASS  rtl          7 of 7 items passed, 2469 s
    PASS  power        4 of 4 items passed, 3174 s
    ERROR ir           0 of 2 items passed, 3174 s
            error drop/VDD: VDD has no block pin and no power.sources
    PASS  gatesim      14 of 14 items passed, 3419 s
    PASS  exceptions   3 of 3 items passed, 3440 s
    PASS  constrained  19 of 19 items passed, 3443 s
    PASS  clocks       16 of 16 items passed, 3443 s
    PASS  sdc          23 of 23 items passed, 3445 s
    PASS  routing      6 of 6 items passed, 3506 s
    PASS  mutants      2 of 2 items passed, 3645 s

What followed:

- ``structure``: the control address bits 31:20, which the register map does not decode, are
  allowed as unread, and the interface now says they are ignored. ``--only structure`` then
  passed, 7 of 7.
- ``crossings``: the entries were written again for the registered partition acknowledges of
  review change C3. Requests and acknowledges go into synchronizers, held address, data and read
  data are qualified by them, and the partitions' own pins are left to the partition's run.
  ``--only crossings`` then passed, 9 of 9.
- ``grid`` and ``ir``: the top had no feed points. The plan now places bumps of each rail at a
  50 um pitch, and ``signoff/balsam_cluster.bumps.toml`` gives three feed points under each pad
  (``make bump-sources``). ``--only grid`` then passed, 7 of 7. With those feed points the top's static
  drop is 20.2% on VDD and 21.7% on VSS against its 2.0% share, worst at the north-east and
  south-east partitions; with the partition's own 13.1% the rails drop 33.3% and 34.8% against 3%
  (the IR-share script on the partition's report and this run's). The grid between the M9 mesh and the partitions' M5
  pins has to carry far more; this is listed.
- ``slack``: the worst setup paths are the scan ports in func mode, which run from the south edge
  straight to the north partitions' chain ends (-643.9 ps), the partitions' own minimum period
  (-82.5 ps, from their -73.0 ps inside), input hold from ``s_axis_tdata`` into the input skid
  buffer (-11.6 ps at FF), and hold in shift mode between the control master and the cluster
  registers (-286.2 ps). They stand in ``signoff/pending`` (``balsam_cluster:slack``).
- ``electrical``: the slew misses are the long scan-output wires from the partitions to the
  cluster's ports. ``lvs``: one short at (261.852, 263.760) um, where the GDS has M4 metal that
  the database has not, by the channel between the west partitions; not yet traced.
- Each of these is listed in ``signoff/pending``, and the next whole run has to finish with DRC.
