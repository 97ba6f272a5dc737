Surviving mutants
=================

The top's mutant check of run R15 left four survivors, the partition's
draw left seven, and the top's later draws left seven more. We took each
one's change from ``mutants.csv`` and worked out what it does at the pins.
Where the pins show a difference we added a bench run that checks for it. Where they cannot, we wrote an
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
     - ``+test=arbitration``: desc_ready is held low behind four
       descriptors of one port, which fill both output words and both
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
     - only header bytes above ``hdr_bytes`` after a lane reset, which the
       interface leaves undefined (see the note on the open gate below)
     - ``tests/equiv/open_gate.sh held`` for the gated units,
       ``hdr_undefined.sh idle`` for the header split and
       ``open_gate.sh slice`` for the top's header slice
     - all three proofs pass
     - ``open_gate.sh whole`` and ``hdr_undefined.sh leak`` fail in the
       base case

Top, latest draw
----------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Test or proof
     - RTL
     - Mutant
   * - ``pack_shift.sv:90``, bit 2 of the copy index inverted in
       ``s1_shift[i / 4]``
     - nothing: the eight copies of the gap shift load the same value in
       the same cycle, so any copy serves every byte
     - ``tests/equiv/pack_shift.sh copy_index``
     - proof passes
     - ``start_lost`` fails in the base case
   * - ``pack_shift.sv:263``, ``s4_carry`` stuck at 0 as the condition of
       the new-byte mask
     - nothing: the carry is bit 5 of the same offset plus byte count that
       bounds the mask, so with the carry set the bound holds for every
       byte and both branches give the same mask
     - ``tests/equiv/pack_shift.sh carry_mask``
     - proof passes
     - as above
   * - ``page_build.sv:269``, bit 0 of ``wr_addr``'s reset value inverted
     - the port's ``wr_addr`` reads 1 instead of 0 from a reset or restart
       until its first write, with ``wr_valid`` low throughout. At the top
       the address reaches only the pair's row register, which the banks
       take only with a bank enable
     - ``tests/equiv/write_address.sh idle``
     - proof passes
     - ``leak`` fails in the base case
   * - ``link_store.sv:189``, ``queue_count[2]`` inverted in the second
       ``queue_count[read_bank]`` of ``read_yield``
     - with 128 B pages a link read yields a second cycle to a bank that
       still holds two writes, and only one to a full queue. Only the
       timing of ``lnk_data`` moves, within the 8 cycles that the interface
       allows, and with it the grants, so ports may get other pages
     - none: it is seen at the pins, and only in what the interface leaves
       free (see the note on the link store below)
     - all 12 runs pass
     - all 12 runs pass, so it stays open
   * - ``core_regs.sv:92``, ``regs_rst_n`` stuck at 1 for ``count_pulse[3]``
     - the TRUNC pulse takes the port's pulse in the first reset cycle,
       as the earlier counter-pulse survivor does for all four
     - ``tests/equiv/count_reset.sh trunc_kept``
     - proof passes
     - ``pulse_set`` as before
   * - ``link_queue.sv:76``, ``entry_valid[1]`` of link bank 2's write
       queue stuck at 1
     - a link read of bank 2 still matches place 1 of the queue after its
       write has drained, and takes it as the newest. When place 1 held the
       first write of a pair's ``link[N]`` and the rewrite as ``link[K]``
       followed, the read returns the first write, with no page after next,
       until four more writes to the bank have gone through
     - ``+test=chain_walk``: port 0 takes one pair for each 256 B packet,
       with returns held, and once all is quiet the tail of its chain is
       read up to the last pair handed over (pages out in ``STATUS``). Every
       entry before that pair must name the page after next
     - pass (144 entries read)
     - fail (3 errors, "link entry of page 38 (port 0 stream page 28) names
       no page after next, though stream page 30 is in use")
   * - ``page_build.sv:222``, ``desc_ptr`` of ``u_port2`` left out of the
       core reset
     - while the reset lasts, the descriptor pointer steps on from its old
       value over the cleared queue until it wraps to 0, up to 31 cycles.
       Every reset of the other runs is longer or hits a port with no
       descriptor loaded. After a shorter one the port sends descriptors
       built from stale queue entries that no packet asked for
     - ``+test=short_reset``: lane p sends 3 + p packets, then
       ``core_rst_n`` is held low for four core_clk periods, the shortest
       reset allowed, and again after 1 + p more. No descriptor or header
       copy may come out with the lanes idle, and the next packets must
       start again at seq 0
     - pass
     - fail (25 errors, stopped early, from "port 2 descriptor seq 255,
       expected 0" just after the first release)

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
     - ``open_gate.sh held`` and ``hdr_undefined.sh idle``
     - both proofs pass
     - as for the top's
   * - ``port_ctrl.sv:142``, ``count_drop`` not reset
     - a drop pulse at the partition's pin in the first reset cycle only,
       which the top's counters, reset by a copy of the same pipeline
       stage, never add (see below)
     - ``tests/equiv/drop_reset.sh kept``: the register block beside the
       ports' pulse flops, one copy with the DROP flop out of the reset
     - proof passes
     - ``late`` fails in the base case
   * - ``frame_parse.sv:240``, ``space_ok`` reset to 1
     - the room flag reads set in the cycle after a reset or a restart.
       After a reset the port is still idle then, so nothing is admitted.
       After a restart the port runs again in that cycle if it was enabled
       again during its release, and a start beat there is admitted with
       no page space
     - ``+test=returns``, second phase: every port is disabled and enabled
       by the next APB write while back-to-back 64 B packets arrive, and
       each packet must be stored whole or dropped
     - pass
     - fail (6 errors, "RUNT[3] is 1, expected 0 to 0", and the same on
       ports 4 and 7)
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
     - nothing: the pair word's write is also enabled when only the
       current word is pushed, and the current word's write, later in the
       block, wins the same entry. Had the pair word won, every word pushed
       alone from the current beat would carry the pair word's bytes
     - ``tests/equiv/hdr_queue.sh pair_enable``
     - proof passes
     - ``pair_data`` fails in the base case, and fails every run tried

The open clock gate is now proven to reach no byte that the interface
defines. Behind the gate sit the FIFO read register and the packer's data
stages. Each packer stage loads in the cycle that its valid moves in, when
the gate is open anyway, so the open gate only adds loads of values that no
valid bit ever picks up. The FIFO read register also loads while
``beat_valid`` is low, and its data reaches three places:

* framing reads its sideband only with a beat,
* the hold stage takes it when a lane reset ends a packet with no beat,
  but with a byte count of 0, so the packer takes none of its bytes,
* the header split builds the pair word of that same end from
  ``previous`` up to byte ``31 - 8 * lane`` and from the read register
  above it. The word's ``hdr_bytes`` is ``31 - 8 * lane``, so the
  register's bytes all lie above it.

So the mutant changes only header bytes that the interface leaves
undefined, and no test of the interface may look at them. Three proofs now
follow it from the gate to the pins.

``tests/equiv/open_gate.sh held`` holds two copies of the gated units,
wired as ``ipw_port`` wires them: the FIFO with its lane side, framing, the
hold stage, the packer, and the clock gate with the latch model of its
cell. One copy has the RTL's gate enable and the other has ``hold_valid``
at 1 in it. Every input is shared and free, including those that come from
the rest of the port (grants, room flags, restart), and the proof has no
assumptions. It proves that the FIFO's entries and pointers, framing, the
hold stage's control and the packer's ungated state agree whole, and so
does every signal that the rest of the port reads from them, but two. The
beat data and the start lane (a field of the beat's sideband) agree only
with ``beat_valid``. Inside, a held beat's data and the packer's data
stages agree only where their beat carries bytes. It also proves, on the
RTL's copy, framing's rule that no byte is kept and no start admitted
without a beat, which the header split's proof assumes.

``hdr_undefined.sh idle`` takes those differences into the header split.
Its miter shared the start lane between the copies, which the mutant does
not do, so the lane now has an input of its own in the second copy and
may differ while ``beat_valid`` is low. The split reads it only with
``b_admit``, and the proof still passes. ``open_gate.sh slice`` carries the
header words through the top's slice. Its input words agree only up to
their byte count, and it proves that the words at the pins agree up to
``hdr_bytes`` and everything else whole.

The rest of the port (``page_build``, ``port_ctrl`` and the capture) sees
only signals that agree. ``port_ctrl`` uses the enable only for the gate,
and the gated clock reaches only the FIFO read register and the packer. So
the partition's pins and the top's differ at most in header bytes above
``hdr_bytes``. The frontend cannot read the FIFO's two pointer checks
(``$onehot``), so the script cuts them from a copy of ``rx_fifo.sv`` in
its build folder, and stops if it does not find exactly two. The units'
other checks are taken out as in ``write_address.sh``.

``open_gate.sh whole`` asks the same miter for FIFO read registers that
agree in every cycle, which the open gate breaks at once, and it fails in
the base case. We first tried a control whose RTL copy missed the read
register's load. Its first difference lies about eight steps deep, behind
the FIFO's pointer synchroniser, and after 47 minutes the base case had
reached length 4 only, so we stopped it and kept ``whole``.

Sign-off's own mutant check still compares ``hdr_data`` whole, so it will
go on listing this mutant as a survivor. We did not run that check again.

The dropped ``count_drop`` reset is out of reach of the pins for a plain
reason. ``port_rst_n`` and ``regs_rst_n`` are loaded from the same trunk
register in the same cycle, and the port takes its reset with no stage of
its own. At the first reset edge the mutant's pulse flop takes the
port's last ``event_drop``. The same edge clears ``beat_valid``, and a drop
needs a beat, so from the second reset edge on the flop holds 0. The core
register block clears its pulse flops and counters at every reset edge, so
with a reset of two cycles or more (the interface asks for four) the pulse
is never added. A test would need a one-cycle reset, which the reset
pipeline cannot deliver from any pin. An earlier proof that took in the
FIFO read side, framing and both copies of the control block did not close
by induction length 8. ``drop_reset.sh`` keeps to the register block,
with the ports' pulse flops around it as ``count_reset.sh`` has them, the
DROP flop left out of the reset in one copy, and two assumptions: no reset
of a single cycle, and no drop in a cycle after a reset edge. The second
is read from the RTL (``rx_fifo.sv`` clears ``beat_valid`` at a reset edge,
and ``frame_parse.sv`` drops only a start in a beat). ``late`` removes it,
so that a drop may come in the second reset cycle and reach the counters
after a reset of two cycles, and fails.

The link store mutant can be neither caught nor proven out of sight, and
it stays open. With 128 B pages, a link read whose bank still holds two
queued writes after its first yield is issued by the original and held a
cycle longer by the mutant, and a read to a full queue yields once instead
of twice. The queue counts follow the page manager's grants, which no pin
sets, and the writes that drain in a yield decide when a pair can be
offered, so the grants move too.

It is seen at the pins, so no proof of equivalence can hold. Built by hand
and run through all twelve runs, the mutant passes every one. It ends the
workload run 30 ns later (11,077 cycles against 11,045) with read
latencies under traffic of up to 22 cycles against 20, and the longest
link read stays at 7 cycles in both. We traced the workload run on both
with ``+trace``. The RTL returned 5,455 link entries and the mutant 5,427.
From 509 ns on, port 7's chain holds other pages (stream page 36 is page
247 in the RTL and 243 in the mutant), and 5,332 of the RTL's entries name
other pages or come in another order.

Both the cycle of a link entry and the pages that a port gets are free in
the interface, and neither ``doc/interface.rst`` nor ``doc/plan.rst``
fixes them. The yield rule is written only in the header comment of
``link_store.sv``, so a test of it would hold the link store to today's
schedule rather than to a document. The interface's two link rules do not
reach the mutant. Each read yields at most two cycles in both versions,
since ``read_wait`` stops it, so by our reading of the code the longest
link read is 7 cycles in both, inside the 8 allowed. A read of an entry
whose write is still queued gets that write's data by forwarding in both,
which is what the write going first means for the reader.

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
  tests/equiv/count_reset.sh trunc_kept
  tests/equiv/hdr_queue.sh pair_enable
  tests/equiv/hdr_queue.sh pair_data
  tests/equiv/pack_shift.sh copy_index
  tests/equiv/pack_shift.sh carry_mask
  tests/equiv/pack_shift.sh start_lost
  tests/equiv/write_address.sh idle
  tests/equiv/write_address.sh leak
  tests/equiv/hdr_undefined.sh idle
  tests/equiv/hdr_undefined.sh leak
  tests/equiv/drop_reset.sh kept
  tests/equiv/drop_reset.sh late
  tests/equiv/open_gate.sh held
  tests/equiv/open_gate.sh whole
  tests/equiv/open_gate.sh slice

``run_all.sh`` was seen to fail with Yosys left off the path, and with the
``same_module.sh`` check given a change that is visible (``a_end`` differs).
Run through with every entry above but the ``hdr_undefined.sh`` and
``drop_reset.sh`` ones, it printed ``run_all: PASS`` after 23 minutes.
Those four were added after that run and were run alone, with the outcomes
in the table further down. With all of them and the three ``open_gate.sh``
entries, the whole list later printed ``run_all: PASS`` after 15 minutes
(``PROOF_JOBS=3``).
``count_reset.sh reset_kept`` was still at induction length 8 of 8 after
about 50 minutes on the register block as it then stood, against about 100 s when it was
written. The cause lay in the miter. The counters had since been split into
halves with a ``low_full`` flag, which the miter did not compare, so the
induction could start from copies whose flags differ, and it could never
close. With ``gold.low_full == gate.low_full`` asserted beside the counters,
``reset_kept`` passes at induction length 1 in 1.8 minutes.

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
   * - three blockers (single output register)
     - pass, slot 3 gives 7 3 7
     - fail, slot 3 gives 7 7 3

The mutant's log reads ``ERROR at 1824.075 ns: slot 3 served ports 7 7 3,
not in turn``. The run before the change was repeated on the mutant only,
since the RTL's result there is the one recorded by sign-off.

The descriptor output later became a pair of words that take turns at the
pins, so the collector holds four words, and with three blockers a word was
left free: the RTL then failed the run itself (slot 0 gave 4 4 4 4 4 0,
the queued port 4 picked alone). Each round now sends four blockers. On a
scratch copy with the turn's condition forced to 1 (line 145 of the
current file), ``signoff run signoff/ipw_top.toml --only bench`` fails
the run with ``slot 0 served ports 4 4 4 4 4 4 0, not in turn``, and the
RTL passes all 12 runs.

The arbitration run checks more than the interface asks for, since the
order between ports is free there. It holds the collector to its own rule
that a slot serves its two ports in turn. The page reuse run likewise checks
the free list's fill order, fresh pages before the SRAM stack, which no
interface rule fixes. Both checks follow those rules rather than any
register, so they should still hold after the collector and free list are
reworked, as long as the rules stay.

The room flag after a restart
-----------------------------

The ``space_ok`` mutant needs a start beat in the first cycle in which a
restarted port runs again, and that cycle exists only when the port was
enabled again before its release ended. The returns run now has a second
phase for it. Once the first phase's traffic is out, the bench disables
every port and enables them again with the next APB access, 20 ns later,
and loads 150 back-to-back 64 B packets on every lane between the two
writes. With the lanes idle, every port closes at once and starts to hand
back its unused pages. The page manager takes one release every other
cycle, so with all eight ports releasing together most of them are still
at it when the enable arrives, and they run again straight after their
restart, with no page.

Every packet of the phase is 64 B from lane 0, and pages come in pairs of
256 B, so a port has room for a whole number of packets at every start.
Each packet is then either stored whole or dropped, never cut or turned
into a runt, and the bench classes the phase that way. ``RUNT`` and
``DROP`` must then match the bench's own tally exactly. A display added to
a scratch copy of ``frame_parse`` showed all eight ports running in the
cycle after their restart, four of them (ports 2, 3, 4 and 7) with a start
beat there.

Each version was built on a copy of the tree outside the work tree with the
bench's own build command, and run as
``obj/bench +verilator+seed+1 +test=returns +period_ns=0.9412``:

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - ``space_ok`` reset to 1
   * - returns run, first phase only (before)
     - pass
     - pass
   * - returns run with the re-enable phase (now)
     - pass
     - fail, 6 errors

The mutant's log reads ``ERROR at 4096.700 ns: RUNT[3] is 1, expected 0 to
0`` and ``DROP[3] is 19, expected 20 to 20``, and the same pair for ports 4
and 7. The RTL's results are those of sign-off's bench check before and
after the change, listed below.

The latest draw
---------------

For the header queue we first tried the other reading of the mutant, with
the pair word selected as data for the current word's write
(``entry_data[slot0] <= pair_word`` in the ``else`` branch). That version
fails every run tried at once (``+test=backpressure``, ``workload`` and
``framing``, each with "port N header copy seq 0 belongs to no packet sent
on its lane"), so the survivor cannot be it. The enable reading is the one
that the proof covers.

The module check ``same_module.sh`` was tried on the header split first.
It passed the enable reading in 19 minutes, but given the data reading it
stopped after as long with ``No SAT model available for cell entry_last ($mem_v2)``
instead of a difference, so it cannot look into the header queue's
memories and its pass is not counted. ``hdr_queue.sh`` compares the header
split with its changed copy whole, with the memories mapped to flops, and
asserts that the queue pointers stay within the ten entries. Without that,
the induction starts from pointers past the last entry, whose reads are
undefined in each copy.

The proofs and their outcomes, each run alone from the repository's root:

.. list-table::
   :header-rows: 1

   * - Command
     - Expected
     - Seen
     - Time
   * - ``tests/equiv/pack_shift.sh copy_index``
     - pass
     - ``pack_shift copy_index: PASS``, induction at length 1
     - 2.5 min
   * - ``tests/equiv/pack_shift.sh carry_mask``
     - pass
     - ``pack_shift carry_mask: PASS``
     - 2.5 min
   * - ``tests/equiv/pack_shift.sh start_lost``
     - fail
     - ``model found for base case: FAIL!``
     - 31 s
   * - ``tests/equiv/write_address.sh idle``
     - pass
     - ``write_address idle: PASS``
     - 4.5 min
   * - ``tests/equiv/write_address.sh leak``
     - fail
     - ``model found for base case: FAIL!``
     - 22 s
   * - ``tests/equiv/hdr_queue.sh pair_enable``
     - pass
     - ``hdr_queue pair_enable: PASS``, induction at length 1
     - 7.2 min
   * - ``tests/equiv/hdr_queue.sh pair_data``
     - fail
     - ``model found for base case: FAIL!``
     - 1.4 min
   * - ``tests/equiv/hdr_undefined.sh idle``
     - pass
     - ``hdr_undefined idle: PASS``, induction at length 1
     - 10.9 min
   * - ``tests/equiv/hdr_undefined.sh leak``
     - fail
     - ``model found for base case: FAIL!``
     - 2 min
   * - ``tests/equiv/drop_reset.sh kept``
     - pass
     - ``drop_reset kept: PASS``, induction at length 1
     - 2 min
   * - ``tests/equiv/drop_reset.sh late``
     - fail
     - ``model found for base case: FAIL!``
     - 1.1 min
   * - ``tests/equiv/count_reset.sh trunc_kept``
     - pass
     - ``count_reset trunc_kept: PASS``, induction at length 1
     - 2 min
   * - ``tests/equiv/count_reset.sh reset_kept``
     - pass
     - ``count_reset reset_kept: PASS``, induction at length 1
     - 1.8 min
   * - ``tests/equiv/count_reset.sh pulse_set``
     - fail
     - ``model found for base case: FAIL!``
     - 1 min

Every proof starts from all registers at zero, as sign-off's own mutant
proofs do. The packer's proof holds two copies of ``pack_shift`` side by
side and adds the invariants that make the comparison inductive: the copies
of each shift amount are equal, and each stage's carry is bit 5 of its own
offset plus byte count. ``gated_clk`` is a free input there, so the proof
covers every pattern of the clock gate. The write address proof holds two
copies of the bank slot rotation whose port addresses may differ wherever
the port's valid is low, and requires equal wr_pair, bank enables and data,
and equal rows wherever a bank is enabled. The rotation's own check of a
word's pair is taken out of that proof, since its free inputs do not keep
the port timing. The check only reads the address with the valid.

On the port side, ``wr_addr`` is written only in the one block at
``page_build.sv:269`` and is read nowhere in the partition, and the first
edge that loads it is also the first that raises ``wr_valid``. So the
mutant's address differs only while ``wr_valid`` is low, which is what the
proof assumes.

``run_all.sh`` used to count an expected failure only on a log line that
this Yosys does not print. It now also takes "model found for base case",
the line that ``sat -tempinduct`` gives when the base case fails.

The bench before and after the new phase, through sign-off:

::

  signoff run signoff/ipw_top.toml --only bench -j 4 --out /var/cache/mut6-so1
  PASS  bench        25 of 25 items passed, 104 s

  signoff run signoff/ipw_top.toml --only design,bench -j 2 --out /var/cache/mut6-so2
  PASS  design       14 of 14 items passed, 11 s
  PASS  bench        25 of 25 items passed, 123 s
  figures: bench_lane_gbps=199.98 bench_dropped_packets=0 bench_read_latency_cycles=5 bench_header_latency_cycles=10

  signoff run signoff/ipw_port.toml --only design,bench -j 2 --out /var/cache/mut6-so3
  PASS  design       14 of 14 items passed, 8 s
  PASS  bench        13 of 13 items passed, 113 s

The design check counts 12 runs for the top and 9 for the partition, and
``rtl_simulation_s`` is 29.7 s for the top's twelve (34.4 s before the new
phase, on a busier machine), within the 40 s that sign-off allows. The
returns run took 1.8 s of CPU there.

The proofs use a latch model of the clock gate cell,
``tests/equiv/icg_model.sv``. The mutant draw was not run again.

The open gate and the link store
--------------------------------

The open gate's proofs were each run alone from the repository's root, and
then all together through ``run_all.sh``. ``hdr_undefined.sh`` ran again
because its miter changed.

.. list-table::
   :header-rows: 1

   * - Command
     - Expected
     - Seen
     - Time
   * - ``tests/equiv/open_gate.sh held``
     - pass
     - ``open_gate held: PASS``, induction at length 1
     - 7.0 min
   * - ``tests/equiv/open_gate.sh whole``
     - fail
     - ``model found for base case: FAIL!``
     - 5.8 min
   * - ``tests/equiv/open_gate.sh slice``
     - pass
     - ``open_gate slice: PASS``, induction at length 1
     - 7 s
   * - ``tests/equiv/hdr_undefined.sh idle``, start lane free without a beat
     - pass
     - ``hdr_undefined idle: PASS``, induction at length 1
     - 7.4 min
   * - ``tests/equiv/hdr_undefined.sh leak``, in ``run_all.sh``
     - fail
     - ``model found for base case: FAIL!``
     - 1.4 min
   * - ``PROOF_JOBS=3 tests/equiv/run_all.sh``
     - pass
     - ``run_all: PASS``, every entry as expected
     - 15 min

For the bench we applied each mutation by hand to a copy of the tree
outside the work tree, built it with sign-off's own bench build command,
and ran it as sign-off does
(``bench +verilator+seed+1 +test=NAME +period_ns=0.9412``). The RTL ran
from sign-off's build of the work tree. For the pin monitor we built the
RTL and the open-gate mutant again from copies, with a module bound into
the bench that printed every header word (masked to ``hdr_bytes`` and
whole), descriptor, read word and link entry at the pins. The monitor
stayed in the copies.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - ``ipw_port.sv:335``
     - ``link_store.sv:189``
   * - all 12 runs
     - pass
     - pass
     - pass
   * - ``workload`` with ``+trace``
     - 5,455 link entries, 11,045 cycles
     - not traced
     - 5,427 link entries, 11,077 cycles, other pages from 509 ns on
   * - pin monitor in ``rx_reset``, ``workload``, ``core_reset`` and
       ``framing``
     - 84,850 lines
     - the same lines, whole header words included
     - not run

The open gate thus changed nothing that these runs put on the pins, which
fits the proofs, and the lane resets of ``rx_reset`` did not happen to
leave different bytes above ``hdr_bytes`` either. No bench run was added
for either mutant, and ``tb/`` is unchanged. Sign-off's bench check on the
working tree after the changes:

::

  signoff run signoff/ipw_top.toml --only bench -j 4 --out /var/cache/mutant-work/bench
  PASS  bench        25 of 25 items passed, 72 s
  figures: bench_lane_gbps=199.98 bench_dropped_packets=0 bench_read_latency_cycles=5 bench_header_latency_cycles=10

The partition's bench was not run, since neither its bench nor its RTL
changed. Sign-off's mutant check was not run.

The link queue and the descriptor pointer
-----------------------------------------

A later draw of the top, on the design with the page builder, page manager
and reset repairs, left five survivors. Three are listed above already
(``link_store.sv:189``, ``ipw_port.sv:335`` and ``core_regs.sv:92``), and
two were new. Both change what the pins show, so each got a bench run.

The link store answers a read of an entry that still has a write queued
with the newest such write, and a queue place counts only while its write
waits. With place 1 of bank 2 held valid, a write that has drained from
there still matches, and it looks newer than any waiting write, so it wins.
That matters only when the same entry was written again within the next
three writes to the bank. It happens to ``link[N]`` of every pair, which is
written first with no page after next and again as ``link[K]`` when the
next pair is made. The other runs read such an entry only once the port
has moved into the next pair, and by then the port has had several more
pairs and the queue has gone round.

``chain_walk`` reads the tail of the chain instead, where no later write
has come. The bench cannot see when a pair is made, but with returns held
and port 0 alone holding pages, pages out in ``STATUS`` is one past the
stream index of the last page handed to port 0, and a pair's links are
written before it is handed over. A port alone puts the first writes of
its ``link[N]`` entries into every other place of a queue, and after a reset
port 0's land in places 0 and 2, so the first eight steps find nothing.
Between the phases, port 1 and then port 2 are enabled for 300 ns and
disabled again. Their pairs and list turns move port 0's later writes by
one place, and the mutant's three errors come in the second and third
phases. To see how far the run reaches, we held each of the eight places
of banks 0 and 2 valid in the same way on scratch copies, and every one
failed the run (1 to 4 errors). With ports 0 to 3, banks 1 and 3 hold only
entries that are written once, so a place held there would show only with
ports 4 to 7, which the run does not use.

The descriptor pointer that keeps counting through a core reset steps on
once a cycle, because the cleared record, start and written pointers differ
from it. It reaches 0 again after 32 - k cycles, where k is the number of
descriptors loaded since the last reset, so it shows only after a shorter
reset on a port that had loaded some. The interface allows a reset of four
core_clk cycles. In ``short_reset`` lane p sends 3 + p packets before the
first reset and 1 + p before the second, and ``core_rst_n`` is held low for
four periods each time, asserted 0.3 ns and then 0.7 ns before an edge.
After each release, 300 cycles with the lanes idle must bring no descriptor
and no header copy from any port, and the packets that follow must come out
whole from seq 0.

We applied each mutation by hand to a copy of the tree in the build folder:
``entry_valid[1]`` of ``gen_queue[2]`` held at 1 through a parameter, and
``u_port2``'s page builder given the pointer's next value in reset instead
of 0. Each copy was built with sign-off's bench build command and run as its
mutant check runs the bench (``bench +verilator+seed+1
+verilator+rand+reset+1 +test=NAME +period_ns=0.9412``), and again without
the reset option and with ``+verilator+rand+reset+2``. We also built the
bench against sign-off's own mutated netlist of the draw and ran it as the
mutant check does, with ``+signoff_mutant=101``, ``106`` and ``150`` (no
mutant). Every one of these gave the same outcome:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - ``link_queue.sv:76``
     - ``page_build.sv:222``
     - Length on the RTL
   * - ``short_reset``
     - pass
     - pass
     - fail, 25 errors (stopped early)
     - 4.3 us, 4,553 cycles, 0.65 s
   * - ``chain_walk``
     - pass, 144 link entries read
     - fail, 3 errors
     - pass
     - 10.5 us, 11,194 cycles, 1.5 s

The pointer mutant's log begins::

  ERROR at 484.647 ns: port 2 descriptor seq 255, expected 0
  ERROR at 484.647 ns: port 2 descriptor seq 255 with length 16383

and the link queue mutant's::

  ERROR at 4475.335 ns: link entry of page 38 (port 0 stream page 28) names no page after next, though stream page 30 is in use
  ERROR at 6994.928 ns: link entry of page 62 (port 0 stream page 42) names no page after next, though stream page 44 is in use
  ERROR at 8114.956 ns: link entry of page 70 (port 0 stream page 50) names no page after next, though stream page 52 is in use

Through ``make bench-run-NAME``, whose simulator is four-state, the link
queue copy fails ``chain_walk`` with the same three lines. The pointer copy
there starts with an unknown pointer that no reset clears, so both runs
fail through port 2 from the start, and that outcome is not counted. Both runs stand
in ``EXTRA_RUNS`` and in the ``[[extra_bench]]`` list of
``signoff/ipw_top.toml``, so CI runs them with ``make bench-extra`` and
sign-off's mutant check repeats them for every mutant, about 2 s for the
two.
