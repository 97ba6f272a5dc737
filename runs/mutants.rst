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
     - ``+test=arbitration``: desc_ready is held low behind one port's
       descriptors while both ports of every slot queue, then each slot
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
     - registers behind the gate load every cycle, and their contents are
       read only with a valid bit
     - none
     - not checked
     - not checked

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
     - not checked
     - not checked
   * - ``port_ctrl.sv:141``, ``count_drop`` not reset
     - a drop pulse at the partition's pin in the second reset cycle,
       which the top's counters ignore
     - none
     - not checked
     - not checked
   * - ``frame_parse.sv:240``, ``space_ok`` reset to 1
     - the room flag reads set for one cycle after a reset or a restart
     - ``same_module.sh`` does not settle it, because the flag's
       register differs by design
     - not checked
     - not checked
   * - ``pack_shift.sv:301``, ``beat_hold.sv:93``, ``hdr_split.sv:177``
     - not worked out
     - none
     - not checked
     - not checked

Running the checks
------------------

The two runs are in ``design.json`` and take about a second of wall time
each (4.0 and 4.4 us simulated). Their cases come from
``model/make_cases.py``, where the two new runs follow the others, so the
earlier case files are written unchanged. The proofs use Yosys with its
SystemVerilog frontend. ``count_reset.sh`` takes about 100 s for the passing
run, ``same_module.sh`` about a second::

  tests/equiv/count_reset.sh reset_kept
  tests/equiv/count_reset.sh pulse_set
  tests/equiv/same_module.sh rtl/port/frame_parse.sv frame_parse \
    'assign cut_by_start = beat && in_packet && start && !stop;' \
    'assign cut_by_start = beat && in_packet && start;'

The arbitration run checks more than the interface asks for, since the
order between ports is free there. It holds the collector to its own rule
that a slot serves its two ports in turn. The page reuse run likewise checks
the free list's fill order, fresh pages before the SRAM stack, which no
interface rule fixes. Both checks follow those rules rather than any
register, so they should still hold after the collector and free list are
reworked, as long as the rules stay.

The proofs use a latch model of the clock gate cell,
``tests/equiv/icg_model.sv``. The mutant draw was not run again.
