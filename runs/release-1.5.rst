Release 1.5: BIST mends
=======================

Release 1.5 mends two defects found at the ports of release 1.4, at release
1.4's clock, outline, pins, macro places and limits. Neither lost data. The
layout is a new run of the whole flow, release-13, since the RTL changed.

What changed
------------

**A beat taken between two BIST runs.** A TAP BIST request made during a run
that AHB started gets a run of its own after it, and the interface says that
``pcie_wr_ready`` is low while a run waits for the block to drain or runs.
In release 1.4 the edge that ended the first run (``run_end``) returned the
controller to idle and cleared ``drain_q``. The TAP request, not taken while
the run was going, started the next drain through ``run_start`` one edge
later, so ``drain`` was low for one cycle and the ingress took one beat in it.
The line was written out before the second run took the macros, so nothing
was lost, but the second run started later than the status said, and
``STATUS[10]`` read 0 in that cycle.

``iwb_mbist`` now drives ``drain`` as ``drain_q || tap_new``: a TAP request
that is new, not yet taken by a run, holds the ingress stopped. In idle that
is the cycle between the runs, and the first cycle of a TAP request on an idle
block, which now stops the ingress one edge earlier than before. ``run_start``
is unchanged, so ``BIST_STATUS`` and ``BIST_CYCLES`` still clear at the second
run's start edge.

**The register-file models' BIST monitor after a core reset.** The monitor in
``tb/models/fakeregfile_64x64.v`` and ``fakeregfile_128x64.v`` recognizes a
run by its first element and follows it to the fourteenth. A core reset stops
a run, and the monitor took the first functional reads after the release for
the next steps of the stopped run, and stopped the simulation with "read
where none is due". BIST-active holds the macro clock gates open for a whole
run, and a core reset clears it, so ``rclk`` pauses. Each model now ends the
run it follows at an ``rclk`` edge that comes more than 1.5 periods after
the edge before, and then looks for the first element of a new run. A run
that leaves its sequence with ``rclk`` running is an error as before. A first
version read ``rst_n`` of the enclosing ``punakha_iwb`` by an upward name,
which failed sign-off's model check in release-13 (below). On test=bist each
of the 14 monitors followed 20 runs and ended 4 at a reset; the reset 100
cycles into a run comes before its first element is complete.

New cases of test=bist
----------------------

Two cases at the end of test=bist (its watchdog grows from 60,000 to 100,000
core cycles):

- A TAP ``BIST_CTRL`` request 0, 600 and 1,200 cycles after an AHB start,
  which puts the request 270 to 1,470 cycles into the run. From the request
  on, one-line writes are offered in every cycle, so any cycle with
  ``pcie_wr_ready`` high takes a beat. The first beat taken must come at
  least a whole run (1,808 cycles) after the request. ``BIST_STATUS`` must
  read done clear once ``BIST_CYCLES`` has started again, and the TAP run
  must pass with ``BIST_CYCLES`` 1,808.
- ``rst_n`` low for 25 cycles at 100, 360, 900, 1,500 and 1,790 cycles into a
  run. Then ``BIST_CTRL``, ``BIST_STATUS`` and ``BIST_CYCLES`` must read 0, 30
  random writes must leave intact, and a new run must pass.

Each case was run on the sources before and after its mend, with the bench
built by Verilator (as ``tests/cases/bench_planted.sh`` builds it) and run as
``+test=bist +period_ns=1.176``:

================================= ============================================================
Sources                           test=bist
================================= ============================================================
release 1.4 (0c3a2b0)             Beats taken 1,551, 945 and 348 cycles after the three TAP
                                  requests; the monitor stops the run 100 cycles after the
                                  reset at 360 ("BIST element 2 step 96: read where none is
                                  due")
release 1.4 RTL, new models       The three beat errors, nothing else: BENCH FAIL
new RTL, release 1.4 models       The monitor error alone
both mends (56343cc)              BENCH PASS; first beats 3,347, 2,756 and 2,161 cycles after
                                  the requests
================================= ============================================================

With both mends, on 56343cc:

- ``signoff run signoff/punakha_iwb.toml --only lock,design,bench``: 17 of 17
  items, the twelve runs among them.
- ``make signoff-tests`` with the first version of the monitor: bench 17 of
  17, coverage 97.1% of lines and 96.0% of branches, mutants 2 of 2 items
  with the same survivors as release 1.4, 21 and 108. With the final monitor
  the sign-off run of release-14 caught 30 of 30 and 19 of 20. Mutant 21
  (data macro 5's read gate held open) is caught by test=bist: ``rclk`` runs
  on across the core reset 360 cycles into a run, and that macro's monitor
  reports "BIST element 2 step 96: read expected".
- ``make restart-bench``: 24 of 24. ``make gate-check``: 20 of 20.
- ``make bench-planted`` gains the planted case ``tapgap`` (``drain`` back to
  ``drain_q``), which fails test=bist on the new check: "beat taken at cycle
  24739, 945 cycles after a TAP BIST request made during an AHB run". The
  run as a whole fails, because two older cases no longer catch their
  faults: test=store_full passes with ``link124`` and ``link121`` planted
  (the links of entries 124 and 121 spoiled). They fail the same way on a
  worktree of 0c3a2b0, so release 1.4's sources already had these misses;
  ``link121`` is still caught by test=bist. They stay in the script as
  listed misses.

Documents
---------

The interface, the integration notes and the specification were corrected
where they were false or silent: ``clk`` must run at least as fast as ``hclk``
while ``ahb_hresetn`` is in use, with the reason in the specification's Resets
section; ``trst_n``'s row of the crossing table; the register fields
``CNT_WRITES``, ``CNT_LINES``, ``CNT_CLEAR``, ``STATUS[10]`` and
``BIST_STATUS``, and the bits without a field; an AHB transfer that waits
across ``rst_n``; a TAP request withdrawn before its run; the 4 KB rule for
the last beat's unused positions; and the AHB wait states. The reason of the
request fields' crossing waiver names the clock limit. The wait states are a
count at the port (``make ahb-waits``, run ahb-waits-1 on 56343cc's sources,
every transfer of the runs workload, registers, bist, tap, resets, strict and
axi_stalls)::

  R 0x00c 4:3 5:78 6:1455        (BIST_CTRL reads, wait states:count)
  R 0x014 4:10 5:164 6:24        (BIST_CYCLES)
  R 0x004 4:1 5:27 6:35 7:3 8:10 16:2 17:1
  W 0x004 5:7 6:24 7:7 8:3 9:9 10:4 13:1 ... 35:2

Every register read and written took 4 to 8 wait states, except ``CFG``
writes (5 to 35, held for outstanding writes) and three ``CFG`` reads of 16
and 17 made across a core reset. The ratios of ``clk`` to ``hclk`` in the
Resets section (covered to about 1.4, failing from about 1.5) come from a
cycle count that was not repeated here, and no run at a slow ``clk`` was
made.

Release runs
------------

=========== ======== ==================== =====================================
Run         Commit   Started (UTC)        Result
=========== ======== ==================== =====================================
release-13  8459a96  14:31, fresh clone,  SIGNOFF FAIL at 18:21: macros, clocks
                     empty build folder
release-14  089d469  18:38, release-13's  see below
                     build
=========== ======== ==================== =====================================

release-13: stages
~~~~~~~~~~~~~~~~~~

Release-13 is ``make signoff THREADS=12 RECORD=--record`` on a fresh clone of
8459a96 from an empty build folder. The flow is release-12's, on sources that
differ by the one OR in ``iwb_mbist``, and it did not lay out the same way.

=================== ======== ==================================================== ======================
Stage               Ended    release-13                                           release-12
=================== ======== ==================================================== ======================
synthesis,          14:49    63,785 cells (sign-off's count); placement WNS       63,814 cells; -5.0 /
placement                    -19.7 ps, hold -0.4 ps; 13,775 um2, 51%              -0.4 ps; 13,728 um2
clock tree          15:05    leaves 417.8 to 447.1 ps, 1,633 delay cells, 7,370   416.1 to 443.3 ps,
                             hold buffers; +8.6 / +4.4 ps after repair            1,402; 7,219; +12.4 /
                                                                                  +7.5 ps
shift repair        15:08    159 hold buffers; 7,514 hold and port buffers listed 116 buffers
global route        15:52    first route -29.0 ps, hold -11.6 ps; 1,099 buffers   -7.7 / +2.2 ps; 1,016
                             in 526 nets; setup repair to +0.2 ps; 1,779 hold     buffers; 182 hold
                             buffers; end +0.2 / -5.3 ps (the -5.3 on scan-in     buffers; +9.3 / +6.4
                             paths between ingress lanes, which sign-off times    ps
                             in shift only), 15,466 um2, 57%
detailed route      17:40    markers after each pass 27942 5877 4786 185 6 1 1 0; 92 minutes
                             101 minutes, peak 32.4 GB
ECO, final, GDS     17:53    29 swaps, below                                      4 swaps
sign-off            18:21    SIGNOFF FAIL: macros, clocks; 26 passed              SIGNOFF PASS, 28
=================== ======== ==================================================== ======================

Global route's hold repair spent most of its 1,779 buffers on the ingress
beat lanes beside the PCIe data ports, as release-10's had (710), where
release-12's had needed 182. Its setup repair reached +0.2 ps, against
+9.3 ps in release-12. Why this placement differs so much from release-12's
was not traced.

The routed ``clk`` tree came out 47.8 ps later at its latest sink than the
tree stage's estimate (389.9 to 494.9 ps at SS, 105.1 ps of skew), where
release-12's came out 16.1 ps earlier. The ECO stage's two-way clock step
brought it to 389.9 to 449.8 ps in eight rounds, with 13 swaps, the last of
them a trunk buffer one flavour slower::

  clk tree round 0: 12614 sinks, 389.9 to 494.9 ps, skew 105.1 ps
  clk tree round 7: 12614 sinks, 389.9 to 449.8 ps, skew 60.0 ps
  clk tree round 7: clktrunk_1_0 to BUFx16f_ASAP7_75t_R, sinks 389.9 to 429.6 ps
  ECO: 13 swaps on the clock tree, 12 for func hold and setup, 4 for shift hold

The own clock-tree check then read 53.5 ps of skew and 449.8 ps of insertion
at SS, and 50.7 and 282.4 ps at FF.

release-13: sign-off
~~~~~~~~~~~~~~~~~~~~

The tool failed two checks::

  FAIL  macros  model/fakeregfile_64x64 error the model cannot be read:
        %Error: tb/models/fakeregfile_64x64.v:157:12: Can't find definition
        of scope/variable: 'punakha_iwb'
  FAIL  clocks  slew/func/TT fail 60.704 ps (at most 60),
        u_axi.g_slot[3].g_lane[0].strb_q[0]$_DFF_P_/CLK; 5 of 12741 pins over
  SIGNOFF FAIL punakha_iwb (not signed off): 26 passed; failed: macros, clocks

The macro check reads each model on its own, and the first version of the
monitor's reset drop named ``rst_n`` of the enclosing ``punakha_iwb``, which
the model alone does not have. The monitor now ends a followed run at a pause
of ``rclk``, as the first section says; with it, ``--only macros`` on
release-13's final database passed 11 of 11.

The five pins over the clock slew limit are the sinks of one leaf buffer,
``clkbuf_3_6__f_u_axi.g_slot[3].g_lane[0].lane_clk`` (``BUFx16f``, LVT), at
60.7 ps at TT and 65.6 ps at SS in an sta session on sign-off's SPEF. No other
clock pin read over 55 ps at TT. The ECO stage times SS only, so it now swaps
each tree buffer that drives a sink over 60 ps at SS one flavour faster,
after its skew and insertion rounds. All 15 own checks passed in release-13.

release-14: the mends carried to release-13's build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release-14 is ``git pull`` of 089d469 into release-13's clone and
``make signoff THREADS=12 RECORD=--record`` on its build, from 18:38. The
stage stamps found only ``flow/scripts/eco.tcl`` changed, so the ECO, final
and GDS stages and the sign-off ran again; every stage before the ECO reads
the same inputs at 8459a96 and 089d469. The ECO repeated release-13's 29
swaps and added the clock slew swap::

  clock slew: clkbuf_3_6__f_u_axi.g_slot\[3\].g_lane\[0\].lane_clk to BUFx16f_ASAP7_75t_SL, 64.8 ps at a sink
  ECO: 14 swaps on the clock tree, 12 for func hold and setup, 4 for shift hold
  ECO: 30 flavour swaps

The sign-off ended at 19:26::

  PASS  clocks  (slew/func/TT 59.626 ps, at most 60; 0 of 12741 pins over)
  SIGNOFF PASS punakha_iwb: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record
  16 passed, 0 failed

================================= ======================================== ========================================
Figure                            release-14                               release-12 (release 1.4)
================================= ======================================== ========================================
Setup func / bist SS, TT, FF      +6.1, +180.4, +266.3 ps                  +7.7, +164.4, +234.3 ps
Hold func SS, TT, FF              +20.8, +10.1, +3.5 ps (bist the same)    +8.6, +11.0, +4.3 ps
Shift setup / hold SS             +4,319.1 / +15.5 ps (hold TT +10.1, FF   +4,086.8 / +8.4 ps
                                  +3.5)
Clock-pin slew at TT              59.6 ps (limit 60)                       41.4 ps
Slew                              0.268 ns at SS (limit 0.32)              0.271 ns
Static IR drop                    1.36% VDD, 1.37% VSS                     1.33%, 1.31%
Power at TT, workload             91.1 mW                                  90.0 mW
Cells, standard-cell area         80,327; 11,568.9 um2                     77,996; 11,293.9 um2
Routing, DRC, LVS                 clean: 0 router markers; drc and lvs     clean
                                  pass
``clk`` skew, insertion (own)     53.5 ps SS, 50.7 ps FF; 449.8 ps SS,     38.3, 26.2 ps; 427.2, 257.7 ps
                                  282.4 ps FF
``hclk``, ``tck`` (own)           skew 3.4 / 3.5 ps, insertion 429.1 /     3.5 / 1.9 ps; 414.5 / 429.7 ps
                                  432.6 ps at SS
SLVT, hold buffers (own)          7.0% of 80,327 cells; 5.87% (9,308,      7.1%; 4.85% (7,517, 548.0 um2)
                                  678.6 um2)
Scan (own)                        16 chains of 794 and 795, 2 lockups,     longest hop 26.24 um
                                  longest hop 26.51 um; all 16 shift
``clk`` port skew at SS           30.8 ps (limit 58.8), mean arrival       17.8 ps
                                  385.9 ps
Mutants, coverage                 30 of 30, 19 of 20; 97.1% lines, 96.0%   29 of 30, 19 of 20
                                  branches
Post-route swaps                  30                                       4
================================= ======================================== ========================================

The standard-cell area misses its target, below release 1.3's 11,495.6 um2,
by 73 um2 (0.6%). The difference from release-12 is release-13's layout:
130.6 um2 more hold buffers and more tree delay cells and repair buffers. It
stands in signoff/pending.

.. image:: images/release-13-placed.png
   :width: 100%

release-13's ``grt.odb``, cells coloured by unit as in first-placement.rst,
drawn by ``scripts/placement_dump.tcl`` and ``scripts/layout_picture.py``.

.. image:: images/release-14-routed.png
   :width: 100%

release-14's ``final.gds``, drawn by ``scripts/gds_picture.py``: M2 blue, M3
red, M4 green, M5 orange, M6 purple, M7 teal.

release-14: after sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~

On the same build, from 19:24, side by side. These records landed at about
19:58, before some of them ended.

- ``make views check-views THREADS=3``: VIEWS PASS, 25 checks. The func and
  bist SDCs read setup +6.161 and hold +20.773 ps at SS, as the sign-off run,
  and the late and early models' 2,782 arcs lie within 0.80 ps of the flat
  block at FF. ``make check-views-bad`` was not run.
- ``make -k gate-tests THREADS=3``: test=bist on the final netlist, with the
  TAP request and core reset cases, BENCH PASS in 46,506 core cycles,
  ``bist_cycles`` 1,838 and ``BIST_CYCLES`` 1,808. The stuck-bit run, the
  chain trace and shift, the reset X check and the restart bench had not
  ended at landing (sign-off's own gatesim ran every bench run, the
  stuck-bit run among them, on the final netlist: 24 of 24).
- ``signoff run --release -j 5``: 19 checks had passed and none failed at
  landing; mutants, gatesim and the record comparison had not ended.
- ``make power-idle`` ended after the records had landed: 4.24 mW at TT
  (``total 80341 cells, 1.488 internal, 0.790 switching, 1.967 leakage,
  4.244 mW``), 5.1% of release 1.3's 83.8 mW. ``make power-workload`` was not
  run.
- After landing, the ``--release`` run had passed 20 groups, gatesim the last
  (24 of 24, at 1,985 s), where its log stops without a verdict, and
  ``make gate-tests`` had passed test=bist, the stuck-bit run (``GATE PASS
  bist_fault,stuck_inst=u_data5,stuck_bit=17,stuck_value=1``) and the chain
  trace (``TRACE PASS: 16 chains as stitched``); its shift, reset X and
  restart parts have no result.

What is open
------------

- The standard-cell area target is missed (above), after one layout.
- The routed ``clk`` tree of release-13 came out 47.8 ps later at its latest
  sink than the tree stage's estimate, and the ECO's clock step left 0.2 ps
  of the insertion limit. Clock-pin slew is 59.6 ps against 60. Neither
  spread was traced wire by wire.
- ``make bench-planted`` fails on ``link124`` and ``link121`` in
  test=store_full, as on release 1.4's sources.
- The monitor ends a run at any pause of ``rclk``, so a run that stops early
  with no reset is left to the bench's status checks.
- doc/integration.rst gives release-12's ``clk`` arrival at the ports; it was
  not measured again for release-14.
- The release run of the tool and the shift, reset X and restart parts of
  the gate-level tests of release-14 have no result (above).
