Partition sign-off run at 5f5a6ad
=================================

The first whole run of the sign-off command on the partition, on the routed layout of 5f5a6ad
with the flow of 64a547e (``make signoff``, four jobs). It took 1 hour 58 minutes, most of it in
the netlist simulations, DRC and the mutants. 24 checks passed and 5 failed.

::

    PASS  size         2 of 2 items passed, 35 s
    PASS  placement    4 of 4 items passed, 83 s
    FAIL  structure    5 of 6 items passed, 88 s
            fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": ctl_addr[0], ctl_addr[1], dsp_last
    PASS  lvs          7 of 7 items passed, 650 s
    PASS  coverage     3 of 3 items passed, 1552 s
    PASS  equiv        6 of 6 items passed, 1646 s
    FAIL  electrical   6 of 13 items passed, 1796 s
            fail slew/func/SS: 51 pins over; worst u_col_packer.g_column[1].u_gate.u_icg/SE 0.6381 ns (at most 0.32)
            fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[12], scan_out[13], scan_out[14]
    FAIL  slack        33 of 36 items passed, 1810 s
            fail setup/func/SS: -0.072954 ns (at least 0), u_encoder.u_sched_seq.blk_pow[2]$_DFFE_PP_/QN to u_encoder.g_lane[0].u_shift_lane.residues[22]$_DFF_P_/D; 656 of 55036 endpoints miss, by 12.7 ns in all
            fail output_setup/func/SS: -0.025416 ns (at least 0), u_dsp_port.u_skid.skid_valid$_DFFE_PP_/QN to dsp_ready; 1 of 311 endpoints miss
            fail hold/shift/FF: -0.0063 ns (at least 0), rst_core_n to u_reset_sync.meta$_DFF_P_/D; 1 of 55035 endpoints miss
    PASS  power        3 of 3 items passed, 2858 s
    PASS  clocks       10 of 10 items passed, 3845 s
    FAIL  ir           0 of 2 items passed, 4145 s
            fail drop/VDD: 13.105 % (at most 1), 91.7 mV at clkbuf_leaf_776_clk_core (223.776, 254.61)
    PASS  routing      6 of 6 items passed, 5303 s
    PASS  gatesim      14 of 14 items passed, 5884 s
    PASS  drc          3 of 3 items passed, 6964 s
    PASS  mutants      2 of 2 items passed, 7088 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for balsam_part: run once with --record, and commit it
    SIGNOFF FAIL balsam_part (not signed off): 24 passed; failed: structure, ir, slack, electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells, registers
     - 113,176, 25,917
   * - placed cells, cell area, utilization
     - 136,236, 21,286 um2, 63.6%
   * - wire length
     - 1.76 m (M2 0.29, M3 0.52, M4 0.48, M5 0.47 m)
   * - setup slack, func, SS / TT / FF
     - -73.0 / +28.2 / +72.1 ps
   * - hold slack, func, SS / TT / FF
     - +3.4 / +2.5 / +1.5 ps
   * - clock arrival at SS, skew, port-register skew
     - 366 ps, 54.8 ps, 19.5 ps (at most 35.7)
   * - power on the workload at TT
     - 171.4 mW, of which 134.9 mW in the SRAMs (the estimates of the specification)
   * - static IR drop
     - 13.1% (92 mV)
   * - coverage
     - 99.55% of lines, 99.14% of branches
   * - mutants
     - 27 of 30 caught over all modules, 20 of 20 in control logic

What followed:

- ``structure``: the two low control address bits, which the interface ignores, and
  ``dsp_last``, which only an assertion reads, are now allowed with those reasons. A run of that
  check alone (``--only structure``) then passed, 7 of 7.
- ``slack``, ``electrical`` and ``ir`` stand in ``signoff/pending`` with these figures. The setup
  misses are in logic that the routed layout cannot mend: a timing repair on the routed
  database changed no setup path and only mended hold (-8.6 to +0.3 ps on the router's
  extraction). The worst are the block constants from ``sched_seq`` into the lanes, the dispatch
  and feedthrough port enables into clock gates, the packer's announcements into ``sched_seq``
  and the rate matcher's set-up divider.
- The IR drop peaks at clock leaf buffers in the 1.8 um strip above the table stack. The grid
  there has not been read yet, so the cause is open.
- ``record``: this run was made without ``--record``, so ``runs/signoff.csv`` has no row for the
  partition yet (``balsam_part:record`` in ``signoff/pending``). The next whole run records it.
