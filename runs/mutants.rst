Mutant survivors
================

The sign-off mutant check passes at both levels since the testbench first passed. Each survivor
of the first runs (commit 253ff32) was looked at. Three are now caught by new checks in the
testbench and one by a partition bench. The others change no output under legal inputs, change
only a cycle count that the interface gives as a bound, or are argued to change none.

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - level, number
     - mutant
     - answer
   * - cluster 13
     - ``symbol_gearbox.v:102``, ``packer_fill[3]`` stuck at 0 where the packer holds 128 bits
     - Caught by ``limits_blocks``, which now has two codewords that end 8 bits past a 128-bit word
       (G = 4,232), so a codeword ends with 136 bits in the packer.
   * - cluster 90
     - ``rm_walker.v:367``, ``set_empty`` stuck at 0
     - Caught by ``limits_hold``, which now holds both outputs until every partition reads 15 slots
       used and not idle. With the mutant a set-0 block's slot is released at admission and
       ``u_part0`` reads 14.
   * - cluster 109
     - ``dispatcher.v:135``, ``~param_reject`` stuck at 0 in ``params_ready``
     - Caught by ``errors``, which now checks the input hold of three early headers against the
       28-cycle bound of the interface. The mutant commits the first block a cycle late (29).
   * - partition 9
     - ``rm_setup.v:303``, ``m_pos[14]`` inverted
     - No output changes. The inverted bit also feeds its own hold path, so outside ``S_M`` it
       toggles every cycle, and every read of ``m_pos`` falls an even number of cycles after the
       load.
   * - cluster 103
     - ``rm_setup.v:318``, ``state == S_M`` inverted
     - No output changes. ``m_pos`` then loads in every state but ``S_M``, from sources that have
       settled before the last division cycle and hold until the next descriptor.
   * - cluster 94
     - ``sync_fifo.v:42``, ``read_pointer == LAST`` stuck at 0 in the scrambler's 4-entry FIFO
     - No output changes. With four entries the pointer is 2 bits wide and wraps on its own.
   * - cluster 11
     - ``tb_params.v:399``, ``size_a > 3824`` stuck at 1 in the segment offset
     - No output changes. The offset reaches only base graph 1 with A at most 3,824, where the
       block is not segmented and the quotient is never used.
   * - partition 24
     - ``sched_seq.v:337``, a lane's ``write_onehot`` bit stuck at 1
     - Changes only the encode cycle count (108 to 117 with the mutant in ``u_part0``), which the
       interface bounds at 128 and does not fix.
   * - cluster 99
     - ``clock_gate.v:12``, ``rst`` stuck at 0 in a rate-matcher chunk gate
     - Argued, not proved, to change no output: the chunk registers have no reset value, and a
       chunk is read only after it has been written.
   * - partition 14
     - ``balsam_part.v:435``, ``out_valid`` stuck at 0 in the partition's idle status
     - Caught by the partition bench ``tb_part_idle``, an extra bench of the partition's
       sign-off run. STATUS.IDLE then reads 1 for one core cycle, when a beat enters the empty
       return register after the block's slot is released. The cluster testbench cannot place
       a read on that cycle, because ``clk_ctl`` sets its phase. The partition bench drives
       ``ctl_req`` in ``clk_core`` and reads STATUS in every cycle around each block's return.
       With the mutant it reads IDLE = 1 in 32 cycles in which ``ret_valid`` rises in the next
       cycle.

After the new checks (commit 400cb3a) the cluster's run caught 29 of 30 mutants over all modules
and 17 of 20 in control logic. The partition's caught 27 over all modules, with 3 survivors and
one set aside by the command's rule, and 20 in control logic, with 2 proved equivalent. Both
passed. The testbench runs took 40 to 46 s in all.

With the idle bench (commit 3be08b7) the partition's run caught 28 of 30 mutants over all
modules, with the survivors 9 and 24 above and one set aside by the command's rule, and 20 of 20
in control logic, with 2 proved equivalent. Partition 14 was caught by ``tb_part_idle``. The
command notes that the design's own bench alone catches 90.0% over all modules, and at a release
only that counts, because an extra bench does not. The check took 1,014 s on 3 cores.

With ``short_packets`` added (commit 9b31ae7) the cluster's run again caught 29 of 30 over all
modules and 17 of 20 in control logic, with the same survivors 11, 94, 99 and 103. The check took
1,084 s on 3 cores.
