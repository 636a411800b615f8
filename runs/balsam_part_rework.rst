Partition rework after the first sign-off runs
===============================================

The first whole sign-off runs left the partition with 13.1% of static drop against its 1.0%
share, 51 test enables of clock gates over the slew limit, three scan outputs without a port
buffer, and scan outputs that reached the cluster's port buffers at 1.28 ns. These changes came
out of those reports. The RTL is unchanged, and the reworked layout is built by the flow of
56aacc6 on four threads.

Static drop in the table channel
--------------------------------

The drop peaked at clock leaf buffers in the 10 um channel between the two columns of table
SRAMs. Reading the grid there showed why. The regular M3 strap pair of that column (x 217.35 and
217.54 um) stood 0.40 and 0.59 um from the west table SRAMs, inside the SRAM grid's 1 um halo,
so it was cut over the whole table stack. The grid generator then put a repair strap pair in the
middle of the channel (x 221.83 um), off the M5 pitch. No M5 strap crosses it, and the M5 strap
that would have stood at x 222.71 um was dropped for want of a via below. The channel's rails
and its repair strap were fed only from the channel's south end, 85 um away.

A halo of 0.3 um kept the regular straps and routed clean alone (run ``part-halo``), but with
the scan changes below it left one M5 short beside an SRAM of bank 2 after detailed route. The
halo stays at 1 um. Instead the table stack now stands one back gap (1.08 um) from the north row
instead of 2.16 um, which puts the regular pair 1.48 um clear of the table SRAMs. The drop in
the run of grid and ir alone went from 13.1% to 1.72% (VDD) and 1.69% (VSS):

::

    OPEN  ir           0 of 2 items passed, 1684 s
            fail drop/VDD: 1.7239 % (at most 1), 12.1 mV at clkbuf_leaf_401_clk_core (130.248, 254.07)
            fail drop/VSS: 1.694 % (at most 1), 11.9 mV at clkbuf_leaf_401_clk_core (130.248, 253.8)

The body of the partition now stays at or under 0.8%. The 90 instances over 1% are all in the
strips between the SRAM rows and the core's top and bottom edges, and in the band's corners
beside the SRAMs, where the soft blockage still admits clock buffers and the nearest M3 strap is
up to 11 um away. That is left open.

Scan enable and scan outputs
----------------------------

The test enables of the clock gates were grouped 24 to a leaf in order of x alone, so a leaf
ran the height of the partition. They are now walked in serpentine columns 32.4 um wide. Scan
outputs that had no port buffer get one beside the pin, and the flow SDC holds every output pin
to the kit's 320 ps limit, so that repair buffers a scan output that is driven from across the
partition. The slew misses went from 51 pins (worst 0.638 ns) to 27 (worst 0.726 ns), and
``port_buffers`` passes. Of the 27 left, 14 are test enables of clock gates, one is a flop's scan
enable and 12 are signal pins, up to 0.46 ns after extraction. They stand in
``signoff/pending``.

Constraints in shift mode
-------------------------

In shift mode test_mode takes ``rst_core_n`` past its synchronizer straight to the flops, and
those paths stay timed. Only the synchronizer's first stage samples the pin asynchronously, so
that path alone now has its hold cut. Before, it missed hold by 6.3 ps at FF in shift mode.

Three other versions failed and were not kept. Cutting the hold of the control and reset inputs
failed the early run's constrained check (ports timed for setup with hold cut). Adding the
functional mode's 714 ps set_max_delay to the reset pin made its 1,458 bypass paths miss setup
in shift mode by up to 5.2 ns, and adding it to the control inputs, which shift mode gives a
5 ns input delay, made 48 of them miss by up to 4.8 ns. The control inputs are therefore timed
as before, and ``ctl_wdata[16]`` into the control slave misses hold by 2.1 ps at FF in shift mode
on the reworked layout (10 endpoints). That stands in ``signoff/pending``.

A copy of the block constants in each lane
------------------------------------------

The worst setup path runs from ``sched_seq``'s ``blk_pow`` into the lanes' modulo stage. A
register copy of ``z_pow`` and ``z_odd`` in each lane passed both testbenches (7 of 7 runs at
each level, 108 encode cycles), but the partition then overflowed at its first global route by
7,805 tracks against 3,694, repair at global route ended at -239.4 ps, and detailed route left
104 violations (run ``part-lanecopy``). It was not kept, and the RTL stays as frozen.

DRC and LVS
-----------

A run of drc and lvs alone on the reworked GDS passed both, with the via cells now under the
partition's name:

::

    PASS  lvs          7 of 7 items passed, 255 s
    PASS  drc          3 of 3 items passed, 1690 s
            note: the deck ran on 136 of the die's 676 windows; --seed draws others

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (e826f33)
     - after
   * - global-route overflow, first pass (tracks)
     - 2,632
     - 3,694
   * - setup on the router's extraction
     - -82.5 ps, -16.0 ns
     - -101.8 ps, -15.0 ns
   * - router DRC
     - 0
     - 0
   * - setup at SS, sign-off
     - -73.0 ps, 656 endpoints, -12.7 ns
     - -90.4 ps, 626 endpoints, -12.8 ns
   * - ``dsp_ready`` output
     - -25.4 ps
     - -4.2 ps
   * - hold in shift mode at FF
     - -6.3 ps (``rst_core_n``)
     - -2.1 ps (``ctl_wdata[16]``, 10 endpoints)
   * - slew misses at SS
     - 51 pins, worst 0.638 ns
     - 27 pins, worst 0.726 ns
   * - static drop, VDD and VSS
     - 13.1%, 13.1%
     - 1.72%, 1.69%

The "before" sign-off figures are from the whole run at 5f5a6ad
(``runs/balsam_part_signoff.rst``), whose layout equals e826f33's. The "after" figures are from
runs of ``slack,electrical`` and of ``grid,ir`` alone on the reworked layout; its whole run has
not been made.

The setup miss grew by 17 ps while its total stayed about the same. The worst path is now a
lane's rotator (``left_high`` into ``rotated``), after the placement moved with the table
stack; no change here was aimed at it.
