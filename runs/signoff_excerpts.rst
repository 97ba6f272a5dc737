Sign-off excerpts
=================

Short excerpts of the sign-off command's reports, as printed.

Top, function checks
--------------------

``signoff run signoff/ipw_top.toml --only lock,design,bench,mutants`` on the
bench of commit ``9065b4f`` (the RTL of ``dc2bcd7``)::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        23 of 23 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_lane_gbps=199.98 bench_dropped_packets=0
             bench_read_latency_cycles=5 bench_header_latency_cycles=9
             rtl_simulation_s=39.316 mutants_percent=90.0
             control_mutants_percent=80.0
    SIGNOFF PARTIAL ipw_top (not signed off)

The mutant check caught 27 of 30 mutants over all modules and 16 of 20 in
control logic. Of the survivors, six change nothing at the pins (a copy index
of equal copies, a reset value rewritten before use, a clock gate enable held
open, a free-list order that the specification leaves free, a counter pulse
reloaded in every reset cycle, and a carry whose two branches give the same
mask); these rest on reading the RTL, because the prover could not model the
design. One (a stale slot of a link write queue forwarded to a link read) is
observable and not yet reached by any run.

Partition, power and IR
-----------------------

``signoff run signoff/ipw_port.toml --only power,ir`` on the routed partition
of run PJ::

    error run: the workload test=workload fails on the final netlist: BENCH FAIL
      (watchdog at 60000 ns), after: ERROR at 299.224 ns: port 2 header copy
      seq 0 belongs to no packet sent on its lane
    OPEN  ir           0 of 1 items passed, 1785 s
    SIGNOFF PARTIAL ipw_port (not signed off): 0 passed; open: power, ir

The same workload passes on the RTL, so the fault lies in the gate-level run
of the partition's netlists; it was not found in this pass.

Partition, timing and logic
---------------------------

The whole run on run I's layout passed lvs, drc, routing, grid, placement,
macros, equiv, structure, size, sdc, constrained, exceptions, corners,
parasitics and electrical. The rerun of the timing and logic checks on run
J's layout (``--only slack,clocks,crossings,rtl,equiv,structure``) failed
only ``slack`` at setup, func, SS, by 13.5 ps on 20 endpoints from
``hdr_ready``. These reports were overwritten by later runs in the build
folder; the figures are those recorded in the partition's run record.

Partition, whole run on run N
-----------------------------

``signoff run signoff/ipw_port.toml`` on the partition's routed repair (run
N), then ``--only gatesim`` again after the assertions were made to wait for
a reset (the partition's netlist unchanged)::

    PASS  lock, placement, size, grid, structure, macros, design, crossings,
          equiv, coverage, bench, parasitics, electrical, corners, lvs,
          routing, rtl, power, ir, exceptions, clocks, constrained, sdc
    PASS  slack        42 of 42 items passed
    FAIL  gatesim      0 of 20 items passed
            fail synth/test=workload: fails from seed1, seed2, seed3, ones:
            %Error: slot_alloc.sv:119: Assertion failed ...
    FAIL  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as
            M1 along the direction perpendicular to the M1 length' at
            (151.06, 39.28) in ipw_port; stock blocks have none
            note: the deck ran on 36 of the die's 144 windows
    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught
    OPEN  record       0 of 1 items passed
    SIGNOFF FAIL ipw_port (not signed off): 24 passed; failed: mutants,
      gatesim, drc; open: record

    PASS  gatesim      20 of 20 items passed, 657 s   (rerun)

The power and IR checks, which failed in the last pass on a fault of the
command's activity run, passed in this run with sign-off 1.6d. Three directed
cases in the bench then met the mutant draw: sign-off's mutant check, run
alone on the partition, caught 27 of 30 and 16 of 20. The DRC marker stands in
``signoff/pending``.

Top, first whole run on run R10
-------------------------------

``signoff run signoff/ipw_top.toml`` on the routed top of run R10, with the
partition of run N as a hardened block::

    PASS  lock, size, design, bench, placement, coverage, equiv, mutants,
          parasitics, corners, macros, power, grid
    FAIL  structure    5 of 7 items passed
            fail constant_output: 76 constant outputs not listed ...
            fail unread_input: 24 unread inputs not listed ...
    ERROR rtl          0 of 1 items passed
            error run: read_slang: these cells are in no Liberty file and
            no [[macro]]: $mem_v2
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 143 crossings with no [[crossing]] entry
    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 38 pins over; worst rebuffer408/A 0.4987 ns
            (at most 0.32)
    FAIL  slack        40 of 42 items passed
            fail setup/func/SS: -0.21438 ns (at least 0), scan_in[24] to
            u_port3/scan_in[0]; 79 of 44946 endpoints miss
            fail output_setup/func/SS: -0.00493 ns, u_port0/scan_out[0] to
            scan_out[0]
    FAIL  lvs          6 of 7 items passed
            fail shorts: 2 shorts: VDD to _017131_ to _017163_ to _017223_,
            VSS to _017141_ to _017173_ to _019515_
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 2.566 % (at most 2), 18 mV at
            u_page_mgr.u_link.gen_bank[2].u_link.u_ram (571.584, 6.068)
    ERROR sdc, exceptions, clocks, constrained
            error run: openroad had not finished after 60 minutes
    FAIL  routing      4 of 20 items passed
            fail rules/Corner_Spacing/M4: 84 ... VDD and _017139_ at
            363.427 10.212 um ...
            fail rules/Lef58CutSpacingTable/V5: 18 ... at 240.012 411.376 um

Every hold check that finished passed, at both corners and in both modes.
The structure, RTL and crossing items need entries or a change of the RTL's
arrays (``signoff/pending``); slack, slew, LVS and IR follow from the
layout causes recorded in ``runs/top_back_end.rst``.


Partition, whole run on run T
-----------------------------

``signoff run signoff/ipw_port.toml`` on the partition's routed repair of
run T::

    PASS  lock, placement, size, structure, grid, design, crossings, equiv,
          lvs, macros, parasitics, electrical, corners, rtl, routing,
          coverage, power, bench, gatesim, ir, exceptions, clocks,
          constrained, sdc
    PASS  slack        42 of 42 items passed, 613 s
    PASS  mutants      2 of 2 items passed, 2320 s
    FAIL  drc          3 of 4 items passed, 2065 s
            fail pending/*: nothing fails under the pending row ipw_port:drc:
            remove the row
    OPEN  record       0 of 1 items passed, 0 s
    figures: ... setup_slack_ns=0.004844 hold_slack_ns=0.019881
             ir_drop_pct=0.944 power_mw=48.998 mutants_percent=90.0
             control_mutants_percent=80.0 drc_violations=0
    SIGNOFF FAIL ipw_port (not signed off): 26 passed; failed: drc; open:
      record

The DRC marker of run N is gone, and its pending row with it; the run failed
only on that row. The deck ran on 36 of the die's 144 windows.

Rerun on the same layout with the row removed, recording its figures
(``signoff run signoff/ipw_port.toml --record``)::

    PASS  ... 27 checks, among them slack, drc, lvs, routing, gatesim,
          mutants, ir, power, rtl, equiv, crossings, exceptions, clocks
    N/A   record       17 figures were written to runs/signoff.csv, not
          compared
    SIGNOFF PASS ipw_port: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record

Top, whole run on run R13
-------------------------

``signoff run signoff/ipw_top.toml`` on the routed top of run R13, with the
partition of run T as a hardened block::

    PASS  lock, size, structure, design, bench, coverage, placement,
          crossings, grid, equiv, gatesim, parasitics, corners, mutants,
          macros, power, drc, clocks, constrained, sdc, goals
    FAIL  rtl, electrical, ir, lvs, routing
            fail pending/*: nothing fails under the pending row ...: remove
            the row
    OPEN  slack        40 of 42 items passed, 1314 s
            fail setup/func/SS: -0.075547 ns (at least 0), rd3_addr[8] to
            gen_pair[3].u_rd_chan.rd_addr_ready$_DFF_P_/D; 94 of 44937
            endpoints miss, by 1.879 ns in all
            fail output_setup/func/SS: -0.022025 ns (at least 0),
            u_port7/hdr_data[248] to hdr7_data[248]; 15 of 4551 endpoints
            miss, by 0.1332 ns in all
    PASS  drc          3 of 3 items passed, 7729 s
            note: the deck ran on 867 of the die's 4332 windows
    FAIL  exceptions   2 of 3 items passed, 8652 s
            fail paths: 4 of 23 exceptions match no path in any mode:
            set_max_delay at constraints/ipw_top.func.sdc:138,
            set_false_path at constraints/ipw_top.func.sdc:139,
            set_max_delay at constraints/ipw_top.shift.sdc:61,
            set_false_path at constraints/ipw_top.shift.sdc:63
    FAIL  levels       0 of 1 items passed
            fail ipw_port: build/signoff/ipw_port/report.json says FAIL
    OPEN  record       0 of 1 items passed
    figures: ... setup_slack_ns=-0.075547 hold_slack_ns=0.011796
             ir_drop_pct=0.785 power_mw=574.83 drc_violations=0
             mutants_percent=96.7 control_mutants_percent=85.0
             lines_percent=99.6 branches_percent=98.9
    SIGNOFF FAIL ipw_top (not signed off): 21 passed; failed: rtl, routing,
      ir, lvs, electrical, exceptions, levels; open: slack, record

RTL comparison, slew, IR, LVS and routing now pass: they failed only on
their pending rows, written for run R10, which are gone. Every hold check
passed. The timing audit finished this time, 8,652 s into the run (with
``patience = 4``). The four unmatched exceptions and the partition's
stale row behind ``levels`` stand in ``signoff/pending``.

Top, whole run on run R15
-------------------------

``signoff run signoff/ipw_top.toml`` on the top's run R15 (partition run
T), as printed, notes left out::

    PASS  bench        24 of 24 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 305 s
    PASS  crossings    11 of 11 items passed, 326 s
    PASS  equiv        6 of 6 items passed, 552 s
    PASS  gatesim      22 of 22 items passed, 1107 s
    PASS  rtl          6 of 6 items passed, 1261 s
    FAIL  electrical   12 of 13 items passed, 1415 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rd2_addr_valid
    OPEN  slack        40 of 42 items passed, 1429 s
            fail setup/func/SS: -0.030676 ns (at least 0), rd7_addr_valid to
              gen_pair[7].u_rd_chan.rd_addr_ready$_DFF_P_/D; 18 of 44937 endpoints miss
            fail output_setup/func/SS: -0.015563 ns (at least 0), u_port0/scan_out[6]
              to scan_out[6]; 6 of 4551 endpoints miss
    PASS  mutants      2 of 2 items passed, 1772 s
    PASS  lvs          7 of 7 items passed, 2773 s
    PASS  ir           2 of 2 items passed, 4011 s
    PASS  routing      6 of 6 items passed, 5548 s
    FAIL  drc          3 of 4 items passed, 8039 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1
              along the direction perpendicular to the M1 length' at (666.55, 149.72)
            note: the deck ran on 867 of the die's 4332 windows
    FAIL  exceptions   3 of 4 items passed, 8883 s
            fail pending/*: nothing fails under the pending row ipw_top:exceptions
    PASS  clocks       13 of 13 items passed, 8885 s
    PASS  constrained  19 of 19 items passed, 8886 s
    PASS  sdc          32 of 32 items passed, 8898 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row ipw_top:levels
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL ipw_top (not signed off): 24 passed; failed: drc, electrical,
      exceptions, levels; open: slack, record

The two pending rows that failed ``exceptions`` and ``levels`` are removed.


Top, whole run on run R29
-------------------------

``signoff run signoff/ipw_top.toml --record -j 12`` on the top's run R29
(partition run V), alone on the machine, as printed, notes and repeated
marker names left out::

    PASS  lock, size, structure, bench, design, placement, crossings,
          coverage, grid, equiv, gatesim, rtl, parasitics, electrical,
          corners, macros, slack, mutants, power, ir, exceptions, clocks,
          constrained, sdc, goals
    FAIL  lvs          6 of 7 items passed, 2527 s
            fail wells: 2 n-wells reach no tap (fill every row):
              470.016,0.27 um, 478.845,0.27 um
    PASS  ir           2 of 2 items passed, 4186 s
    FAIL  routing      5 of 9 items passed, 7199 s
            fail rules/Metal_Spacing/M4: 82 in .../routing/violations.txt:
              hdr0_bytes[3] and obstruction at 318.976 526.716 um, ...
            fail rules/Metal_Spacing/M5: 34 ...
            fail rules/Metal_Spacing/M6: 52 ...
            fail rules/Metal_Spacing/M7: 28 ...
    FAIL  drc          3 of 4 items passed, 8758 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width
              as M1 along the direction perpendicular to the M1 length' at
              (146.93, 118.84) in ipw_top; stock blocks have none
    FAIL  levels       0 of 1 items passed, 0 s
            fail ipw_port: build/signoff/ipw_port/report.json says PASS,
              but changed since: rtl/top/desc_collect.sv
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=75461 die_area_um2=4.2129e+05 power_mw=586.61
      period_ns=0.94118 setup_slack_ns=0.002143 hold_slack_ns=0.012547
    SIGNOFF FAIL ipw_top (not signed off): 25 passed; failed: routing, drc,
      lvs, levels

The run took 2 h 35 min. Since the run failed, the 17 figures that
``--record`` wrote to ``runs/signoff.csv`` were taken out again: the
record is for a passing run.

Partition, whole run on run W
-----------------------------

``signoff run signoff/ipw_port.toml --record -j 6`` on the partition's run
W (M2 as the router's bottom layer), beside the top's flow, as printed,
notes left out but the deck's::

    PASS  lock, placement, size, structure, grid, design, crossings, lvs,
          macros, equiv, parasitics, electrical, corners, slack, rtl, bench,
          coverage, clocks, constrained, exceptions, sdc, routing, power,
          gatesim, drc, ir, mutants, goals
    PASS  slack        42 of 42 items passed, 231 s
            setup/func/SS: 0.007256 ns, u_fifo.beat_ctl[0]$_DFF_P_/QN to
              u_hdr.slot_word[1][165]$_DFFE_PP_/D
    PASS  drc          3 of 3 items passed, 852 s
            note: the deck ran on 36 of the die's 144 windows
    PASS  ir           2 of 2 items passed, 923 s
            drop/VDD: 0.49 % (at most 1), drop/VSS: 0.503 %
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=38441 die_area_um2=13911 cell_area_um2=7348
      wire_length_um=3.4463e+05 power_mw=48.837 period_ns=0.94118
      setup_slack_ns=0.007256 hold_slack_ns=0.018963
    SIGNOFF PASS ipw_port: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

The run took 17 minutes.

Top, whole run on run R35
-------------------------

``signoff run signoff/ipw_top.toml --record -j 12`` on the top's run R35
(partition run W), alone on the machine, as printed, notes left out::

    PASS  lock, size, structure, bench, design, placement, crossings,
          coverage, grid, equiv, rtl, macros, gatesim, parasitics,
          electrical, corners, power, mutants, lvs, ir, routing, drc,
          exceptions, clocks, constrained, sdc, levels, goals
    FAIL  slack        40 of 42 items passed, 947 s
            fail setup/func/SS: -0.004304 ns (at least 0), free_page1[0] to
              u_page_mgr.free_page_q[1][0]$_DFF_P_/D; 3 of 54981 endpoints miss
            fail hold/shift/FF: -0.008372 ns (at least 0),
              u_apb_regs.request_addr[5]$_DFFE_PP_/QN to
              u_core_regs.command_addr[5]$_DFFE_PP_/D; 5 of 52842 endpoints miss
    PASS  lvs          7 of 7 items passed, 1629 s
    PASS  ir           2 of 2 items passed, 2121 s
            drop/VDD: 1.0237 % (at most 2), drop/VSS: 1.2764 %
    PASS  routing      6 of 6 items passed, 3034 s
            rules: 0 violations; opens: 0 of 130647 signal nets open
    PASS  drc          3 of 3 items passed, 4120 s
            note: the deck ran on 852 of the die's 4256 windows
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=75632 die_area_um2=4.2129e+05 cell_area_um2=19031
      wire_length_um=3.3278e+06 power_mw=585.16 period_ns=0.94118
      setup_slack_ns=-0.004304 hold_slack_ns=-0.008372
    SIGNOFF FAIL ipw_top (not signed off): 28 passed; failed: slack

The run took 1 h 32 min. The 17 figures that ``--record`` wrote were taken
out of ``runs/signoff.csv`` again.
