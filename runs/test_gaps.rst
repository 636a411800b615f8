Test gaps: short packets and the idle status
============================================

Two gaps of the testbench were closed after the RTL freeze, with no RTL change.

Short packets
-------------

The dispatcher pads a packet whose ``s_axis_tlast`` comes before its expected last beat. The
short packets of the ``errors`` run all end while their header is still being decoded, so the
branch that starts the padding in the middle of the data (``dispatcher.v:320``, tlast taken in
``S_DATA`` before the packet's last row) was never reached. The new run ``short_packets`` (case
``tests/cases/short_packets.json``, 18 packets in three phases) ends packets:

- in block 0 past the 16 rows that the dispatcher takes during the header decode;
- on the last row of a block and on the first row of the next;
- in the middle of the final block of three;
- one beat short of the packet.

Complete packets stand between them on both outputs. Phase 0 runs at full input rate, phase 1
with input gaps, and phase 2 also with random output ready, so that the padding waits for
staging-buffer rows. The reference model already padded short packets with zeros as the
interface states, and the testbench's new task only sets the pacing of each phase. It compares
every output beat, which holds the padded blocks, and after each phase checks
SHORT_PACKET_COUNT and STATUS.SHORT_PACKET against the model before it clears the sticky bits.

Three copies of ``dispatcher.v`` were changed by hand in a scratch folder and built into the
cluster testbench of f049b0c. Each fails ``short_packets`` and passes ``errors``, the run that
held the short packets before.

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - ``short_packets``
     - ``errors``
   * - 1
     - line 320: condition held at 0, so a packet that ends in ``S_DATA`` is never padded
     - fail, output beats differ from ``m0`` beat 62 on
     - pass
   * - 2
     - line 322: ``event_short_packet`` not raised
     - fail, SHORT_PACKET_COUNT reads 0 against 6, 10 and 14, STATUS.SHORT_PACKET 0
     - pass
   * - 3
     - line 321: ``padding`` not set, the event still raised
     - fail, output beats differ from ``m0`` beat 62 on
     - pass

Coverage of the cluster (``signoff run signoff/balsam_cluster.toml --only
lock,design,bench,coverage``):

.. list-table::
   :header-rows: 1

   * - commit
     - lines
     - branches
     - ``dispatcher.v`` not covered
   * - b34eb5c (7 runs)
     - 99.09% (2,187 of 2,207)
     - 98.94% (1,213 of 1,226)
     - 317, 320 (``~padding & beat_last``), 334
   * - 3be08b7 (8 runs)
     - 99.23% (2,190 of 2,207)
     - 99.02% (1,214 of 1,226)
     - 317 (``last_row & ~commit``), 334 (``default`` of the state case)

Line 317 is the block turn whose next block cannot commit at once (no credit, no free
descriptor entry or a full order queue). No run reaches it yet, and it stays open.

The run takes 26,964 core cycles, 3.3 to 5.4 s in the sign-off runs, most of it the table load
through ``clk_ctl``. It needs only the 75 table words of base graph 1 set 1, since every packet
has Z = 384. The eight runs took 69 s together in the
cluster's coverage run, against the 40 s that the command advises, and ``table`` alone takes 24
to 32 s of that.

The cluster's mutant check at 9b31ae7, with this run among the eight, caught 29 of 30 over all
modules and 17 of 20 in control logic, as before, in 1,084 s on 3 cores.

The interface said that the input is not ready while the padding is generated, but the input
port's two-entry skid buffer still takes up to two beats of the next packet then. The interface
now says so, and bounds the third beat after a short packet's last beat at N + 1 cycles, N being
the beats generated. The model records N for each short packet, ``make vectors`` writes it per
input beat (``pad<phase>.hex``), and the ``short_packets`` and ``errors`` runs check the bound.
In ``short_packets`` the third beat came 4 cycles after a packet one beat short and 31 to 83
cycles after the others (22 to 63 beats generated), on a copy of the testbench that printed the
gaps.

Idle status
-----------

Partition mutant 14 (``balsam_part.v:435``, ``out_valid`` stuck at 0 in ``part_idle``) survived
every run, because a read through ``clk_ctl`` lands on a core cycle that the testbench cannot
choose. Its effect lasts one core cycle: IDLE reads 1 while a beat waits in the rate matcher's
output FIFO with the return register empty, after the block's slot has been freed.

The RTL stays as frozen. The interface document now defines IDLE by the registers it reads
(the packer's slot count and state, the rate matcher's output FIFO, the return port register)
and gives the rules that follow at the ports. It says that a drained return bus is shown by
BLOCK_COUNT, which counts each beat with ``ret_last``, and not by IDLE, which can read 1 while
the last beats of a block are still in the rate matcher's row queues. The design review has the
finding as T1.

The new partition bench ``tests/unit/part/tb_part_idle.sv`` drives the partition's ports alone.
It drives ``ctl_req`` in ``clk_core``, so a read samples STATUS in a known cycle, and reads
STATUS back to back, one read every 8 cycles. Blocks of base graph 2 set 6 (Z of 52 to 208,
mostly Qm = 2, so that return beats come apart) are sent one at a time, each a cycle later
against the reads than in the pass before. Over 16 passes and one back-to-back pass the reads
land in every cycle around each block's return. Each read is judged by the interface's rules
from ``ret_valid`` in the landing cycle and the next, the descriptor and last data beats taken
and the ``ret_last`` beats taken. The return data are compared with the reference model. The
sign-off command runs the bench as an ``[[extra_bench]]`` of the partition, so it counts for the
mutant and coverage checks, but not for the bench group or at a release.

On the frozen RTL (commit 3be08b7) the bench passes in 10,499 cycles, 0.26 s:

::

    68 blocks in 10499 cycles, a STATUS read every 8 cycles
    reads with a beat in or entering the return register 147, with every block returned 117, while a block is held 710
    reads after a block's slot may be free with beats still in the rate matcher 231, 17 of them IDLE

The last line shows the behaviour that the document now states: 17 reads found IDLE = 1 while
beats of the block were still to come. A copy of ``balsam_part.v`` with ``~out_valid`` replaced
by ``~1'b0`` on line 435, built into the same bench, fails with 34 reads of IDLE = 1 in a cycle
whose next cycle has ``ret_valid`` high:

::

    ERROR cycle 1011: IDLE read 1 in cycle 1007 with ret_valid 0 then 1

In the partition's mutant run (``--only lock,design,bench,mutants`` at 3be08b7) the command's
own mutant 14 fails the bench in 32 reads, and the check passes with 28 of 30 caught over all
modules and 20 of 20 in control logic (``mutants.rst``).

The bench adds no line or branch to the partition's coverage, which stays at 99.55% of lines
(1,315 of 1,321) and 99.14% of branches (690 of 696) at 3be08b7, the same figures as the
testbench alone. Its 0.26 s run is repeated for every mutant that the testbench does not catch
first. The whole mutant check took 1,014 s on 3 cores of a shared machine.
