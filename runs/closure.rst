Closing the top
===============

This pass rebuilt both levels from the committed files on a new machine,
made the two changes that the whole sign-off of run R13 called for, and
routed the top three more times. Setup is at SS and hold at FF, in
functional mode unless named; "router" figures are the router's own
extraction after the routed repair. "Own script" figures list every failing
end of a routed layout by the router's extraction at SS, grouped by start
and end; that script was run by hand on each layout and is not part of the
flow.

Changes and their reasons
-------------------------

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause found
     - Change
   * - setup -75.5 ps on 94 ends (sign-off of run R13): each read channel's
       address inputs into ``rd_addr_ready`` and the credit counters
     - nine levels of logic behind the 425 ps input budget: the next count
       was a subtract and an add behind ``accept``, the ready a compare
       behind that
     - RTL: the next count and ready are worked out from registers for each
       outcome (no request, bank 0, bank 1), and the pins only select; an
       equivalence proof of the old and new module (registers matched by
       name, then induction) passes, and fails on a planted off-by-one; the
       top's bench (24 of 24) and coverage pass
   * - 4 of 23 exceptions match no path (sign-off of run R13)
     - the rx-to-core bound and the shift-mode lane-pin bound, with their
       hold waivers, lie inside the partitions, which the top reads through
       their timing views
     - they move, with their reasons, into ``ipw_top.func.flat.sdc`` and
       ``ipw_top.shift.flat.sdc``, which flat timing alone reads after the
       top's own files
   * - the router's check counted 6,528 markers at the notch's edge, and the
       routed repair left run R13 as routed, calling the route far from
       closing (run R14 showed the same, with the cause named: the notch,
       which the router takes for an obstruction, touched by each header
       pin)
     - a short, a spacing and an end-of-line marker on each of the 2,176
       header pins whose end touched the notch
     - pins on the notch's edge stand 80 nm inside it (48 nm in run R15 left
       one spacing marker a pin: against metal as wide as the notch, M4 and
       M6 want 72 nm)

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What changed
     - Result
   * - T (again)
     - ipw_port
     - the committed flow of run T, rebuilt on a new machine (13 minutes to
       GDS and views on 8 threads)
     - the same figures as run T at every stage read; whole sign-off
       SIGNOFF PASS (27 checks) with a record equal to the committed one;
       the project's reports equal run T's
   * - R14
     - ipw_top
     - the read channel's RTL, the flat-only exceptions
     - global route -50.2 ps after repair; routed -46.8 ps (router), TNS
       -1,092 ps, hold +12.3 ps; the router's check 6,528 markers, all at
       the notch's edge; the routed repair changed nothing. Own script: 123
       ends; partition 0's scan outputs -46.7 ps (6), lane 7's header data
       -39.9 ps (61), ``hdr7_ready`` -26.9 ps, lane 6's header data -23.8 ps
       (42), partition 1's scan outputs -11.1 ps (3), ``hdr6_ready``
       -9.3 ps, ``desc_ready`` into the descriptor collector's two clock
       gates -8.1 and -5.6 ps, lanes 5 and 4's header data -4.0 and
       -2.1 ps, one link-list read -3.2 ps. No read channel path fails.
   * - T4
     - ipw_top
     - trial on run R14's placement (not part of the flow): where the
       partitions' registers (pin arrival plus the view's insertion) come
       out after the top's mean, a buffer ahead of the registers and clock
       gates of every tree net, round by round
     - at the tree: 764 buffers in two rounds took the top's registers from
       432.0 to 487.5 ps against the partitions' 481.5 ps. At global route
       -104.3 ps (TNS -1,432 ps) against run R14's -50.2 ps (TNS -1,688):
       the header outputs passed and the header ready inputs failed
       instead (``hdr7_ready`` -104.3, ``hdr6_ready`` -83.3, ``hdr5_ready``
       -73.0 ps, a scan input into partition 0 -70.8 ps). Not taken.
   * - R15
     - ipw_top
     - pins on the notch's edge 48 nm inside it
     - the router's check 2,176 markers (one spacing marker a header pin);
       the routed repair worked: its first round kept (-63.6 to -60.2 ps,
       2,945 hold buffers at its 20 ps hold aim), two more undone. Own
       script: 85 ends; ``rd7_addr_valid`` -42.0 ps (six hold buffers on
       the path), lane 7's header data -36.9 ps (49), partition 0's scan
       outputs -28.6 ps (2), a descriptor output -22.3 ps, lane 6's header
       data -21.1 ps (10), a statistics counter -20.2 ps, ``hdr7_ready``
       -19.2 ps, the rest above -19 ps
   * - R16
     - ipw_top
     - pins on the notch's edge 80 nm inside it
     - the router's check clean (0 markers); the routed repair's first round
       kept (-74.3 ps, TNS -15,405 ps), two more undone. Own script: 211
       ends; ``desc_ready`` into the output clock gate -89.5 ps, the read
       channels' address inputs -68.3 ps and below (each behind a chain of
       hold buffers), lane 7's header data -40.7 ps (98). The change from
       run R15 is 32 nm at 2,176 pins; the rest of the difference is the
       placement's, which follows the pins. Not taken: run R15 is the
       layout of record.

Causes still open
-----------------

- Each lane's header outputs and its ready input cross the same distance
  between the partition and the notch's edge (about 300 um for lane 7,
  whose header pins sit at the notch corner). Moving the top's clock
  trades the one against the other (trial T4): together they miss by about
  67 ps at global route. The cure lies in faster wire for these nets, or in
  a larger share of the header budgets for the top's wire.
- Input ports are timed from the mean register clock with no common clock
  path, so the on-chip variation derates act on the whole insertion at both
  ends: about 56 ps of setup at SS on a 560 ps tree, and at FF a hold need
  that the repair meets with chains of buffers at the pin, which then cost
  setup (up to eight on a read channel's ``rd_addr_valid`` in run R16).
- The descriptor collector's two clock gates sit at the root of their
  subtrees, about 220 ps ahead of the registers, so ``desc_ready`` into
  their enables has that much less time than a register would.
- Partition 0's scan outputs and scan inputs run the column's full height
  to the south edge.

Run R15, whole sign-off
-----------------------

``signoff run signoff/ipw_top.toml`` on run R15 (2 h 28 min): SIGNOFF FAIL,
24 checks passed. Every check that failed or stayed open, with its cause:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup at SS -30.7 ps on 18 ends, from ``rd7_addr_valid`` into
       ``rd_addr_ready`` (TNS -200.5 ps); output setup at SS -15.6 ps on 6
       ends, partition 0's ``scan_out[6]`` (TNS -26.2 ps); every other
       corner and mode met; hold met (+18.7 ps)
   * - electrical
     - ``rd2_addr_valid`` meets logic with no buffer: the setup repair at
       global route removed its port buffer and the hold buffer ahead of it
   * - drc
     - one V0.M1.AUX.3 marker at (666.55, 149.72) um, inside the cell
       ``_099619_`` (OAI21x1); the deck ran on 867 of the die's 4,332
       windows
   * - exceptions, levels
     - failed only on their pending rows, under which nothing fails any
       more: the 19 exceptions all match paths, and the top read the
       partition's passing run; the rows are gone
   * - record
     - no row for the top until a whole run passes

Figures of the run: 58,726 synthesized cells, cell area 15,946 um2 outside
the partitions, wire 3.27 m, power 575.6 mW (estimate: the SRAMs' power is
their Liberty's), 96,845 timed ends, 19 exceptions over 170 ends; IR drop
0.78% (VSS) and 0.73% (VDD); mutants 29 of 30 and 17 of 20.

Flat timing of run R15 with run T
---------------------------------

Flat timing's four sessions, as ``make signoff`` runs them, on both levels'
netlists and the parasitics that sign-off extracted:

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - func, SS
     - setup -48.9 ps, TNS -3,892 ps, 428 ends: a partition 0 scan output
       (-48.9), the read channels' address inputs (-44.7, 16 ends), lane
       7's header outputs (-36.3, 52), the page builders' entry registers
       of partitions 0 to 2 (-29.1), the header output stage behind
       ``hdr_ready`` in partitions 7, 6 and 5 (-27.6 and below, 305 ends),
       the descriptor collector's clock-gate enables (-25.9); hold +46.5 ps;
       core_clk insertion 526.8 ps, skew 64.1 ps over 84,354 registers (the
       top's 462.7 to 525.1 ps, the partitions' 478.5 to 526.8 ps); every
       lane: insertion 116.4 to 117.0 ps at the capture flops, capture skew
       5.1 ps
   * - func, FF
     - setup +153.6 ps, hold +18.7 ps; core_clk insertion 371.9 ps, skew
       69.4 ps
   * - shift, SS
     - setup and hold met (hold +46.5 ps)
   * - shift, FF
     - setup and hold met (hold +11.8 ps; -26.0 ps on the top's output
       ports in run R13)

In run R13 the partitions' registers came out 40 ps after the top's; in run
R15 the two ranges overlap, and functional setup at SS went from -107.2 ps
on 1,549 ends to -48.9 ps on 428.

Mutants at the top
------------------

Sign-off's mutant check on the RTL of this pass passes with four survivors,
listed here as misses; each still needs a directed test or a proof:

- all modules: ``rtl/port/ipw_port.sv`` line 335, ``read_pending ||
  beat_valid`` stuck at 1 in the clock-gate enable of a partition's control
  block (``u_ctrl.gate_enable``);
- control: ``rtl/top/free_half.sv`` line 80, ``fresh_left`` stuck at 0 in
  the free list's fill read;
- control: ``rtl/top/core_regs.sv`` line 89, the registers' reset stuck at
  1 in ``count_pulse``;
- control: ``rtl/top/desc_collect.sv`` line 130, ``pick_slot`` stuck at 1
  as the condition of the round-robin ``turn`` update.

The project's other checks on run R15: the top's scan shift run passes
through all 80 chains and fails on the planted broken chain; the four-state
run passes; the partition's reports, scan shift run and whole sign-off on
the rebuilt run T give run T's figures.
