Repairs after the first closure
===============================

Eight defects were found in the design of runs W and R35: four that lose or
corrupt packets at line rate, a lane FIFO that a lane reset could leave
inconsistent, a core reset that reached the valid and ready pins late, and
SRAM check derates missing at the top. Each repair went into the RTL or the
constraints, with a bench run that fails before it and passes after it, and
both levels were laid out again. The commit messages give each cause in
full; this record gives the tests and the runs.

The repairs and their tests
---------------------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Repair
     - Test
     - Before
     - After
   * - ``core_rst_n`` reached the valid and ready outputs only at the third
       ``core_clk`` edge
     - every core valid and ready output passes an AND gate that
       ``core_rst_n`` closes through gates alone
     - bench run reset_outputs
     - outputs high at three edges in reset, at 154, 244 and 475 ps
     - pass
   * - a waiting descriptor more than 4,096 bytes behind the write position
       was held back
     - a written mark per queue entry (``written_ptr``)
     - bench run stream_wrap, second part
     - 7 of 10 descriptors out, 5 never
     - pass
   * - a partial last word on the stream position of an earlier partial
       write was never written
     - ``partial_sent`` is a flag that every staging write clears
     - bench run stream_wrap, first part
     - no descriptor for the 8,192 B packet
     - pass
   * - short packets after a long one were dropped at line rate
     - sixteen descriptor entries in place of eight (plan, Descriptor queue)
     - bench run short_packets
     - 14 of 210 dropped, 3 in IMIX
     - pass
   * - pair grants fell behind when returns ran on one value of ``P[1]``
     - each free-list half is two lists by ``P[1]``, taken in turn per port
       group (plan, Page lists and links)
     - bench run link_turns
     - packets cut from 1,119 ns
     - pass (888 returns held back in 8 windows)
   * - eight lanes of long packets on 512 B pages filled the buffer
     - six data slots and an eight-tag window per bank pair, and less held
       ahead at 512 B (plan, Read rate and buffer margin)
     - bench run long_packets
     - 5 cut or dropped at 512 B pages, the slowest lane at 131.3 Gb/s
     - pass
   * - the lane reset, asserted at any phase, was the load enable of FIFO
       pointers that it did not clear
     - the write side sees the lane reset only through two flops of its own
     - ``make lane-reset-sim`` (a pointer left behind at the edge of the
       assertion)
     - packets without a descriptor or with a stale beat after the reset
     - pass
   * - the top's SRAM setup and hold checks, and the staging files in flat
       timing, took no 10% derate
     - ``-cell_check`` derates at the top, and the staging files' four
       derates in the flat constraints
     - the constraints check (``make top-constraints``), and flat timing's
       own check
     - four check derates missing
     - pass

The runs that hold these tests are the further runs of the bench (``make
bench-extra``) and sign-off's ``[[extra_bench]]``, since the design's own
bench list holds the twelve runs that sign-off allows. All of them, the
twelve runs and coverage and mutants pass on the repaired RTL.

One more run, link_banks, holds back every return with ``P[1]`` = 1 for
2.4 us, until the list holds none, and fails on the repaired design too.
With the pages of link banks 0 and 1 alone in the list, each pair's three
link writes need 2.2 bank accesses a cycle on two banks of one access a
cycle, so pairs fall behind and packets are cut. The link bank is fixed at
``P[1:0]``, and no grant order avoids this once a value of ``P[1]`` is held
out of the list. The run stays in the bench (``make bench-misses``) and in
``signoff/pending``.

Runs X and R38 to R40
---------------------

Run X is the partition with the repaired RTL: 38,450 cells after
synthesis, 44 more than W. Its whole sign-off passed 26 checks, with
setup +7.0 ps and hold +20.4 ps, and failed two. ``clocks`` read 61.3 ps of
clock slew at TT on 27 capture flops against 60. The capture flops hung on
two leaf buffers of 133 each behind the lane mux, and now hang on three of
90. ``goals`` read a die of 14,306 um2 against 14,250: the sixteen-entry
descriptor queue made the outline 237.6 x 60.2 um at 55%, so the core is now
sized at 56% (234.4 x 59.9 um, 14,051 um2). Run Y is X with both changes.

R38 laid out the top on X with all the repairs and the late APB clocks
below. Its routed repair read -638.5 ps at SS on ``core_rst_n`` into
``hdr0_valid``. The bound first given to that path was one core period less
the output budget, 516 ps, for pins up to 760 um from ``core_rst_n``, and
the path took 1,155 ps counted from its input delay. The repair spent
itself there, and ``lnk_addr_ready`` was left at -144.9 ps behind three
BUFx3. The groups of the core take the reset at the third edge after the
assertion, always more than two periods later, so the bound is now two
core periods less the budget, and the pins are still low whenever the
logic behind them is in reset. R39 is R38 with that bound.

The top carries two flow changes from the trials R36 and R37. The 23 APB
request and port-enable registers are clocked two pad buffers behind their
tree leaf, so that in shift mode they launch later against the core's
registers. The cells within 5 um of the notch are no longer kept as
routed in the routed repair, since the notch guard keeps every wire off
the outline.

.. list-table::
   :header-rows: 1

   * - Item
     - R38 (router)
     - R39 (router)
   * - setup at SS after the route
     - -596.2 ps
     - -2.1 ps
   * - setup at SS after the routed repair, against the repair's budgets
     - -638.5 ps
     - -27.0 ps (``desc_data``, budgets 45 ps inside sign-off's)
   * - hold at FF, both modes
     - +12.1 ps
     - +13.5 ps
   * - router's check
     - 0 violations
     - 0 violations
   * - cells after synthesis
     - 96,758
     - 96,758

R40 is R39 on run Y. Its routed repair left -104.2 ps against the
repair's budgets on ``desc_data`` and -93.2 ps on ``rd_addr_ready`` of read
channel 4, whose path ran from the pair's ``read_valid_q`` across 170 ps of
wire into a three-operand credit sum mapped to full adders (318 ps in two
FAx1, 227 ps of slew on one output). R41 left FAx1 out of synthesis. Its
hold repair at global route then put chains of HB1xp67 on the far lanes'
header outputs, one driving 30 fF with 724 ps of slew, and the path to
``hdr3_data[103]`` missed setup by 778 ps. R42 added an electrical repair
after the hold repair, which did not mend those chains (10,364 hold cells,
-1,217 ps), and both runs were stopped.

R43 took FAx1 back and mended the read channel in the RTL instead: the
credit counts and the three room tests are formed for each value of the
issue flags, which only select among them (proved equal to the old block).
With the electrical repair after the hold repair still in, R43 left
-135.8 ps on partition 6's header output into its slice, behind two BUFx2
that the electrical repair had put on long wires, with no setup repair
after them. R44 drops that repair again, and R44b keeps it with a setup
repair after it. R44 closes at the router, and its whole sign-off follows.

.. list-table::
   :header-rows: 1

   * - Item
     - R40
     - R43
     - R44
     - R44b
   * - setup at SS after the route
     - -93.8 ps
     - -149.2 ps
     - -128.5 ps
     - -18.7 ps
   * - setup at SS after the routed repair, against its budgets
     - -104.2 ps
     - -135.8 ps
     - -0.0 ps
     - -7.8 ps
   * - hold at FF after the routed repair, both modes
     - +13.8 ps
     - +12.4 ps
     - +12.4 ps
     - +12.3 ps
   * - router's check
     - 0 violations
     - 0 violations
     - 0 violations
     - 0 violations

R44's whole sign-off, stopped once its timing and electrical checks had
run (lvs, crossings, equiv, gatesim, mutants, power and 20 others passed
by then), failed two items:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst output35211/Y 0.3366 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.003593 ns (at least 0),
         u_page_mgr.grant_second[11]$_DFF_P_/QN to u_port1/grant_second[1]; 2 of 69041 endpoints miss

The slew is that of the port buffer of ``hdr7_data[27]`` beside the notch
corner, which the repair may not touch; the router read 352 ps there too.
The routed repair now sizes every output port buffer whose slew at SS
exceeds 250 ps (eight of them) to BUFx4f. On the grant path the router and
sign-off differ in one stage, a BUFx12f into 22 fF of wire: 78.4 ps in the
router, 103.1 ps in sign-off. R45 prices every net exactly in the routed
repair, and the router still reads 78.4 ps and +22.1 ps, so the difference
lies in the delay calculation, not in the pricing. R46 therefore gives the
partitions' clock pins 25 ps more setup uncertainty in the routed repair's
constraints alone.

Runs Z, R47a and R47
--------------------

Run Z is Y with the partition's core sized at the requirements' 55% again,
against the specification's die-area goal of 14,400 um2: a core of 236.52 x
59.13 um, a die of 237.6 x 60.21 um (14,305.9 um2), 57.7% at placement and
61.5% routed. Its whole sign-off passed (28 checks, setup +7.5 ps, hold
+19.9 ps, IR 0.75%), and its figures are recorded. Its core_clk insertion
at SS is 202.5 ps (210.5 ps in Y).

On Z the top's outline comes to 758.0 x 564.0 um, and the clock tree brings
the partitions' clock pins in at 271 to 312 ps at SS after the tree (355 to
377 ps in R46), so the whole block's core_clk insertion falls by about
90 ps. R47a and R47 carry two changes to the tree for flat timing:

- The top's register groups stop padding once one more buffer, adding what
  the last one added, would take them more than the tolerance past the
  partitions' mean register clock. In R46 a third buffer of about 21 ps had
  taken them 11.4 ps past it, and the latest top registers to 603.4 ps.
- R47a clocked the reset copies 60 ps before the top's mean register clock
  (50 ps in R46). The earliest copy came 15 ps before that aim, and flat
  core_clk skew read 105.2 ps against 100. R47 clocks them 50 ps before the
  partitions' mean register clock instead, to within 8 ps, since the
  partitions are what they drive.

In R47a the top's registers and the partitions' stood at a mean of 470.1
and 471.6 ps, and flat timing read desc_ready and hdr7_ready up to 1.1 ps
short where the router passed them. Flat timing counts the top's inputs
from a partition's register at the mean clock, whose derated clock path is
longer than that of the top's own reference. R47's routed repair times
those inputs 10 ps inside their budgets (``constraints/ipw_top.func.layout.sdc``).

.. list-table::
   :header-rows: 1

   * - Item
     - R47a
     - R47
   * - setup at SS after the route
     - -10.0 ps
     - -73.4 ps (one end)
   * - setup at SS after the routed repair, against its budgets
     - -0.0 ps
     - +5.4 ps
   * - hold at FF after the routed repair, both modes
     - +12.2 ps
     - +12.5 ps
   * - router's check
     - 0 violations
     - 0 violations
   * - flat setup at SS, router's parasitics
     - -1.1 ps (4 ends)
     - +4.6 ps
   * - flat core_clk insertion and skew at SS
     - 501.0 ps, 105.2 ps
     - 511.2 ps, 79.9 ps

R47's whole sign-off passed 28 checks and failed one:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 6904 s
         fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt:
         hdr2_data[139] and obstruction at 321.975 469.356 um,
         hdr2_data[149] and obstruction at 321.971 472.332 um
   figures: setup_slack_ns=0.017971 hold_slack_ns=0.010952 power_mw=600.6
            synth_cells=97179 die_area_um2=4.2751e+05
   SIGNOFF FAIL ipw_top (not signed off): 28 passed; failed: routing

Both markers are M4 landings 51 and 59 nm off the notch's west edge, beside
port buffers that abut it. The routed repair's guard stands 80 nm inside the
notch on the header pins' layers, so that the pins do not read as shorts,
and the router's own check passed them. R47b adds a step to the repair: the
nets with metal on those layers within 72 nm of the notch, outside their own
pins, are routed again with the guard on the edge, and the stage fails if
any is left. On R47's database the step lists exactly the two nets of the
markers; R47b's route and repair figures equal R47's. R47b's whole sign-off
was stopped after 21 checks had passed, slack, electrical, lvs and ir among
them (IR 0.95% on VDD and 1.10% on VSS),
before routing had reported, because of the next finding.

The top's floorplan check, which CI runs, failed on R47 and R47b: the
partitions' channels came to 10.062 um, over the requirements' 10 um at
most. The lane pitch is the least multiple of 192 nm (the pins' track grid)
from the partition's height plus 9.9 um up, and Z's partition is 60.21 um
high. R48 takes the pitch from 9.8 um up, so the channels are 9.870 um.

R48's routed repair left setup at SS at -38.8 ps against its own budgets
(-0.322 ns in all): ``desc_data[217]`` from ``u_desc_collect.read_copy[7]``,
timed 45 ps inside sign-off's output budget, partition 7's reset copy into
``u_port7`` at -36.6 ps, timed 25 ps inside the partition's setup
uncertainty, and ``u_port6`` into ``u_slot_alloc.pair_bank[13]`` at
-21.1 ps. Hold at FF is +12.4 ps. The moved partitions changed the tree:
the top's registers came to 531.5 ps after the tree (491.3 ps in R47).
R48 has had no sign-off or flat timing run.

Runs R49, R49b and R49c
-----------------------

In R48 the partitions' reset copies stood beside the reset trunk, up to
250 um from their partitions: ``u_clk_rst_test.port_rst_n[7]`` sat at
(287.7, 256.8) um and ``u_port7/core_rst_n`` at (241.5, 52.4) um, with
156 ps of wire between them. R49 moves each copy after the clock tree,
with the inverter and buffers between it and its pin, to 2 um outside its
partition's east edge at the pin, and then hangs it on its early tap as
before. The routed repair now also takes rounds for any gain; in R48 it had
stopped after its first round.

.. list-table::
   :header-rows: 1

   * - Item
     - R48
     - R49
   * - setup at SS after the route
     - -54.7 ps
     - -54.1 ps
   * - setup at SS after the routed repair, against its budgets
     - -38.8 ps (reset copies, ``desc_data``, ``pair_bank[13]``)
     - -15.7 ps, ``desc_data`` outputs alone, which it times 45 ps inside
       sign-off's budgets
   * - hold at FF after the routed repair
     - +12.4 ps
     - +13.2 ps
   * - flat timing, router's parasitics
     - not run
     - passes: core_clk setup at SS +4.6 ps (inside a partition), hold at
       FF +13.2 ps, core_clk insertion 548.9 ps and skew 55.0 ps at SS

Sign-off's timing of R49 (``--only slack,electrical``) passed electrical
and failed slack on one end: ``u_port2/wr_addr[3]`` into
``u_slot_alloc.pair_bank[13]`` at -10.1 ps, where the router read +3.3 ps.
The path runs from partition 2 up to the write rotation and across the die
to pair 6's write register, whose clock came at 507 ps, against a median
of 531 ps for the pair registers. Three more ends lay within 7 ps:
``pair_row[61]``, ``pair_bank[15]`` and a header slice of lane 7.

R49b timed every path into the top registers that a partition's output
reaches 20 ps inside the clock's uncertainty in the routed repair. The
repair then ended worse: -56.1 ps against its budgets on the same end
(-36.1 ps against sign-off's), and a path from ``u_page_mgr`` into
``u_port0`` at -9.5 ps. It was not kept.

R49c keeps R49's repair and adds a step after it: each top flip-flop whose
setup slack at SS is still under 25 ps gets a clock buffer of its own
ahead of its clock pin, where the paths out of it keep 60 ps of setup and
the paths into it 30 ps of hold in both modes at FF. Only the new buffers
move, and their nets are routed again. 55 flip-flops got the buffer and
gained about 16 ps each (``pair_bank[13]`` at +19.4 ps in the router), and
77 kept their clock for their hold, most of them header slices. The
repair's other figures are R49's.

R49c's whole sign-off passed 28 checks and failed one:

.. code-block:: text

   FAIL  clocks       10 of 13 items passed, 6996 s
         fail port_skew/func/SS/core_clk: 0.055762 ns (at most 0.047059),
         gen_hdr[3].u_hdr_slice.hdr_data[22]$_DFFE_PP_/CLK at 0.5852,
         mean 0.5294; 32 of 4789 port registers over
         (TT: 0.050827 ns, 21 over; FF: 0.049085 ns, 14 over)
   PASS  slack        42 of 42 items passed, 1442 s
   PASS  ir           2 of 2 items passed (0.96% VDD, 0.97% VSS)
   PASS  routing      6 of 6 items passed, 7715 s
   figures: synth_cells=97179 die_area_um2=4.2751e+05 power_mw=605.15
            setup_slack_ns=0 hold_slack_ns=0.00838
   SIGNOFF FAIL ipw_top (not signed off): 28 passed; failed: clocks

Setup reads 0 on a scan lockup latch, whose slack is the time it borrows;
the worst flip-flop end is ``pair_bank[13]`` at +6.2 ps. The step had given
header slice registers, which drive the header pins, a later clock, and
sign-off holds every port register to 5% of the period around the port
registers' mean clock. Its figures were not recorded. Flat timing of R49c
with Z, on sign-off's netlists and parasitics, passed at SS and FF in both
modes with 0 failing endpoints: setup at SS +1.6 ps at the worst flip-flop
(``u_port7`` into a header slice of lane 7; a scan lockup latch reads -0.0
on borrowed time), hold +8.4 ps at FF in functional mode and +1.6 ps in
shift mode (``rd7_data`` outputs), core_clk insertion 585.0 ps and skew
81.2 ps at SS (408.3 and 73.4 ps at FF), every lane's capture clock at most
118.3 ps with a capture skew of 4.2 ps.

R49d gives a flip-flop a later clock only where its clock at SS, with 25 ps
for the buffer, stays within 30 ps after the mean register clock (520.8 ps
in the router). Six pair write registers get the buffer, among them
``pair_bank[13]`` (+19.4 ps in the router), ``pair_bank[15]`` and
``pair_row[61]``; the header slices keep their clocks. The routed repair's
figures equal R49c's.

R49d's whole sign-off, on the layout built again from an empty build folder
at commit ``4fe4089`` (``signoff run signoff/ipw_top.toml --record -j 12``,
2 h 14 min), as printed, notes left out, with four items of its report:

.. code-block:: text

   PASS  lock, size, design, structure, bench, coverage, grid, equiv,
         crossings, rtl, gatesim, placement, macros, power, mutants,
         parasitics, electrical, corners, lvs, ir, exceptions, constrained,
         sdc, levels, goals
   PASS  slack        42 of 42 items passed, 1612 s
   PASS  drc          3 of 3 items passed, 4564 s
   PASS  clocks       13 of 13 items passed, 7668 s
   PASS  routing      6 of 6 items passed, 8009 s
   figures: synth_cells=97179 die_area_um2=4.2751e+05 cell_area_um2=23975
     wire_length_um=3.7361e+06 power_mw=604.97 period_ns=0.94118
     setup_slack_ns=0 hold_slack_ns=0.009654
   SIGNOFF PASS ipw_top: 29 passed; not applicable: frozen, antenna,
     rebuilt, faults, record

   port_skew/func/SS/core_clk: 0.030014 ns (at most 0.047059),
     gen_hdr[3].u_hdr_slice.hdr_data[22]$_DFFE_PP_/CLK at 0.5594,
     mean 0.5294; 0 of 4789 port registers over
   setup/func/SS: 0 ns (at least 0), gen_pair[2].u_rd_chan.request_addr[6]
     to scan_lockup_8_0/D
   hold/shift/FF: 0.009654 ns (at least 0), hdr0_ready to
     gen_hdr[0].u_hdr_slice.hdr_data[198]/D
   drop/VSS: 0.96914 % (at most 2)

Setup reads 0 on the scan lockup latch, whose slack is the time it borrows;
the worst flip-flop end in ``timing/func/SS/setup.rpt`` is
``u_slot_alloc.pair_bank[13]`` at +6.2 ps. Hold in functional mode at FF is
+12.7 ps. The header slice register that ended 55.8 ps after the mean in
R49c, without its own clock buffer, is 30.0 ps after it. The partition's
whole sign-off of the same rebuild gave run Z's recorded figures unchanged.

Flat timing of R49d with Z, on sign-off's netlists and parasitics, passed
at SS and FF in both modes with 0 failing endpoints: setup at SS +1.6 ps at
the worst flip-flop, hold +8.3 ps at FF in functional mode and +1.3 ps in
shift mode, core_clk insertion 571.7 ps and skew 67.8 ps at SS (407.4 and
72.6 ps at FF), every lane's capture clock at most 118.3 ps with a capture
skew of 4.2 ps.
