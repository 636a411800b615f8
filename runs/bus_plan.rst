Bus plan and partition port budgets from the routed layouts
===========================================================

The partition's sign-off at aedd4a1 failed setup at SS on 104 bus inputs that carried the freeze's
450 ps budget, while flat timing put the far-hop outputs of ``u_part0`` and ``u_part2`` 19.5 and
21.3 ps over the same budget and the north pair's ``fto_*`` outputs under the zero minimum. One
budget per 128-bit group had been tried before and could not hold both sides, because the pins
spread along the edge.

We read the routed layouts of both levels built at b34eb5c (the main build, read only), with the
router's extraction. Flat timing gave the outside's need at every partition pin of every copy,
and the partition alone with zero bus budgets gave the inside's room. From these,
``scripts/bus_plan.py`` cut each 128-bit group into ranges of pins along the edge and gave each
range a maximum and a minimum budget with the margins of ``doc/bus_plan.rst``. The budgets stand
in the partition's func, flow and shift constraints and in its sign-off port entries (280f18d).
The partition has not been built with them yet.

Before and after
----------------

Same layouts (b34eb5c), router's extraction unless marked.

.. list-table::
   :header-rows: 1

   * - figure
     - freeze's budgets (450 ps, 0)
     - derived budgets
   * - flat, SS func, outside over its maximum budget
     - 19.5 ps (``u_part0`` ``fto``), 21.3 ps (``u_part2`` ``fto``), 3.5 ps (``u_part1`` ``fti``)
     - none, least margin +0.3 ps
   * - flat, SS func, outside under its minimum budget
     - 27.8 and 33.9 ps (``u_part1``, ``u_part3`` ``fto``)
     - none, least margin +5.7 ps
   * - flat, FF func, outside under its minimum budget
     - 10.1 and 8.9 ps (north ``fto``)
     - none, least margin +10.2 ps
   * - flat, SS func, inside over its maximum budget
     - not judged
     - 7.5 ps at most, four pins
   * - flat, FF func, inside under its minimum budget
     - not judged
     - 18.7 ps at ``fto_data[78]``
   * - partition alone, SS func, bus ports
     - -35.6 ps, 94 pins
     - -1.0 ps, one pin (``dsp_data[25]``)
   * - sign-off's own session, SS func, partition alone
     - -32.4 ps, 104 bus inputs and 2 SRAM endpoints (aedd4a1)
     - -19.9 ps on the 2 SRAM endpoints only, bus inputs +5.4 ps at worst

Lines from the flat run at SS in func with the derived budgets::

    SS func u_part0 fti_* input max inside     budget  440.0 ps, used   432.5 ps, slack    -7.5 ps at fti_data[112]
    SS func u_part3 dsp_* input max outside    budget  441.0 ps, used   440.7 ps, slack     0.3 ps at dsp_data[25]
    SS func setup 40.8 ps, hold 36.4 ps over paths across a partition edge (2224 pins)
    FAIL: SS func negative slack in setup, port budget inside

and from the sign-off command's setup list of the partition at SS in func::

    slack  max  setup  0  -0.019895  u_rate_matcher.u_fetch.b_words[64]$_DFF_P_/D   u_bank1.u_sram0.u_ram/rd_out[64]
    slack  max  setup  0   0.005368  u_ft_station.u_skid.skid_data[13]$_DFFE_PP_/D  fti_data[13]

The inside misses are expected, since the layouts were optimized against the old budgets, and
the flat view of the inside is harsher than the partition's own, by the top's wire on outputs and
the top's part of the clock tree in hold (``doc/bus_plan.rst``). The -4.0 ps of setup inside
the top is as at aedd4a1.

Checks
------

- ``scripts/bus_plan.py --check`` failed on a spoiled constraint, ``dsp_valid``'s maximum set
  back to 450 in ``balsam_part.func.sdc`` (``FAIL: ... 1 derived lines missing, 1 other lines``),
  on a changed sign-off entry, and on a bus port delay added after the section in the shift
  constraints. It passes on the committed files.
- The new constraints were read in a timing session of the partition alone in each mode, and by
  the sign-off command's timing sessions in func and shift at SS, TT and FF. On the layouts of
  b34eb5c these read: func setup -19.9 ps at SS (the two SRAM endpoints only), +57.6 ps at TT,
  +90.1 ps at FF; func hold +7.2 ps at FF; shift hold -3.1 ps at FF on the ``ctl_wdata`` inputs
  already listed. No bus port is negative in any of them; the least is +5.4 ps of setup at
  ``fti_data[13]`` (SS) and +10.3 ps of hold at ``fti_data[83]`` (FF).
- ``make bus-latency`` on the final netlists of b34eb5c: two hops on every loaded bit.

Not checked
-----------

- The sign-off command's ``sdc`` check gave no verdict. Of three runs of ``--only sdc``, the
  first two were stopped by our own time-outs (25 and 55 minutes) and the third by hand, each
  while the func audit session at SS was still running (over 30 minutes in the third). The
  timing sessions above finished in the second and third runs.
- The partition has not been built against these budgets, and no figure here is from a layout
  that was. The ranges follow this pair of layouts bit by bit.
- No figure is from the sign-off extraction except the sign-off sessions named above.
- The shift misses at the ``ctl_*`` inputs (-87 to -129 ps against the zero minimum) are new,
  because shift mode had not been run flat, and were not traced.
