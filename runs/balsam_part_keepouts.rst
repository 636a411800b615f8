Partition keep-outs and kept buffers
====================================

The whole sign-off run of the partition at 88972ed missed four checks that the earlier layout
had passed: setup on 16 SRAM reads into the rate matcher (-53.5 ps), shift hold on ``ctl_req``
(-8.5 ps at FF), the VDD drop (1.10%) and the clock slew of 23 registers (99.5 ps at TT). The
RTL of the partition did not change after that run, so each cause lay in the layout.

Causes and fixes
----------------

- The floorplan's soft blockages keep global placement out of the SRAM pin channels and the
  south pairs' inner corners, but legalization ignores them. It had put 35 cells in the
  south-east pin channel, whose leaf clock nets ran into the channel (the slew miss), and 665
  in the west corner region, where the packed cells drew the worst drop and lengthened the
  SRAM reads of the north-west pair. A pre-legalization hook (``pre_detail_place.tcl``) now
  puts hard blockages over the same places, found from the SRAMs and cut round the fixed end
  caps and taps. The corner pads grow from 10 to 15 um (``CORNER_PAD``), the reach of the
  global-route capacity cut. After the tree both regions hold no cell.
- The flow's repair session loads the slow and fast corners together and read the
  ``ctl_req`` path into its synchronizer as met, while the fast corner alone misses it. The
  post-tree hook of the partition (``post_cts.tcl``) now puts four buffers in front of the
  synchronizer, and two behind each ``ctl_we``, ``ctl_addr`` and ``ctl_wdata`` port buffer, and
  keeps them from the repairs, which removed them as idle in the first trial.
- Port buffers are kept from the global-route repair (``pre_grt.tcl``), and the SLVT swap skips
  kept cells (``vt_swap.tcl``). In the first trial the repair had absorbed the port buffer of
  ``ret_ready``, which failed the port-buffer check.
- The routed ECO's constraints (``constraints/balsam_part.eco.sdc``) now hold ``scan_in*`` to
  its 100 ps functional bound and the bus ports to their sign-off budgets, so the ECO repairs
  what sign-off reads.

Results
-------

Sign-off groups on the trial layouts (``--only slack,clocks,ir,electrical``):

.. list-table::
   :header-rows: 1

   * - check
     - 88972ed
     - 26669b2
     - def1f3a
   * - setup, SS func
     - -53.5 ps, 16 SRAM reads
     - -15.2 ps, 18 port paths (``dsp_valid`` into clock gates, ``dsp_data``)
     - -5.0 ps, 15 endpoints, ``dsp_valid`` into clock-gate enables
   * - shift hold
     - -8.5 ps FF, -3.6 ps TT (``ctl_req``)
     - -4.3 ps FF on 13 ``ctl_wdata`` endpoints
     - met
   * - VDD / VSS drop
     - 1.10% / 0.94%
     - 1.13% / 1.04%
     - not run in the trial
   * - clock slew at TT
     - 99.5 ps on 23 pins
     - passes
     - not run in the trial
   * - electrical
     - passes
     - passes
     - passes
   * - route (router's extraction)
     - -47.4 ps, hold +3.0 ps
     - -10.8 ps, hold +3.2 ps
     - -4.8 ps (TNS -33 ps), hold +3.2 ps

The route figures of 26669b2 and def1f3a are against the ECO's constraints; on the flow
constraints alone 26669b2 reads -54.4 ps, on ``dsp_valid`` with its 450 ps outside. Every
layout routed with no router violation. The whole sign-off run of def1f3a is in
``runs/signoff.csv`` and ``runs/runs.rst``.

Not kept: a keep-out over the whole capacity-cut region (route -135.5 ps, because the
south-west SRAM read data then had to cross it) and a larger hold offset on the control
inputs in the flow constraints (no effect on the two-corner repair).

Open
----

- The drop peak moved to the east edge, among clock leaf buffers and return port registers by
  the ``ret_*`` pins (x 243 to 247 um, y 144 to 147 um). It lies between M3 straps at 239.2 and
  250.0 um, so it is density rather than a gap in the grid. Spreading the cells there is
  untried.
- ``dsp_valid`` misses by 5 ps into the clock-gate enables. Its port buffer is kept from
  repair, so the SLVT swap cannot speed it.
