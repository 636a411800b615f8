Balsam-LDPC plan
================

.. This draft holds the unit boundaries first. The sections on the schedule, budgets,
   floorplan, clocks, scan and power are filled in as the units are built.

Units and internal interfaces
-----------------------------

Every unit is one module in one file under ``rtl/``. Widths below are fixed; a unit's own
internals are free. All internal logic runs on ``clk_core`` with an active-high synchronous
``rst`` from ``reset_sync``, and ``port_hold`` goes only to the skid buffers on the level's
ports. Streams are valid/ready: a beat moves on a cycle with both high, and valid, once high,
stays high with its data steady until the beat moves.

Shared modules (``rtl/common``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - use
   * - ``reset_sync``
     - three-stage synchronizer of a reset pin, outputs ``port_hold`` and ``rst``
   * - ``bit_sync``
     - two-stage synchronizer of a level
   * - ``clock_gate``
     - wrapper of the kit ICG, enable forced during reset, test enable from ``scan_en``
   * - ``skid_buffer``
     - two-entry register slice with registered ready, used at every port and bus station
   * - ``sync_fifo``
     - flip-flop FIFO
   * - ``cb_sram``, ``tbl_sram``
     - wrappers of ``fakeram_256x128`` and ``fakeram_256x64``

Partition (``balsam_part``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dsp_port``, ``ret_port`` and ``ft_station`` are skid buffers on the partition's pins.
``col_packer`` takes the dispatch stream, keeps the descriptor, assigns the block the next slot
(slots are used in turn, 0 to 14), writes its information columns (22 for base graph 1, 10 for
base graph 2, fillers as zeros) and then starts the encoder and hands the descriptor on to the
rate matcher. Column ``c`` of slot ``s`` lives in bank ``bank(bg, c)`` at row
``17 * s + index(bg, c)``, given by ``column_map``.

``column_map`` (combinational): ``input bg``, ``input [6:0] col``, ``output [1:0] bank``,
``output [4:0] index``.

``encoder`` groups ``sched_seq``, the four ``tbl_sram``, the ``shift_lane`` instances
(parameter ``LANES``) and ``core_solve``:

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``enable``
     - in
     - start no new block while 0
   * - ``start_valid``, ``start_ready``
     - in, out
     - a block whose information columns are all written
   * - ``start_slot[3:0]``, ``start_bg``, ``start_set[2:0]``, ``start_z[8:0]``
     - in
     - its slot, base graph (0 = base graph 1), set index and Z
   * - ``done_valid``, ``done_cycles[15:0]``
     - out
     - one-cycle pulse after the block's last parity write, with its encode cycles
   * - ``busy``
     - out
     - a block is being encoded
   * - ``bank_req[3:0]``, ``bank_we[3:0]``, ``bank_row[31:0]``, ``bank_wdata[1535:0]``
     - out
     - one request per bank per cycle, bank ``b`` in slice ``b``; always granted
   * - ``bank_rdata[1535:0]``
     - in
     - SRAM outputs of the four banks, valid the cycle after a read request
   * - ``tbl_valid``, ``tbl_we``, ``tbl_lane[1:0]``, ``tbl_addr[7:0]``, ``tbl_wdata[63:0]``
     - in
     - table access from ``ctl_slave``, only while idle and disabled
   * - ``tbl_rdata[63:0]``
     - out
     - read data, the cycle after ``tbl_valid``

``bank_arbiter`` (combinational) drives the four ``cb_bank`` instances. The encoder's requests
are always granted; the rate matcher's read (``rm_req``, ``rm_bank[1:0]``, ``rm_row[7:0]``,
``rm_third[1:0]``, ``rm_grant``) is granted when its bank is free; the packer's write
(``pk_req``, ``pk_bank[1:0]``, ``pk_row[7:0]``, ``pk_wdata[383:0]``, ``pk_grant``) when its bank
is still free. ``cb_bank`` has ``ce[2:0]``, ``we``, ``addr[7:0]``, ``wdata[383:0]`` and
``rdata[383:0]``, three ``cb_sram`` side by side (bits 127:0, 255:128, 383:256).

``rate_matcher`` takes descriptors in slot order (``desc_valid``, ``desc_ready``,
``desc[127:0]``, ``desc_slot[3:0]``) and starts a block only after the encoder has reported it
done (it counts ``enc_done`` pulses). It reads 128-bit words through the arbiter, sees the
banks' outputs on ``bank_rdata[1535:0]``, pulses ``slot_release`` once it has read the last word
of a block, and returns the block on ``out_valid``, ``out_ready``, ``out_data[127:0]``,
``out_last`` in the return format of the interface document.

``ctl_slave`` synchronizes the control handshake, holds the registers of the interface document
and drives the encoder's table access.

Cluster (``balsam_cluster``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``in_port``, ``tb_params``, ``dispatcher`` (with its four staging buffers), ``order_queue``,
``ctl_master`` and ``cluster_regs`` feed the four partitions through the bus stations of the bus
plan. Each output has an ``output_path``, which groups two ``ret_buffer``, the ``collector``,
``symbol_gearbox``, ``scrambler``, ``mapper`` and ``out_port``:

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``ord_valid``, ``ord_ready``
     - in, out
     - one order entry per block, in dispatch order
   * - ``ord_part``
     - in
     - which partition of the pair holds the block (0 for ``u_part0`` or ``u_part2``)
   * - ``ord_e[19:0]``, ``ord_qm[3:0]``
     - in
     - E and Qm of the block
   * - ``ord_first``, ``ord_last``
     - in
     - the block begins or ends its codeword
   * - ``ord_cinit[30:0]``
     - in
     - scrambling initialization of the codeword (read with ``ord_first``)
   * - ``credit_return[1:0]``
     - out
     - one-cycle pulse when the last beat of a block of partition ``p`` of the pair is taken
   * - ``ret_valid[1:0]``, ``ret_ready[1:0]``, ``ret_data[255:0]``, ``ret_last[1:0]``
     - in, out
     - the pair's return streams after the top's north registers
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata[511:0]``, ``m_axis_tkeep[63:0]``,
       ``m_axis_tlast``
     - out, in, out, out, out
     - the symbol output port
   * - ``codeword_done``
     - out
     - one-cycle pulse when the last beat of a codeword leaves the port

``cluster_regs`` holds the cluster registers in ``clk_core`` behind the same four-phase
handshake as a partition, and ``ctl_master`` forwards each access in ``clk_ctl`` to its target.
