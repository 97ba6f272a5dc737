Surviving mutants
=================

The top's mutant check of run R15 left four survivors, and the partition's
draw left seven. We took each one's change from ``mutants.csv`` and
worked out what it does at the pins. Where the pins show a difference we
added a bench run that checks for it. Where they cannot, we wrote an
equivalence proof in ``tests/equiv/``. Every new run was checked on the RTL
and then on a copy with the mutation applied by hand, built and run the same
way as the bench. The RTL itself was not changed.

Top
---

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Test or proof
     - RTL
     - Mutant
   * - ``desc_collect.sv:130``, the slot's turn updated with no
       descriptor waiting (slot 3)
     - after an idle cycle, slot 3 favours port 7 even when port 7 was
       served last
     - ``+test=arbitration``: desc_ready is held low behind three
       descriptors of one port, which fill the output register and both
       stage words, while both ports of every slot queue, then each slot
       must serve the port not served last
     - pass (slot 3 gives ports 7 3 7)
     - fail (ports 7 7 3)
   * - ``free_half.sv:80``, ``fresh_left`` stuck at 0 in the fill read
       (odd half)
     - the odd half reads returned pages from its SRAM stack while fresh
       pages are left
     - ``+test=page_reuse``: returns are held through two phases, and at
       most 16 pages of the first phase may be granted again in the
       second
     - pass (0 even, 1 odd)
     - fail (43 odd)
   * - ``core_regs.sv:89``, the counter pulses not reset
     - a pulse taken in the first reset cycle, which the cleared counters
       never add
     - ``tests/equiv/count_reset.sh``: induction from reset, with the
       ports' pulse flops and a reset of at least two cycles around the
       block
     - proof passes (``reset_kept``)
     - a TRUNC pulse set by the reset fails in the base case
       (``pulse_set``)
   * - ``ipw_port.sv:335``, the core clock gate held open
     - the FIFO read register and the packer's data stages load every
       cycle; see the note on the open gate below
     - none
     - not settled
     - not settled

Partition
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Test or proof
     - RTL
     - Mutant
   * - ``frame_parse.sv:100``, ``stop`` stuck at 0 in the cut-by-start
       term
     - nothing: a beat that ends one packet and starts the next ends the
       first through the stop term
     - ``tests/equiv/same_module.sh`` on ``frame_parse``
     - proof passes
     - a change to ``a_beat`` fails
   * - ``ipw_port.sv:335``, ``hold_valid`` stuck at 1 in the gate enable
     - the same open clock gate as the top's survivor
     - none
     - not settled
     - not settled
   * - ``port_ctrl.sv:141``, ``count_drop`` not reset
     - a drop pulse at the partition's pin after the first reset edge. The
       FIFO read register is cleared from the second reset edge on, so
       with a reset of two cycles or more the pulse is 0 again before the
       top's counters, reset from the same stage, leave reset
     - a proof was tried (FIFO read side, framing and both copies of the
       control block, with invariants) but its induction did not close by
       length 8, so it was not kept
     - not settled
     - not settled
   * - ``frame_parse.sv:240``, ``space_ok`` reset to 1
     - the room flag reads set in the cycle after a reset or a restart.
       After a reset the port is still idle then, so nothing is admitted.
       After a restart the port runs again in that cycle if it was enabled
       again during its release, and a start beat in exactly that cycle
       would be admitted with no page space
     - none; the cycle cannot be aimed at from the pins in a directed run
     - not settled
     - not settled
   * - ``pack_shift.sv:301``, the partial write condition stuck at 1
     - every merge that fills no word is also written to staging. A runt
       rolled back at the start of the stream reaches the packer as a beat
       of no bytes, whose empty write marks the port as having stored a
       byte, so its close goes out although nothing was stored
     - ``+test=framing``, first phase: every lane sends one runt of two
       beats and no other packet, then the ports are disabled, and no close
       may come
     - pass
     - fail (8 errors, "port 0 sent a close with no byte stored since its
       last close", one for each port)
   * - ``beat_hold.sv:93``, ``entry_a_tentative`` stuck at 1 in the runt
       rollback
     - a runt clears the byte count of every held beat, including the
       stored tail of the packet that ended in the runt's start beat
     - ``+test=framing``, after the framing cases: on every lane, packets
       of 68 to 161 B are each followed by a runt of 33 to 63 B that starts
       in the packet's end beat
     - pass
     - fail (25 errors, "packet 02000001 (port 1 seq 0 page 2 offset 0)
       differs from byte 64 on")
   * - ``hdr_split.sv:177``, the value after ``if (pair_push)`` stuck at 1
       in the header queue's data write
     - not worked out. The change sits in the write enables of the header
       queue, and which of the two writes wins in the mutant depends on the
       write order that the mutant netlist was given, which was not read
     - none
     - not settled
     - not settled

The open clock gate was looked at but not proven. With the gate open, the
FIFO read register also loads while ``beat_valid`` is low, and a lane reset
that ends a packet with no beat pushes a header word whose upper lanes come
from that register. Those bytes lie above ``hdr_bytes``, where the interface
leaves them undefined, so the change only shows in undefined bytes. A proof
would have to compare ``hdr_data`` under its byte count rather than whole.

Running the checks
------------------

The bench runs are in ``design.json``, and the partition's own list
(``designs/ipw_port.json``) holds the same runs less ``links``,
``arbitration`` and ``page_reuse``. Sign-off allows at most 12 runs in each
list, so the two runt cases were first written as runs of their own and then
merged into ``framing``, and the short packets on 512 B pages became the
last phase of ``page_size``. The framing run starts with the runts alone and
disables the ports after them, which keeps the condition of the close check
(no byte stored since reset). The ports are then enabled again for the
framing cases, each lane followed by its shared runts. Every check of the
old runs is still made, and the exact counter check of ``framing`` now also
covers the runts.

The cases come from ``model/make_cases.py``. Each run has its own fixed
seed, so a run's case file is written unchanged when others are added or
merged. Each mutant was applied to a copy of the tree outside the work tree
and built the same way as the bench. Before the merge, both runt mutants
passed the framing cases alone, which confirms that the older runs miss
them.

The proofs use Yosys with its SystemVerilog frontend, and
``tests/equiv/run_all.sh`` runs all of them with their expected outcomes. It
fails if a proof that must pass does not, if one that must fail stops
without finding a difference, or if Yosys is missing::

  tests/equiv/count_reset.sh reset_kept
  tests/equiv/count_reset.sh pulse_set
  tests/equiv/same_module.sh rtl/port/frame_parse.sv frame_parse \
    'assign cut_by_start = beat && in_packet && start && !stop;' \
    'assign cut_by_start = beat && in_packet && start;'

``run_all.sh`` was seen to fail with Yosys left off the path, and with the
``same_module.sh`` check given a change that is visible (``a_end`` differs).
Its full run was not completed. ``count_reset.sh reset_kept`` was still at
induction length 8 of 8 after about 50 minutes on the current RTL, against
about 100 s when it was written, so it was stopped. That proof should be run
again on a quiet machine before it is counted as passing.

After the merge, the design check counts 12 runs for the top and 9 for the
partition, and all 12 of the top's runs passed through sign-off. The merged
``framing`` run still fails on both runt mutants, with the same messages as
the separate runs gave (8 and 25 errors). The ``free_half.sv`` mutant still
fails ``+test=page_reuse`` (43 pages of the odd half granted again).

The ``desc_collect.sv`` mutant stopped failing ``+test=arbitration`` once
the collector gained a two-word stage ahead of its output register. With
desc_ready low, the output register holds one word and stage word 0 the
next, so the run's two blocking descriptors from port 4 left stage word 1
free and ``room`` high. The first descriptor of the queued round to reach
the collector was then picked alone into word 1. Since the mutant also
served port 3 first although its turn pointed at port 7 (set so in every
idle cycle with room), port 3's descriptor must reach the collector ahead
of port 7's, and the turn was never used. Slot 3 gave ports 7 3 7 on both.

The mutated turn only changes a pick in a cycle that has ``room`` and both
ports of the slot waiting, after idle cycles with room that followed a
descriptor from port 7. We now send a third blocking descriptor in each
round (port 4 in the first, port 5 in the second), so the stage is full and
``room`` is low while the queued round arrives. Both ports of every slot
then wait until desc_ready rises, and the first pick after that follows the
turn. The expected order of slots 0 and 1 gains the extra blocker, and
every check of the run is kept. The run was built and run on a scratch copy
of the tree with the RTL, and again with the mutation applied by hand, both
with the bench's own build command:

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - Mutant
   * - two blockers (before)
     - pass, slot 3 gives 7 3 7
     - pass, slot 3 gives 7 3 7
   * - three blockers (now)
     - pass, slot 3 gives 7 3 7
     - fail, slot 3 gives 7 7 3

The mutant's log reads ``ERROR at 1824.075 ns: slot 3 served ports 7 7 3,
not in turn``. The run before the change was repeated on the mutant only,
since the RTL's result there is the one recorded by sign-off.

The arbitration run checks more than the interface asks for, since the
order between ports is free there. It holds the collector to its own rule
that a slot serves its two ports in turn. The page reuse run likewise checks
the free list's fill order, fresh pages before the SRAM stack, which no
interface rule fixes. Both checks follow those rules rather than any
register, so they should still hold after the collector and free list are
reworked, as long as the rules stay.

The proofs use a latch model of the clock gate cell,
``tests/equiv/icg_model.sv``. The mutant draw was not run again.
