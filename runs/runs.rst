Runs
====

Figures at SS with 5% derates and the specification's uncertainty, ideal
clocks before the clock tree. Hold, overflow and DRC are given once the run
reaches the stage that measures them.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - ipw_port
     - detailed placement
     - -0.6
     - -0.001
     - not run
     - not run
     - not run
     - 5,858
     - port_first_placement
   * - P2
     - ipw_port
     - detailed placement
     - +20.8
     - 0
     - not run
     - not run
     - not run
     - 5,858
     - port_first_placement
   * - T1 to T5
     - ipw_top
     - detailed placement
     - -1,149 to -927
     - -2,359 to -2,058
     - not run
     - 2 gcell edges (trial, T4 and T5)
     - not run
     - 21,700 (synthesis)
     - top_first_placement
   * - P3
     - ipw_port
     - detailed placement
     - -9.4
     - -0.184
     - not run
     - not run
     - not run
     - not read
     - port_back_end (header budget 550 ps)
   * - PJ
     - ipw_port
     - GDS, sign-off timing
     - -13.5 (sign-off)
     - -0.170 (router)
     - +12.0 (FF, sign-off)
     - 1 gcell edge, free tracks
     - 0
     - 8,475
     - port_back_end
   * - R1
     - ipw_top
     - detailed placement, trial global route
     - -653.0
     - -304.7
     - not run
     - not read
     - not run
     - 56,774 cells (synthesis)
     - top_rework
   * - R2
     - ipw_top
     - detailed placement, trial global route
     - -460.4
     - -25.0
     - not run
     - 2 gcell edges
     - not run
     - not read
     - top_rework
   * - R3
     - ipw_top
     - detailed placement, trial global route
     - -453.1
     - -25.8
     - not run
     - 1 gcell edge
     - not run
     - not read
     - top_rework
   * - R4
     - ipw_top
     - detailed placement, trial global route
     - -453.4
     - -27.5
     - not run
     - not read
     - not run
     - 58,067 cells (synthesis)
     - top_rework (final RTL: only header pass-through, scan pins and 4 write and page-manager ends fail)
   * - R5
     - ipw_top
     - detailed placement, trial global route
     - -276.3
     - -4.8
     - not run
     - 1 gcell edge
     - not run
     - 58,067 cells (synthesis)
     - top_rework (repeaters on the partition nets, chain pins in lane order)
   * - K
     - ipw_port
     - routed
     - -51.9 (router)
     - -22.6
     - +9.0 (FF)
     - 1 gcell edge, free tracks
     - 0
     - not read
     - port_rework
   * - L
     - ipw_port
     - routed
     - -22.0 (router)
     - -0.57
     - +11.2 (FF)
     - not read
     - 0
     - 8,342
     - port_rework
   * - M
     - ipw_port
     - routed, GDS, views
     - +1.5 (router)
     - 0
     - +12.5 (FF)
     - not read
     - 0
     - not read
     - port_rework
   * - R6
     - ipw_top
     - detailed placement, trial global route
     - -54.2
     - -0.34
     - not run
     - 1 gcell edge
     - not run
     - 58,067 cells (synthesis)
     - top_rework
   * - R7
     - ipw_top
     - detailed placement, trial global route
     - -33.0
     - -0.17
     - not run
     - not read
     - not run
     - 174,995 (placed)
     - top_rework
   * - N
     - ipw_port
     - routed repair, GDS, views, sign-off
     - +3.6 (router)
     - 0
     - +21.8 (FF)
     - not read
     - 0
     - not read
     - port_rework
   * - R8
     - ipw_top
     - clock trees, stopped
     - not read
     - not read
     - not run
     - not run
     - not run
     - not read
     - top_back_end (RVT tree 17 levels deep)
   * - R9
     - ipw_top
     - global route; detailed route stopped (DRT-0073)
     - -207.4
     - -44.1
     - +11.8 (FF)
     - not read
     - not run
     - 175,799 (placed)
     - top_back_end
   * - R10
     - ipw_top
     - routed, GDS, whole sign-off
     - -163.1 (router)
     - -4.0
     - +11.4 (FF)
     - not read
     - 7,590 (router's check)
     - 175,947
     - top_back_end
   * - P
     - ipw_port
     - routed repair
     - -15.1 (router)
     - -0.73
     - +20.3 (FF)
     - not read
     - not run
     - not read
     - second_route (pins four tracks apart)
   * - Q
     - ipw_port
     - routed repair
     - -0.9 (router)
     - -0.001
     - +20.3 (FF)
     - not read
     - not run
     - not read
     - second_route (pins two tracks apart, 6 threads)
   * - S
     - ipw_port
     - routed repair, GDS, views; sign-off stopped
     - +3.3 (router)
     - 0
     - +20.3 (FF)
     - not read
     - not run
     - not read
     - second_route
   * - T1, T2
     - ipw_top
     - trials to the clock trees on run N's views
     - not read
     - not read
     - not run
     - not run
     - not run
     - not read
     - second_route
   * - R11
     - ipw_top
     - clock trees, global route stopped
     - -191.6 (after the tree)
     - -10.0
     - +10.2 (FF)
     - not read
     - not run
     - not read
     - second_route
   * - R12
     - ipw_top
     - routed, GDS
     - -81.4 (router)
     - -3.3
     - +9.1 (FF)
     - 9 gcell edges
     - 6,723 (router's check)
     - not read
     - second_route
   * - T
     - ipw_port
     - routed repair, GDS, views, whole sign-off (SIGNOFF PASS)
     - +2.7 (router), +4.8 (sign-off)
     - 0
     - +20.4 (FF), +19.9 (sign-off)
     - not read
     - 0 (sign-off)
     - 7,508
     - second_route
   * - R13
     - ipw_top
     - routed, routed repair, GDS, whole sign-off
     - -66.5 (router)
     - -4.8
     - +10.6 (FF)
     - 6 gcell edges
     - 6,529 (router's check), 6,528 of them at the notch's edge
     - 176,786 (with the partitions)
     - second_route
   * - T (again)
     - ipw_port
     - rebuilt from the committed files on a new machine; whole sign-off
       (SIGNOFF PASS, record unchanged)
     - +2.7 (router), +4.8 (sign-off)
     - 0
     - +20.4 (FF), +19.9 (sign-off)
     - not read
     - 0 (sign-off)
     - 7,508
     - closure
   * - R14
     - ipw_top
     - routed, routed repair (no change), GDS
     - -46.8 (router)
     - -1.1
     - +12.3 (FF)
     - 27 gcell edges
     - 6,528 (router's check), all at the notch's edge
     - 176,822 (at global route)
     - closure
   * - T4
     - ipw_top
     - trial on R14's placement: top registers delayed to the partitions'
       arrival; global route
     - -104.3 (global route)
     - -1.4
     - +11.2 (FF, global route)
     - not read
     - not run
     - not read
     - closure
   * - R15
     - ipw_top
     - routed, routed repair, GDS, whole sign-off
     - -60.2 (router)
     - -4.2
     - +19.9 (FF)
     - 14 gcell edges
     - 2,176 (router's check), all at the notch's edge
     - 176,620 (with the partitions)
     - closure
   * - R16
     - ipw_top
     - routed, routed repair, GDS
     - -74.3 (router)
     - -14.6
     - +20.0 (FF)
     - 62 gcell edges
     - 0 (router's check)
     - 177,072 (with the partitions)
     - closure
   * - S1
     - ipw_port
     - routed, routed repair, GDS, views; sign-off's timing group
     - -5.5 (router)
     - -0.031
     - +20.4 (FF)
     - not read
     - 0 (router's check)
     - 8,350
     - burndown
   * - U
     - ipw_port
     - as S1, whole sign-off stopped after its timing checks
     - -6.2 (router), -2.1 (sign-off)
     - -0.137
     - +20.4 (FF)
     - not read
     - 0 (router's check)
     - 8,350
     - burndown
   * - V
     - ipw_port
     - routed, routed repair, GDS, views, whole sign-off
     - +3.0 (router)
     - 0
     - +20.4 (FF)
     - not read
     - 0 (router's check)
     - 8,346
     - burndown
   * - R17
     - ipw_top
     - routed, routed repair, GDS
     - -27.6 (router)
     - -0.065
     - +13.6 (FF)
     - 179 gcell edges
     - 0 (router's check)
     - 177,258 (with the partitions)
     - burndown
   * - R18
     - ipw_top
     - routed, routed repair, GDS
     - -43.1 (router)
     - -0.184
     - +13.9 (FF)
     - 1,478 gcell edges
     - 0 (router's check)
     - 177,950 (with the partitions)
     - burndown
   * - R19
     - ipw_top
     - routed, routed repair, GDS, whole sign-off
     - -9.8 (router), -19.4 (sign-off)
     - -0.27
     - +12.3 (FF)
     - 367 gcell edges
     - 0 (router's check)
     - 177,486 (with the partitions)
     - burndown
   * - R20
     - ipw_top
     - routed, routed repair
     - -21.6 (router)
     - -0.25
     - +11.8 (FF)
     - not kept
     - 0 (router's check)
     - not read
     - burndown (pin registers' clocks padded 50 ps; dropped)
   * - R21
     - ipw_top
     - routed, routed repair
     - -24.2 (router)
     - -1.87
     - +11.9 (FF)
     - 617 gcell edges
     - 0 (router's check)
     - 177,802 (with the partitions)
     - burndown (top registers balanced to the partitions)
   * - R22
     - ipw_top
     - clock trees, stopped
     - -93.7
     - not read
     - not run
     - not run
     - not run
     - 75,746 cells (synthesis)
     - burndown (descriptor pair with one read select)
   * - R23
     - ipw_top
     - routed, routed repair, GDS, whole sign-off
     - -0.0 (router)
     - 0
     - +12.6 (FF)
     - 510 gcell edges
     - 0 (router's check)
     - 177,391 (with the partitions)
     - burndown
   * - R24
     - ipw_top
     - routed repair again (from R23's route), GDS
     - -0.4 (sign-off, 1 end)
     - -0.0004
     - +8.3 (FF, router)
     - as R23
     - 0 (router's check)
     - not read
     - burndown (hold buffers given back within 15 ps of a miss)
   * - R25
     - ipw_top
     - routed repair again (from R23's route), GDS, sign-off's timing
     - +11.2 (sign-off)
     - 0
     - +12.4 (FF, sign-off)
     - as R23
     - 0 (router's check)
     - 177,391 (with the partitions, R23)
     - burndown (within 25 ps)
   * - R26
     - ipw_top
     - routed, routed repair, GDS, sign-off's timing
     - +2.1 (sign-off), -14.2 (flat, 18 outputs)
     - 0
     - +12.5 (FF, sign-off)
     - 2,645 gcell edges
     - 0 (router's check)
     - 178,066 (with the partitions)
     - burndown (collector's stage packed)
   * - R27
     - ipw_top
     - routed repair again (from R26's route), GDS
     - +2.9 (router), -11.4 (flat, 15 outputs)
     - 0
     - +3.0 (shift FF, router)
     - as R26
     - 0 (router's check)
     - 178,044 (with the partitions)
     - burndown (within 60 ps)
   * - R28
     - ipw_top
     - routed repair again (from R26's route), GDS, sign-off's timing
     - +2.1 (sign-off), -9.9 (flat, 7 outputs)
     - 0
     - +12.5 (FF, sign-off)
     - as R26
     - 0 (router's check)
     - 178,042 (with the partitions)
     - burndown (kept buffers made smaller)
   * - R29
     - ipw_top
     - routed repair again (from R26's route), GDS, sign-off's timing
     - +2.1 (sign-off), +4.9 (flat)
     - 0
     - +12.5 (FF, sign-off)
     - as R26
     - 0 (router's check)
     - 178,039 (with the partitions)
     - burndown (outputs 45 ps inside their budgets)
   * - R30
     - ipw_top
     - routed repair again (from R26's route) with fill, GDS
     - as R29
     - 0
     - as R29
     - as R26
     - 0 (router's check)
     - 178,039 and 850 fill cells
     - burndown (gaps filled after the repair)
   * - W
     - ipw_port
     - routed (M2 as the bottom layer), routed repair, GDS, views, whole
       sign-off
     - +7.3 (sign-off)
     - 0
     - +19.0 (FF, sign-off)
     - not read
     - 0 (router's check), DRC clean (36 windows)
     - 8,347
     - burndown (SIGNOFF PASS)
   * - R31
     - ipw_top
     - whole flow on W, notch guard on every layer for route and repair, GDS
     - -69.5 (router, against the repair's budgets)
     - -2.118
     - -15.1 (FF, router)
     - not read
     - 0 (router's check)
     - 178,340 (with the partitions)
     - burndown (the repair repaired nothing)
   * - R32
     - ipw_top
     - as R31, guard 80 nm off the pin layers for route and repair
     - -24.9 (router, against the repair's budgets)
     - -0.320
     - +9.0 (FF, router)
     - not read
     - 0 (router's check); 78 M4 wires 47 nm from the notch
     - 178,400 (with the partitions)
     - burndown
   * - R33
     - ipw_top
     - as R32, guard on the edge for the route, GDS, sign-off's timing
     - -26.2 (sign-off, 3 ends)
     - -0.039
     - +10.4 (FF, sign-off)
     - not read
     - 0 (router's check), none near the notch
     - 178,400 (with the partitions)
     - burndown (reset copy into partition 6)
   * - R34
     - ipw_top
     - as R33, reset copies fenced at their partitions; stopped after the
       repair
     - -431.8 (router)
     - -221.3
     - -459.2 (FF, router)
     - not read
     - not read
     - 179,954 (with the partitions)
     - burndown (SRAM clocks on one far tap)
   * - R35
     - ipw_top
     - as R33, reset copies clocked 50 ps early, GDS, sign-off's timing,
       whole sign-off
     - -4.3 (sign-off, 3 ends)
     - -0.008
     - -8.4 (shift, FF, sign-off, 5 ends)
     - 970 gcell edges
     - 0 (router's check), none near the notch
     - 177,888 (with the partitions)
     - burndown
   * - R36
     - ipw_top
     - as R35, the APB tree delayed at its root to the core registers'
       mean; stopped after the repair
     - -89.3 (router, ``hdr0_ready`` into its header slice)
     - -2.810
     - +13.4 (FF, router, both modes)
     - not read
     - not read
     - not read
     - burndown (trial, not kept)
   * - R37
     - ipw_top
     - as R35, the 23 APB request and port-enable registers clocked two
       buffers later, GDS
     - -5.6 (router, against the repair's budgets)
     - -0.043
     - -3.4 (FF, router, ``hdr3_ready``)
     - not read
     - not read
     - not read
     - burndown (trial, not kept)
   * - X
     - ipw_port
     - repaired RTL, whole flow, whole sign-off
     - +7.0 (sign-off)
     - 0
     - +20.4 (FF, sign-off)
     - not read
     - 0 (router's check), DRC clean
     - 7,549
     - repairs (``clocks`` and ``goals`` fail)
   * - Y
     - ipw_port
     - as X, three capture leaves, core at 56%, whole sign-off
     - +5.8 (sign-off)
     - 0
     - +19.7 (FF, sign-off)
     - not read
     - 0 (router's check), DRC clean (36 windows)
     - 7,582
     - repairs (SIGNOFF PASS)
   * - R38
     - ipw_top
     - repaired RTL on X, late APB clocks, no keep strip, GDS
     - -638.5 (router, ``core_rst_n`` to ``hdr0_valid``)
     - -22.8
     - +12.1 (FF, router)
     - not read
     - 0 (router's check)
     - not read
     - repairs (bound of one period)
   * - R39
     - ipw_top
     - as R38, ``core_rst_n`` bound of two periods, GDS
     - -27.0 (router, against the repair's budgets)
     - -0.350
     - +13.5 (FF, router)
     - not read
     - 0 (router's check)
     - 185,332 (with the partitions)
     - repairs
   * - R40
     - ipw_top
     - as R39 on Y, GDS
     - -104.2 (router, against the repair's budgets)
     - -3.103
     - +13.8 (FF, router)
     - not read
     - 0 (router's check)
     - 183,489 (with the partitions)
     - repairs
   * - R41
     - ipw_top
     - as R40, FAx1 left out of synthesis; stopped in the routed repair
     - -628.5 (router, after the route)
     - -18.8
     - +5.7 (FF, router)
     - not read
     - not read
     - not read
     - repairs (hold cells on long wires)
   * - R42
     - ipw_top
     - as R41, electrical repair after the hold repair at global route;
       stopped after the route
     - -985.9 (router, after the route)
     - -21.2
     - +8.7 (FF, router)
     - not read
     - not read
     - not read
     - repairs (not kept)
   * - R43
     - ipw_top
     - as R42 with FAx1 again, the read channel's ready formed ahead of
       the issue flags, GDS
     - -135.8 (router, ``u_port6`` into its header slice)
     - -2.397
     - +12.4 (FF, router)
     - not read
     - 0 (router's check)
     - not read
     - repairs (not kept)
   * - R44
     - ipw_top
     - as R43 without the electrical repair after the hold repair, GDS,
       whole sign-off
     - -0.0 (router, against the repair's budgets)
     - 0
     - +12.4 (FF, router, both modes)
     - not read
     - 0 (router's check)
     - 183,833 (with the partitions)
     - repairs
   * - R44b
     - ipw_top
     - as R43 with a setup repair after the electrical repair, GDS
     - -7.8 (router, against the repair's budgets)
     - -0.041
     - +12.3 (FF, router)
     - not read
     - 0 (router's check)
     - not read
     - repairs (trial, not kept)
   * - R45
     - ipw_top
     - as R44, routed repair again with port buffers sized for slew and
       every net priced exactly, GDS
     - -0.0 (router, against the repair's budgets)
     - 0
     - +11.4 (FF, router, shift)
     - not read
     - 0 (router's check)
     - not read
     - repairs (not signed off)
   * - R46
     - ipw_top
     - as R45, 25 ps more setup margin at the partitions' pins in the
       routed repair, GDS, whole sign-off
     - -17.7 (router, inside the added margin; +7.3 without it)
     - -0.018
     - +12.4 (FF, router, both modes)
     - not read
     - 0 (router's check)
     - not read
     - repairs
   * - Z
     - ipw_port
     - as Y, core sized at 55% again, whole sign-off; built again from an
       empty build folder at commit ``4fe4089`` and signed off again with
       the same figures
     - +7.5 (sign-off)
     - 0
     - +19.9 (FF, sign-off)
     - not read
     - 0 (router's check), DRC clean (36 windows)
     - 7,599
     - repairs (SIGNOFF PASS)
   * - R47a
     - ipw_top
     - the top on Z, register padding that stops short of overshooting,
       reset copies 60 ps early, GDS, flat timing
     - -0.0 (router, against the repair's budgets); -1.1 flat
     - 0
     - +12.2 (FF, router)
     - not read
     - 0 (router's check)
     - not read
     - repairs (trial, not kept)
   * - R47
     - ipw_top
     - as R47a, reset copies aimed at the partitions' clock, core inputs
       timed 10 ps inside their budgets in the routed repair, GDS, whole
       sign-off
     - +5.4 (router, against the repair's budgets); +4.6 flat
     - 0
     - +12.5 (FF, router)
     - not read
     - 0 (router's check)
     - not read
     - repairs
   * - R47b
     - ipw_top
     - as R47, nets within 72 nm of the notch routed again in the routed
       repair, GDS, sign-off stopped after 21 checks
     - +5.4 (router, against the repair's budgets)
     - 0
     - +12.5 (FF, router)
     - not read
     - 0 (router's check)
     - not read
     - repairs
   * - R48
     - ipw_top
     - as R47b, partition channels from 9.8 um up (9.870 um), GDS
     - -38.8 (router, against the repair's budgets, ``desc_data[217]``)
     - -0.322
     - +12.4 (FF, router)
     - not read
     - 0 (router's check)
     - not read
     - repairs (not closed)
   * - R49
     - ipw_top
     - as R48, reset copies moved beside their partitions after the tree,
       routed repair rounds for any gain, GDS, flat timing, sign-off's
       timing
     - -15.7 (router, against the repair's budgets, ``desc_data`` outputs);
       -10.1 (sign-off, ``u_slot_alloc.pair_bank[13]``)
     - -0.192
     - +13.2 (FF, router); +9.7 (sign-off)
     - not read
     - 0 (router's check)
     - not read
     - repairs
   * - R49b
     - ipw_top
     - as R49, paths into the top registers that partitions feed timed
       20 ps inside the uncertainty in the routed repair
     - -56.1 (router, against the repair's budgets,
       ``u_slot_alloc.pair_bank[13]``)
     - -0.254
     - +13.2 (FF, router)
     - not read
     - 0 (router's check)
     - not read
     - repairs (trial, not kept)
   * - R49c
     - ipw_top
     - as R49, top flip-flops still short of setup after the routed repair
       clocked later (55), GDS, whole sign-off (clocks failed), flat
       timing, hand-off views
     - -15.7 (router, against the repair's budgets); +6.2 (sign-off)
     - -0.192
     - +13.3 (FF, router); +8.4 (FF, sign-off)
     - not read
     - 0 (router's check), DRC clean
     - 23,980 (the top's own cells)
     - repairs
   * - R49d
     - ipw_top
     - as R49c, a later clock only within 30 ps of the mean register clock
       (6 flip-flops), GDS, whole sign-off (SIGNOFF PASS, recorded), flat
       timing, hand-off views, design summary; built again from an empty
       build folder at commit ``4fe4089``
     - -15.7 (router, against the repair's budgets); +6.2 (sign-off)
     - -0.192
     - +13.3 (FF, router); +9.7 (FF, sign-off)
     - not read
     - 0 (router's check), DRC clean
     - 23,975 (the top's own cells)
     - repairs
