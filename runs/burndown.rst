Burning down the last misses
============================

This pass took each class of miss left by the top's run R15 to its cause,
changed the RTL, the constraints or the flow there, and rebuilt both levels.
Setup is at SS and hold at FF, in functional mode unless named. "Router"
figures come from the router's own extraction after the routed repair.
"Own script" lists every failing end of a routed layout by the router's
extraction at SS. It is run by hand and is not part of the flow.

Changes and their reasons
-------------------------

.. list-table::
   :header-rows: 1

   * - Miss in run R15
     - Cause
     - Change
   * - setup -30.7 ps on 18 ends, the read channels' address inputs into
       ``rd_addr_ready`` and the credit counters
     - hold buffers at each pin stood ahead of the whole fan-out, so every
       picosecond of hold delay cost setup
     - RTL: every ``rd*``, ``lnk*`` and ``free_*`` input lands in a flop at
       its pin, and the take is decided a cycle later from registered
       values; each bank queue has a sixth entry for the take not yet seen
       (bench 26 of 26, read latency 5, link latency at most 7)
   * - ``desc_ready`` into the descriptor collector's clock-gate enables
       (-89.5 ps in R16, -25.9 ps flat)
     - a clock gate near the root of its subtree sees the clock about
       220 ps early
     - RTL: ``desc_ready`` steers only the hold or load of the output
       register, and no port drives a gate's enable; after run R17 the
       output register also left its gate (below)
   * - lane 7's header data -36.9 ps and ``hdr7_ready`` -19.2 ps at the
       top; 305 ends of the partitions' header output stage behind
       ``hdr_ready`` in flat timing
     - the pin ready travelled about 300 um to the partition and steered
       its whole output stage
     - RTL: a header slice per lane at the notch pins (output register and
       skid entry), so the pin ready steers a register beside it and the
       partition's ready comes from a flop; header latency 9 to 10 cycles
       of 14; the partition's header budgets re-derived (ready 310 ps,
       outputs 260 ps outside it); the slices fenced beside their pins
       and their nets to the partitions given planned repeaters
   * - partition 0's ``scan_out`` -15.6 ps; scan inputs into partitions 0
       to 2 (-29.1 ps flat)
     - the chains of the northern partitions ran up to 500 um to pins on
       the south edge
     - pins: chains of lanes 0 to 4 on the notch's west edge, level with
       their partition pins; lanes 5 to 7 stay south; the partition's scan
       budget re-derived (430 ps outside it)
   * - a statistics counter -20.2 ps
     - the 32-bit increment's carry chain
     - RTL: two 16-bit halves, the upper one stepping on a registered
       all-ones flag of the lower (unit bench against a plain count)
   * - ``electrical``: ``rd2_addr_valid`` lost its port buffer
     - the setup repair at global route removed it with a hold buffer
     - flow: every port buffer is kept from repair once placed (6,991 at
       the top); repeaters and hold buffers may still stand on either side
   * - the router's check: 2,176 markers at the header pins
     - the router took the notch's obstructions for metal as wide as
       themselves and wanted 72 nm from them
     - flow: the polygon die's own obstructions on the notch's outline are
       removed from the routing and cut layers, ours carry each layer's
       minimum width, and the header pins sit on the notch's edge; a trial
       on R15's routed database counted none left but the trial's own dead
       ends, and run R17's check is clean
   * - ``drc``: one V0.M1.AUX.3 marker in an OAI21x1
     - not found; the partition's marker of the same rule also left
       without a change aimed at it, when its route changed
     - none; judged again on the new layout
   * - ``core_clock_ss``: the partition's insertion 209.5 ps against its
       180 ps share
     - the share was set before the tree was built
     - plan: the split re-derived from the trees as built (top 340 ps,
       partition 220 ps, flat limit 595 ps unchanged)
   * - the routed repair's hold aim of 20 ps
     - R15 signed off at +18.7 ps and flat timing read +11.8 ps in shift
     - flow: 12 ps at the top

The partition's cell count is 38,445 with ``FIFO_DEPTH`` at 5, and the top's
75,340 with the header slices (limits 76,000 and 120,000).

Partition
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - S1
     - ``FIFO_DEPTH`` 5, the new header and scan budgets, port buffers kept
     - router -5.5 ps; sign-off's timing group: slack passes, ``electrical``
       fails on 3 pins (an INVx1 over a 100 um net, 373 ps of slew against
       320, where the router's own figure was about 100 ps)
   * - U
     - weak drivers (INVx1, BUFx2) of nets over 50 um sized up at global
       route (243 cells)
     - router -6.2 ps; whole sign-off stopped after its timing checks:
       ``electrical`` passes, setup misses by 2.1 ps on 4 ends (the framing
       logic's ``limit_left`` into the header splitter's slot word)
   * - V
     - SLVT buffers, inverters and AND-OR cells allowed in the routed
       repair
     - router +3.0 ps; whole sign-off below

At the partition's tree stage the scan clock's port buffer is replaced by
evenly spaced repeaters, so its kept flag is cleared there first.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage of run R17
     - Setup at SS
     - Notes
   * - synthesis
     - 
     - 75,340 cells, 23,657 registers
   * - detailed placement
     - -6.6 ps, 1 end
     - ``desc_data[151]`` from the descriptor output register
   * - clock tree
     - -40.0 ps
     - 
   * - global route, after repair
     - -73.9 ps, TNS -4.06 ns
     - the read return into ``rd_chan.rd_data`` behind chains of BUFx2
       repeaters at about 1 ps/um, and 81 ps of clock skew against it;
       the write data into the banks -61.2 ps; 179 congested gcell edges
   * - routed
     - -34.6 ps (router), TNS -0.09 ns
     - the router's check: 0 markers
   * - routed repair
     - -27.6 ps (router), TNS -0.07 ns, hold +13.6 ps
     - own script: 2 ends, ``desc_ready`` into the descriptor output
       register (-16.9 and -14.2 ps), whose gated clock came at 392.3 ps
       against the tree's mean of 460.8 ps

Run R17 was routed with the partition of run U. For run R18 the
descriptor output register leaves its clock gate (the register loads on
``desc_ready`` or when empty, so the gate only saved power), the read
return nets get planned repeaters, and the partition is run V.

.. list-table::
   :header-rows: 1

   * - Stage of run R18
     - Setup at SS
     - Notes
   * - detailed placement
     - +1.1 ps
     - 4,905 planned repeaters on 3,516 nets
   * - global route, after repair
     - -129.7 ps, TNS -4.76 ns
     - before repair -92.0 ps, with hold at FF -20.3 ps; 1,478 congested
       gcell edges
   * - routed
     - -78.1 ps (router), TNS -0.44 ns
     - the router's check: 0 markers
   * - routed repair
     - -43.1 ps (router), TNS -0.18 ns, hold +13.9 ps
     - own script: 125 ends; ``desc_ready`` into the descriptor output
       register -52.2 ps (the pin at the west end of 240 um of descriptor
       pins, four BUFx12f repeaters on the way, the register clocked at
       433.4 ps against the port budget's 508.8 ps); a header slice's
       output to ``hdr3_data[133]`` -29.8 ps behind four HB1xp67 hold
       buffers; a bank queue's read pointer into a bank's ``ce_in``
       -22.8 ps

Run R18 came out worse than R17. Leaving the gate moved the descriptor
register's clock only from 392.3 to 433.4 ps, still some 75 ps ahead of
the budget's reference, and the ready now crossed the whole stretch of
descriptor pins to reach registers spread along it. The read return, which
R17's routed repair had mended on its own, no longer showed a miss, but
R18 carried 2,107 more planned repeaters than R17, with their nets kept
from repair, and its global route left 1,478 congested gcell edges against
R17's 179. Run R19 keeps the free clock, puts ``desc_ready`` and ``desc_valid``
in the middle of the descriptor pins and leaves the read return to repair.

.. list-table::
   :header-rows: 1

   * - Stage of run R19
     - Setup at SS
     - Notes
   * - detailed placement
     - -68.1 ps, 3 ends
     - 2,827 planned repeaters on 1,925 partition nets
   * - clock tree
     - -53.1 ps, TNS -6.73 ns
     -
   * - global route, after repair
     - -46.7 ps, TNS -2.38 ns
     - before repair -76.6 ps, with hold at FF -14.6 ps; 367 congested
       gcell edges
   * - routed
     - -19.0 ps (router), TNS -1.69 ns
     - the router's check: 5 markers in the spine at (284, 215) um
   * - routed repair
     - -9.8 ps (router), TNS -0.27 ns, hold +12.3 ps
     - the router's check: 0 markers; 0 antenna violations

Run R19 is the top's layout of record.

Sign-off
--------

The partition's run V passes its whole sign-off::

    SIGNOFF PASS ipw_port: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
    figures: ... synth_cells=38441 die_area_um2=13911 ... power_mw=48.802
      setup_slack_ns=0.008191 hold_slack_ns=0.019652 ...

Its first whole run was stopped before its ``sdc`` check, once CI's early
run had shown that the configuration's header budgets (550 ps) no longer
followed the new constraints; run U's was stopped after its timing checks,
as above.

The top's whole sign-off of run R19, lines as they came::

    PASS  lock, size, design, structure, bench, coverage, crossings, grid,
          equiv, placement, gatesim, macros, mutants, parasitics, corners,
          power, sdc
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row
              ipw_top:electrical: remove the row
    OPEN  slack        41 of 42 items passed
            fail setup/func/SS: -0.019436 ns (at least 0), desc_ready to
              u_desc_collect.out_slot[2][39]$_DFFE_PP_/D; 116 of 54599
              endpoints miss, by 1.321 ns in all

Later lines of the same run::

    PASS  lvs          7 of 7 items passed, 2760 s
    PASS  ir           2 of 2 items passed, 4186 s
            note: static, with ideal supplies: VDD over its 70 pin shapes
              on M7; VSS over its 70 pin shapes on M7

The static drop is 0.80% on VDD and 0.87% on VSS, against the top's 2%
share. The groups ``routing``, ``drc``, ``rtl``, ``exceptions``,
``clocks``, ``constrained``, ``levels``, ``goals`` and ``record`` had not
ended about 7,100 s into the run, when these records were written, so the
V0.M1.AUX.3 marker of run R15 is not judged on R19 here.

``electrical`` failed only on its stale pending row, which is now removed:
every port keeps its buffer. The 116 setup misses, from sign-off's timing
report:

.. list-table::
   :header-rows: 1

   * - Start and end
     - Ends
     - Worst (ps)
   * - ``desc_ready`` to the descriptor output register
     - 112
     - -19.4
   * - ``rd6_addr_valid`` to its channel's pin register
     - 1
     - -6.3
   * - ``desc_ready`` to its flop copy
     - 1
     - -5.3
   * - the page manager's ``prep_first_valid`` to a link queue entry's
       clock-gate enable
     - 1
     - -5.3
   * - ``rd4_addr`` to its channel's request register
     - 1
     - -1.4

Against run R15 the read channels' inputs fell from -30.7 ps on 18 ends to
two single ends under 7 ps, partition 0's scan outputs and the header
ports pass, and no port buffer was lost. The descriptor ready is the one
class left: the valid/ready rule of the descriptor output needs the pin to
steer the output register in the cycle of the transfer, and that register's
181 bits stand along 240 um of pins. Three attempts (no port on a gate's
enable in R17, the register on the free clock in R18, the pin in the middle
of the stretch in R19) took it from -89.5 ps in R16 to -19.4 ps. What is
left to try is a descriptor output of two registers with a registered
select, so that the pin loads only a pointer and the outputs pass one 2:1
mux after their registers.

Flat timing of R19 with V
-------------------------

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - func, SS
     - setup -43.9 ps, TNS -6,149 ps, 349 ends: ``desc_ready`` into the
       descriptor output register (177 ends), the read channels' pin
       registers (-28.4 ps, 29 ends), the header slices' data registers
       from lanes 6 and 7 (-19.2 ps, 133 ends), the page returns' pin
       registers (-17.8 ps, 7 ends); hold +45.8 ps; core_clk insertion
       499.5 ps and skew 80.0 ps over 89,169 registers (the top's 419.5 to
       457.1 ps, the partitions' 437.4 to 499.5 ps); every lane: insertion
       112.7 to 119.7 ps at the capture flops, capture skew 4.6 ps
   * - func, FF
     - setup +120.8 ps, hold +2.3 ps; core_clk insertion 356.7 ps, skew
       76.1 ps
   * - shift, SS
     - setup and hold met (hold +45.8 ps)
   * - shift, FF
     - setup met; hold -5.0 ps on 48 ends, the header outputs of lanes 7
       and 6 from their slices' registers

The shift-mode hold miss is new: R15 had +11.8 ps there. The top's routed
repair now aims hold at 12 ps instead of 20, on the reckoning that R15's
flat figure left room for it, and the header outputs now leave from the
slices' registers beside the pins, so that reckoning no longer held.
Sign-off of the top alone passes hold in both modes.

The scan shift runs pass on these layouts: all 80 chains of the top's
netlist with the partitions', and the partition's 8 alone; with the first
scan input of the top's netlist tied low, the run fails on that one top
chain (29 bits wrong) and on no partition chain.

After run R19
-------------

Two causes stood behind what R19 left. The descriptor ready steered the
load of all 181 bits of one output register, spread along 240 um of pins,
so the pin's path crossed a buffer tree of that size. And the top's
registers came about 30 ps ahead of the partitions' registers, while the
port budgets count from the mean register clock: at this level that mean
is the top's own, and flat it takes in the partitions', so every pin
register that met its budget here missed it flat by the difference. The
V0.M1.AUX.3 marker of R15 also got its cause: with M1 as the router's
bottom layer, the router ran an M1 jumper between two vias straight across
a cell's M1 pin, over the cell's own V0 (an OR2x2's B pin at
(374.445, 50.625) um in R19), and the rule wants the V0 flush with the M1
on two opposite sides.

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Change
   * - ``desc_ready`` into the descriptor output register, -19.4 ps at
       the top, -43.9 ps flat
     - the pin steered the load of 181 bits along 240 um
     - RTL: the output is a pair of words that take turns behind a 2:1
       mux; the pin moves only the read select, the shown word's flag and
       ``desc_valid``, and a word is refilled from registers alone the
       cycle after it was seen empty (unit bench 3.98 descriptors a cycle,
       top bench 25 of 25); eight copies of the select, one for each half
       slot, and an inclusive fence for the words along their pins
   * - pin registers of the read channels, page returns and header slices,
       -17.8 to -28.4 ps flat only
     - the top's registers about 30 ps ahead of the partitions'
     - flow: every branch of the core tree that holds only top registers
       is padded to the partitions' mean register clock
   * - V0.M1.AUX.3 in a cell
     - an M1 jumper across the cell's pin
     - flow: M2 is the router's bottom layer; the cells' M1 pins are
       reached by vias from M2 alone, and the route has no M1 wire
   * - setup on pin-to-register paths behind hold buffers
     - hold repair before the route, on estimated wires, left more delay
       than routed hold needs (R20: three HB4xp67, 356 ps at SS, on the
       path from ``free_page1[1]``, with 64 ps of hold slack at FF)
     - flow: the routed repair first removes a hold buffer on a failing
       setup path wherever hold at FF keeps 12 ps without it, in both
       modes
   * - every routed repair round undone (R20)
     - the incremental route ran a wire 20 nm past the notch's west edge,
       beside lane 2's header pins
     - flow: cells within 5 um of the notch keep their wires in the
       routed repair

Padding only the pin registers' clocks was tried first (run R20, 50 ps
later than the mean). The inputs' hold at FF, with the budget's minimum of
0 ps, then took hold buffers whose delay at SS is about twice their delay
at FF, so setup lost more than the later clock gave: the header slices'
inputs from ``hdr7_ready`` fell from +3.4 ps to -21.6 ps, and the page
returns' from +4.3 ps to -23.3 ps. It was dropped.

.. list-table::
   :header-rows: 1

   * - Stage
     - R21 (old RTL, balanced tree, M2)
     - R23 (descriptor pair, fence)
   * - synthesis
     - 75,425 cells
     - 75,599 cells, 23,848 registers
   * - detailed placement, after repair
     - -50.3 ps, 9 ends
     - +3.4 ps, 0 ends
   * - clock tree
     - -61.8 ps, TNS -6.21 ns; top's mean register clock 445 to 488 ps
       (partitions' 482 ps)
     - -0.0 ps, TNS 0; top's mean 503 to 564 ps (partitions' 550 ps)
   * - global route, after repair
     - -82.7 ps, TNS -1.61 ns; 617 congested gcell edges, all with free
       tracks
     - -72.5 ps, TNS -2.15 ns; 510 congested gcell edges, all with free
       tracks
   * - routed (router)
     - -47.9 ps, TNS -2.24 ns; check 0 markers, 0 antenna violations
     - -13.3 ps, TNS -0.19 ns; check 0 markers, 0 antenna violations,
       no M1 wire
   * - routed repair (router)
     - -24.2 ps, TNS -1.87 ns on 105 ends, all ``desc_ready`` into the
       output register; hold +11.9 ps
     - -0.0 ps, TNS 0; hold +12.6 ps at FF; 36 hold buffers given back;
       check 0 markers

Run R22 had the descriptor pair with a single read select and no fence. It
was stopped at the tree stage, where the select's path to the descriptor
pins missed by 93.7 ps: the words had settled 200 um and more from their
pins, behind four repeaters.

Sign-off of runs R23 to R25
---------------------------

The top's whole sign-off of R23, lines as they came::

    PASS  lock, size, structure, design, bench, placement, crossings,
          coverage, grid, equiv, macros, gatesim, mutants, parasitics,
          electrical, corners, power
    FAIL  slack        41 of 42 items passed, 1691 s
            fail setup/func/SS: -0.012348 ns (at least 0), rd7_addr[6] to
              gen_pair[7].u_rd_chan.request_addr[6]$_DFF_P_/D; 18 of 54981
              endpoints miss, by 0.09109 ns in all
    PASS  lvs          7 of 7 items passed, 2765 s
    PASS  ir           2 of 2 items passed, 4303 s

The static drop is 1.05% on VDD and 0.91% on VSS (the sign-off's IR logs),
against the top's 2% share. The run was then killed by the kernel for lack
of memory, at about 5,700 s, while two ``--only`` runs of later layouts and
a flat timing session and a routed repair ran beside it; ``routing``, ``drc``, ``rtl``,
``clocks``, ``exceptions``, ``constrained``, ``sdc``, ``levels``, ``goals``
and ``record`` did not end. Of the deck's 852 windows, 252 had ended, and
their raw marker lists (read here, not sign-off's verdict) hold no
V0.M1.AUX.3; the routed layout has no M1 wire.

All 18 misses were pin-to-register paths of the read channels, the page
returns and a header slice, each behind about 318 ps of hold buffers that
the router's extraction had met. Sign-off read them 7 to 16 ps worse than
the router. The routed repair's hold-buffer step was widened to every path
within a margin of a miss, with a swap to HB1xp67 where a buffer cannot
go, and rerun from R23's route:

.. list-table::
   :header-rows: 1

   * - Run
     - Margin
     - Hold buffers
     - Sign-off ``slack``
   * - R24
     - 15 ps
     - 160 removed, 2 made smaller
     - 41 of 42: ``free_page0[8]`` -0.4 ps, +15.1 ps by the router, behind
       five hold buffers with 75 ps of hold slack at FF
   * - R25
     - 25 ps
     - 263 removed, 2 made smaller
     - 42 of 42: setup +11.2 ps at SS (``free_page1[6]``), hold +12.4 ps
       at FF; ``electrical`` 13 of 13

Two more ``--only`` runs on R25 were started from a separate checkout.
The one with ``clocks``, ``exceptions``, ``constrained`` and ``sdc`` had
ended none of them about 55 minutes in, when these records were written.
The one with ``rtl``, ``levels`` and ``goals`` ended in 150 s: ``levels``
and ``goals`` failed only because that checkout held neither the
partition's sign-off run nor this run's figures, but ``rtl`` stopped with
an error::

    ERROR rtl          0 of 1 items passed, 150 s
            error run: read_slang: these cells are in no Liberty file and
              no [[macro]]: $mem_v2; read_verilog: yosys exited with 1:
              rtl/port/beat_hold.sv:6: ERROR: syntax error, unexpected
              TOK_IMPORT

R15's whole run passed ``rtl`` (6 of 6). The top's RTL reads with 1,464
memory read and write cells before mapping, most in the statistics
registers, the descriptor collector, the page manager, the free lists and
the bank pairs; which of them the check cannot map was not found. The
whole run of R23 had not ended ``rtl`` when it was killed, so it is not
known yet whether a whole run gives the same error.

R25 was run twice, once beside the flow and once through ``make top-eco``
from R23's route, with identical DEF and netlist. Run R25 is the top's
layout of record. The scan shift runs pass on it (80 of 80 chains), and
with its first scan input tied low the run fails on that one top chain
(chain 67, 31 bits wrong). Sign-off's ``clocks``,
``exceptions``, ``constrained`` and ``sdc`` were started on R25 in the
same ``--only`` run and had not ended when these records were written.

Flat timing of R25 with V
-------------------------

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - func, SS
     - setup met (worst register path +0.6 ps, ``read_copy[6]`` to
       ``desc_data[209]``), hold +45.8 ps; core_clk insertion 574.2 ps and
       skew 88.2 ps over 89,360 registers; every lane: insertion at most
       113.6 ps at the capture flops, capture skew 4.6 ps
   * - func, FF
     - setup +120.7 ps, hold +9.5 ps; core_clk insertion 393.7 ps, skew
       58.2 ps
   * - shift, SS
     - setup and hold met (hold +45.8 ps)
   * - shift, FF
     - setup met; hold +1.9 ps

Against R19 every flat class has gone: the descriptor ready, the pin
registers of the read channels and page returns, the header slices'
inputs, and the shift-mode hold of the header outputs. The core clock's
insertion rose from 499.5 to 574.2 ps, since the top's registers are now
taken to the partitions' clock; it stays within the 595 ps limit, with
21 ps to spare. R23 and R24 gave the same flat figures to 0.6 ps.

The RTL comparison on R25
-------------------------

The comparison's reader lists the memories that it cannot map to
registers. Run by hand with its own script on the top's RTL, that list held
one: the descriptor collector's two-word stage, declared as an unpacked
array whose two words are written on two gated clocks. The reader takes it
for one memory with a write port on each clock, which its mapper leaves as
a memory. Declared packed, as the collector's other arrays are, the stage
is plain registers. With that one line changed, the bench passes 25 of 25
runs, and an ``--only`` run of ``rtl`` on R25's netlist passes 6 of 6 in
297 s, which also shows the change to be equivalent to the RTL that R25
was built from. Synthesis of the changed RTL gives 75,491 cells against
75,599, so the top was run again.

Runs R26 to R28
---------------

R26 is the whole top flow on the changed RTL, with R25's settings. The
tree came out about 75 ps shorter than R23's (the partitions' clock pins
at 265 to 301 ps against 340 to 372 ps), and the routed repair took setup
from -50.7 ps after the route to +5.1 ps (router). Sign-off's timing
passes on it::

    PASS  electrical   13 of 13 items passed, 1201 s
    PASS  slack        42 of 42 items passed, 1205 s
    figures: period_ns=0.94118 setup_slack_ns=0.002142 hold_slack_ns=0.012546

and ``rtl`` passes 6 of 6 (its only failure was the pending row, which
the check asks to remove). Flat timing of R26 with V misses setup at SS in
functional mode on 18 descriptor outputs, by 14.2 ps at the most::

    FAIL  setup WNS -14.2 ps, TNS -121.7 ps, 18 failing endpoints

The router read ``desc_data[10]`` at +27.2 ps. Flat, the port reference
is a partition's register (``u_port2/u_hdr.entry_data[4][46]``, at the
mean of all 89,360 registers) rather than a top register, and it shares
less of the clock path with the launching register: the capture clock is
15 ps earlier after derating and the reconvergence credit 5 ps smaller.
The path carried three hold buffers with 84 ps of hold slack at FF in both
modes, which the routed repair had left because the path lay outside its
25 ps margin.

R27 ran the routed repair again from R26's route with a margin of 60 ps.
It took out 548 hold buffers by its own count, yet flat timing still
missed on 15 outputs (-11.4 ps at ``desc_data[32]``), behind an HB3xp67
with 59 ps of hold to spare. ``remove_buffers`` had left that buffer and
others in place without a message, and the repair had counted them as
removed. R28 counts them apart and makes them the smallest delay cell in
the next round: 476 hold buffers removed, 41 kept by the remover, 6 made
smaller.

R28's sign-off timing passes as R26's did (``slack`` 42 of 42, setup
+2.1 ps at SS on ``core_rst_n`` into partition 6, hold +12.5 ps at FF;
``electrical`` 13 of 13), but flat timing still misses on 7 descriptor
outputs, -9.9 ps at ``desc_data[133]``. None of those paths holds a hold
buffer now. The select copy ``read_copy[4]`` reaches its OAI22 through
four buffers of the repair (155 ps), and the OAI22 reaches the pin through
two more. The router reads these paths about 40 ps better than flat
timing, so its repair never sees them.

R29 gives the routed repair a constraint file of its own
(``constraints/ipw_top.func.layout.sdc``) that moves the maximum delay of
the header, read and queue outputs 45 ps later, and runs it again from
R26's route. The repair then reports -16.2 ps against that tighter budget
(``desc_data[143]``), and flat timing passes:

.. list-table::
   :header-rows: 1

   * - Flat session
     - R26
     - R27
     - R28
     - R29
   * - func, SS, setup
     - -14.2 ps, 18 ends
     - -11.4 ps, 15 ends
     - -9.9 ps, 7 ends
     - +4.9 ps
   * - func, FF, hold
     - +12.6 ps
     - +12.6 ps
     - +12.6 ps
     - +12.6 ps
   * - shift, FF, hold
     - +12.6 ps
     - +12.6 ps
     - +12.6 ps
     - +12.6 ps

R26 to R29 share one tree: flat at SS, core_clk reaches the top's
registers at 437.8 to 498.7 ps and the partitions' at 426.5 to 493.2 ps
(insertion 498.7 ps, skew 72.2 ps over 89,360 registers; at FF 352.6 and
77.1 ps), and every lane's capture flops at 113.4 ps at the most, with a
capture skew of 4.6 ps.

Sign-off's timing passes on R29 in an ``--only`` run::

    PASS  electrical   13 of 13 items passed, 1246 s
    PASS  slack        42 of 42 items passed, 1251 s
    figures: period_ns=0.94118 setup_slack_ns=0.002143 hold_slack_ns=0.012547

The worst setup end is still ``core_rst_n`` into partition 6 (+2.1 ps),
which the output margin does not touch. The scan shift runs pass on R29
(80 of 80 chains), and with its first scan input tied low the run fails
on that one top chain (chain 68, 30 bits wrong). R29 is the top's layout
of record. The router's report of that stage reads the outputs against
the tighter budget, so its -16.2 ps is not a miss.

The whole run of R29
--------------------

The first whole sign-off of the top ran on R29 with the partition's run V
(2 h 35 min, ``runs/signoff_excerpts.rst``). It passed 25 checks, among
them ``slack``, ``clocks``, ``exceptions``, ``constrained``, ``sdc``,
``ir``, ``equiv``, ``gatesim`` and ``rtl``, and failed four:

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Fix
   * - ``routing``: 196 spacing markers on M4 to M7, all on lane 0's
       header nets, against an obstruction at the notch's west edge
     - Sign-off reads the DEF back, and a polygon die brings its own
       obstructions on the notch's exact outline, which count as wide
       metal (72 nm on M4) and cannot be removed there. Our flow removes
       them and keeps its own 50 nm off the edge with the minimum width, so
       the router let M5 and M7 wires and their vias run within 72 nm of
       the edge
     - ``flow/ipw_top/notch_guard.tcl``: wide obstructions on the notch's
       outline while the router routes (R31 to R33, below)
   * - ``lvs``, wells: two n-wells with no tap, at the bottom rows beside
       the descriptor pins
     - the routed repair removed hold buffers from rows that the route's
       fill had packed, and the gaps cut the wells
     - the routed repair fills the rows again (R30)
   * - ``drc``: one V0.M1.AUX.3 marker at (146.93, 118.84) um
     - inside partition 6. The partition's router used M1 as its bottom
       layer, the cause found for the top's marker in R19, and the
       partition's own deck had drawn 36 of its 144 windows, not this one
     - M2 is the partition's bottom layer as well (run W); the route has no
       M1 wire, only vias to the cells' pins
   * - ``levels``
     - the partition's whole run (V) predates a change of
       ``rtl/top/desc_collect.sv``, which the partition's RTL list holds
     - a new whole run of the partition (W)

Run W and the top's runs R31 to R35
-----------------------------------

Run W is the partition with M2 as the router's bottom layer, rebuilt
from synthesis. Its whole sign-off passes (28 checks, 17 minutes): setup
+7.3 ps at SS, hold +19.0 ps, IR 0.50% on VDD, power 48.84 mW. Its
figures are recorded in ``runs/signoff.csv``.

R31 rebuilt the top on W with the notch guard on every routing layer for
both the route and the routed repair. The header pins abut the guard, so
the router counted 4,512 shorts and end-of-line markers at them, took the
route for broken and repaired nothing (-69.5 ps at SS against the repair's
budgets, -15.1 ps of hold at FF). R32 set the guard 80 nm east of the edge
on the pin layers (M4 and M6) for both stages. The repair then ran, but the
route put M4 wires on the pins' east ends and beside the notch's corner,
47 nm from the edge (78 places). R33 keeps the guard on the edge for the
route and moves it off the pin layers only for the repair, which leaves
the nets beside the notch as routed. A probe of the router's own checker
on R33's DEF read back in OpenROAD, over both edges of the notch, found no
marker, nor did the router's check. The whole sign-off judges it.

Sign-off's timing of R33 then missed setup by 26.2 ps at SS on the reset
copy of partition 6 (``u_clk_rst_test.port_rst_n[6]`` into
``u_port6/core_rst_n``). The copy stood beside the reset trunk, 120 um
from the partition's pin, behind two repeaters (116 ps), and its branch
of the tree is padded to the partitions' clock. The partition's view asks
about 480 ps of setup at that pin, since the reset fans out inside it. R34
fenced each copy beside its partition's control pins. The tree changed
with the placement, and the SRAMs' clock taps all fell on one tap 300 um
from most of them (1,056 ps of latency at the far ones). R34 was stopped
and the fence taken back. R35 keeps R33's placement and clocks each reset
copy 50 ps before the mean register clock, from a tap of its own. The
reset paths then meet, and the paths into the copies and out of them keep
over 100 ps of hold.

R35's first routed repair left -5.0 ps of hold at FF on ``hdr3_ready``
into its header slice. The step that gives hold buffers back had taken one
there, and the slice lies in the strip beside the notch that the repair
keeps as routed, so the repair could not put one back. Buffers in that
strip now stay. Sign-off's timing of R35 (``--only slack,electrical``):

.. list-table::
   :header-rows: 1

   * - Item
     - R33
     - R35
   * - setup at SS
     - -26.2 ps, 3 ends (reset copy into ``u_port6``)
     - -4.3 ps, 3 ends (``free_page1[0]`` into ``free_page_q[1][0]``)
   * - hold at FF
     - +10.4 ps
     - -8.4 ps in shift mode, 5 ends (``u_apb_regs.request_addr[5]`` into
       ``u_core_regs.command_addr[5]``)
   * - electrical
     - 13 of 13
     - 13 of 13

The hold miss has a plain cause. In shift mode both APB and core
registers run on the scan clock, and the APB tree reaches its registers
about 300 ps at FF before the core tree does (184 against 481 ps on the
worst path), so the APB-to-core paths carry
seven hold buffers. In functional mode the same paths are bounded by the
941.18 ps maximum delay of the APB-to-core crossing, with 12.3 ps left by
the router, and the repair cannot add the 7 ps of hold that shift mode
wants without breaking that bound. The fix lies in the clock tree, with the
APB tree built to the core tree's latency so that shift mode has no skew
between them. It is not made yet. The setup miss on ``free_page1[0]`` sits
behind five hold buffers (310 ps at SS) that the repair left in place; which
mode's hold needs them was not read.

The whole run of R35
--------------------

The whole sign-off of R35 with W (``--record -j 12``, alone, 1 h 32 min)
passed 28 checks and failed ``slack`` alone, with the two misses above.
``routing`` (0 violations, 0 opens and shorts over 130,647 nets), ``drc``
(852 of 4,256 windows), ``lvs`` (every well tapped), ``levels`` and
``goals`` now pass, with ``clocks``, ``exceptions``, ``constrained``,
``sdc``, ``ir`` (VDD 1.02%, VSS 1.28%), ``power`` (585.2 mW at TT),
``equiv``, ``gatesim`` and ``rtl``. Since the run failed, the figures that
``--record`` wrote to ``runs/signoff.csv`` were taken out again.

Flat timing of R35 with W, on sign-off's netlists and parasitics of both
levels:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Hold
     - core_clk insertion and skew
   * - func, SS
     - +6.5 ps
     - +44.5 ps
     - 576.4 ps, 83.3 ps
   * - func, FF
     - +211.0 ps
     - +12.6 ps
     - 396.8 ps, 62.3 ps
   * - shift, SS
     - met
     - +44.5 ps
     -
   * - shift, FF
     - met
     - -8.1 ps, 5 ends
     -

Every lane's capture flops see rx_clk at 114.3 ps at the most at SS, with
a capture skew of 4.4 ps (4.9 ps at FF). The shift-mode hold miss is the
one that sign-off reports. The setup miss on ``free_page1[0]`` does not
show flat, where the port reference is the mean over all 89,360
registers. The core_clk insertion at SS (576.4 ps of the 595 ps limit) is
78 ps higher than R29's 498.7 ps. The partitions' registers arrive at 501.3
to 558.8 ps (R29: 426.5 to 493.2 ps) and the top's follow them; the two
trees were not compared further, so the cause of the shift is not known.

R36 tried the fix in the clock tree: a chain of ten buffers at the APB
mux's output brought the APB registers to 560.9 ps at SS against the core
registers' 552.4 ps. Hold then met in both modes (+13.4 ps at FF by the
router), but the router read -89.3 ps of setup on ``hdr0_ready`` into its
header slice, through a BUFx2 that drives 59 pins with a 257 ps slew
beside the notch, where the routed repair keeps the cells as routed. Where
that buffer came from was not read. The trial was not kept. The APB tree is the next fix,
with that header net read first.

R37 tried a narrower fix: the 23 APB registers that the core reads (the
request and port-enable registers) clocked two buffers later, after the
tree, so that their paths into the core registers gain hold in shift mode
while the functional crossing, timed without clock latency, keeps its
bound. The router then read no miss on those paths, but -3.4 ps of hold at
FF on ``hdr3_ready`` into its header slice again, in both modes, in the
strip beside the notch where the repair keeps the cells as routed. Sign-off
was not run on R37, and the trial was not kept. Both misses of R35 and the
header-slice hold of R35's first repair and of R37 point at the same two
places: the APB tree's skew in shift mode, and the header slices' input
paths, which the repair may not touch beside the notch.

