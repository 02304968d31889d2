First pass to GDS and the whole sign-off run
============================================

The frozen RTL (commit faeae22) went through every stage of the flow to GDS,
then through ``make signoff``: the sign-off tool's whole run,
``signoff run signoff/punakha_iwb.toml`` in func, shift and bist at SS, TT and
FF with its own extraction, and beside it the project's own checks. This is
run signoff-1 in ``runs/README.rst``. The run is not clean. Every miss is in
``signoff/pending`` with its figure, and the causes and the fixes planned for
them are listed below.

How it ran
----------

``make gds THREADS=8`` built every stage from an empty ``build/`` on one
machine of 15 cores, eight threads a stage. Synthesis to routing used the
flow files of commit 9e67942. The final stage first stopped on an undefined
filler list, and then on ``DPL-0050`` (no LVT filler). It ran again, once
fixed, from the routed database, with the final stage of commit 406cbf2.
``make signoff THREADS=8 RECORD=--record`` then took 37 minutes and wrote
``runs/signoff.csv``. The sign-off tool read the configuration of commit
9e67942. That configuration did not yet list the constant outputs and unread
inputs under ``[[allow]]``, so the structure check failed on them. With the
entries of commit 406cbf2, ``signoff run --only structure`` passes 7 of 7
items.

=================== ============ =====================================================
Stage               Wall time    Result
=================== ============ =====================================================
synthesis           9 min        70,849 cells; 12,876.7 um2 with macros (9,207.5 um2
                                 of standard cells)
floorplan to scan   2 min        outline as in the specification; 12,630 scan flops
placement           25 min       16 chains stitched (789 and 790 flops), 2 lockups,
                                 longest hop 25.11 um; WNS -30.9 ps with ideal clocks
clock tree          13 min       9,845 hold buffers; WNS +10.1 ps, hold +7.8 ps
                                 (placement parasitics, SS and FF)
global route        34 min       0 overflow; WNS +10.3 ps, hold +1.7 ps after repair
detailed route      2 h 29 min   64 iterations, 308 markers left
final and GDS       6 min        101,373 filler and decap cells; SPEF; GDS
sign-off            37 min       20 checks pass, 8 fail, 6 not applicable
=================== ============ =====================================================

Sign-off verdict
----------------

``SIGNOFF FAIL punakha_iwb (not signed off): 20 passed; failed: structure,
crossings, routing, ir, drc, slack, clocks, electrical; not applicable: frozen,
antenna, rebuilt, levels, faults, record``.

These passed: lock, design, bench (17 items), coverage (97.0% of lines,
95.9% of branches), size, placement, grid, lvs (traced metal, with no device
extraction, since the kit has no LVS deck), macros, equiv (12,654 registers
and 705 outputs proved equal to the synthesized netlist with ``scan_en`` and
``test_mode`` at 0), parasitics, corners, power, gatesim (24 runs), exceptions,
constrained, sdc, rtl, mutants (27 of 30, 19 of 20 control) and goals.

Timing with extracted parasitics, worst slack (ps):

====== ========= ======== ========= ======== ========= ========
Mode   Setup SS  Hold SS  Setup TT  Hold TT  Setup FF  Hold FF
====== ========= ======== ========= ======== ========= ========
func   -45.2     +11.2    +126.4    +9.9     +193.0    -2.0
bist   -45.2     +11.2    +126.4    +9.9     +193.0    -2.0
shift  +1,423    -190.0   +2,424    -153.7   +2,991    -138.4
====== ========= ======== ========= ======== ========= ========

=============================== ========================================================
Figure                          signoff-1
=============================== ========================================================
Placed cells (no filler)        83,807
Standard-cell area              11,654.5 um2; macros 3,745.3 um2
Utilization                     57.7% of the 26,946 um2 core
Wire length                     717,384 um, 991,494 vias
Power, workload at 1.176 ns     132.2 mW at TT (register files 94.5, clock 9.2, leakage
                                1.9), pins annotated 100%
Static IR drop                  4.13% on VDD (28.9 mV), 4.33% on VSS (30.3 mV); limit 2.4%
DRC, judged rules               3,285 markers in 4 rules; 37,361 more in 19 rules that the
                                kit's stock blocks break too, not judged; the deck ran on
                                62 of 306 windows
Router markers                  308 (300 M4 Rect Only, 8 M5 spacing)
=============================== ========================================================

Own checks
----------

``make signoff`` runs these beside the tool; each has a planted bad case that
it fails, and the bad cases ran in the same call.

================================ ======================================================= ======
Check                            Result on the routed block                              Bad
                                                                                         case
================================ ======================================================= ======
Floorplan (``check-floorplan``)  pass: outline 4.000, pins on their sides, 57.7%         fails 5
SLVT share (``vt-share``)        pass: 4.2% of 83,807 cells (at most 32%)                fails
Scan rules (``check-scan``)      pass: 16 chains, 789 to 790 flops, hop 25.11 um,        fails 8
                                 2 lockups on the launching clock
Scan shift (``scan-shift``)      pass: 16 of 16 chains return 806 or 807 bits            fails
                                 (Icarus, final netlist, 11.5 min)                       chain 5
Hold buffers                     pass: 10,363 buffers, 755.5 of 11,654.5 um2, 6.48%      fails
(``check-hold-buffers``)         (under 8%)
Clock (``check-clock-tree``)     **fail**: clk skew 94.0 ps at SS, 71.6 ps at FF         fails 3
                                 (limit 60); insertion 376.0 and 233.2 ps (limit 450);   a corner
                                 hclk and tck skew under 3 ps, insertion under 80 ps
Reset X (``xprop``)              **fail**: register-file read and write enables unknown  fails
                                 from 586.5 ns; every control output known after reset
================================ ======================================================= ======

Scan and BIST on the final netlist
----------------------------------

The gatesim check runs every bench run on the synthesized and the final
netlist. From ``build/signoff/punakha_iwb/gatesim/final``, the BIST run::

  INFO test bist seed 1 clk period 1.176 ns
  FIGURE bist_cycles 1838
  INFO BIST_CYCLES 1808
  BENCH PASS

and the run with a stuck bit planted in data macro 5's model::

  fakeregfile_128x64 punakha_iwb_tb.dut.u_u_store.u_data5.u_macro: bit 17 stuck at 1
  INFO BIST with data macro 5 bit 17 stuck at 1: status 02000003 after 1838 cycles
  BENCH PASS

Status 0x02000003 is done, fail and fail-map bit 25, which is data macro 5.
The scan shift, from ``build/signoff-own/scan-shift.log``::

  PASS chain 0: 790 flops, parity 0, 806 bits back
  ...
  PASS chain 15: 789 flops, parity 1, 807 bits back
  SCAN SHIFT PASS: 16 of 16 chains

Worst setup path
----------------

From ``build/signoff/punakha_iwb/timing/func/SS/setup.rpt``, shortened::

  Startpoint: u_sched.grant_valid$_SDFF_PN0_
  Endpoint: u_sched.grant_epoch_q[2]$_SDFF_PN0_
     20   17.6195    0.0253    0.0646    0.3406 ^ clkbuf_leaf_6_clk_regs/Y (BUFx16f_ASAP7_75t_L)
      2    1.7869    0.0357    0.0702    0.4135 ^ u_sched.grant_valid$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     18   34.5616    0.0477    0.0366    0.4501 ^ place12797/Y (BUFx10_ASAP7_75t_SL)
  ...  (22 more cells: AO32, OR4, AOI22, AND4, OR3 and buffers)
      1   12.7850    0.0634    0.0449    1.4651 v _092404_/Y (OA31x2_ASAP7_75t_SL)
                     0.0665    0.0079    1.4730 v u_sched.grant_epoch_q[2]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                              -0.0350    1.4208   clock uncertainty
                               0.0303    1.4511   clock reconvergence pessimism
                              -0.0233    1.4278   library setup time
                                        -0.0452   slack (VIOLATED)

The grant's valid bit fans out to 18 loads, and the epoch of the granted
entry is then picked through about 26 levels of AND-OR logic over the 128
entries. The launch clock reaches its flop at 343.3 ps (late delays) and the
capture clock at 279.8 ps after the period (early delays). 30.3 ps of that
comes back as common-path pessimism, so skew and derate cost this path about
33 ps. Global route read +10.3 ps for the design, so extraction took about
55 ps. 122 endpoints miss.

Congestion and layout
---------------------

Global route, final report (``build/pd/logs/grt.log``)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              468409        240234           51.29%             0 /  0 /  0
  M3              840182        350000           41.66%             0 /  0 /  0
  M4              649315        295234           45.47%             0 /  0 /  0
  M5              654623         99675           15.23%             0 /  0 /  0
  M6              508122        218606           43.02%             0 /  0 /  0
  M7              498750         33328            6.68%             0 /  0 /  0
  Total          3619401       1237077           34.18%             0 /  0 /  0

The detailed router's markers fell 24,475, 4,755, 4,077, 811, 609, 475 and
then slowly to 365 after 11 iterations and 308 after 64. The first three
iterations took 72 minutes, and the 61 that followed about 50.

.. image:: images/routed.png
   :width: 100%

M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 teal, drawn from
``build/pd/final.gds`` by ``scripts/gds_picture.py``. The power mesh on M8
and M9 is left out. The register files have no layout, so their slots show
only the wires over them. M7 is used mostly over the west third, where the
store's data macros meet the lookup.

Misses and their causes
-----------------------

Each is a row of ``signoff/pending``.

* **Synchronizer stage feeds a lockup latch** (crossings). Chain 0 passes from
  ``tck`` to ``hclk`` right after ``u_tap.u_ack_sync.sync_q[0][0]``, so the
  lockup latch's D loads the first stage. The stitcher keeps chain ends off
  first stages but not domain changes. ``check-scan``'s ``sync_end`` rule
  looks only at chain ends, so it passed this. Both need the same rule.
* **West edge M4 pins** (routing Rect Only 300, drc M4.AUX.3 58 and M4.W.2
  46). Every marker is at x = 0.02 to 0.05 um, three for each M4 pin on the
  west edge. The router's access to a pin drawn on the die edge bends on M4.
  The 8 M5 spacing markers sit between ``axi_wdata[466]`` and ``[474]`` on the
  south edge.
* **V8 arrays** (drc V8.S.1-2 1,905, V8.W.1 1,276). They are in the power
  grid's M8 to M9 connections (cut pitch 0.114 um) and the M2 to M9 stacks.
  The cut pitch and via size of those connections must follow the deck.
* **Static IR drop** 4.33% against 2.4%. The register files' Liberty power is
  94.5 of the 132.2 mW, and the worst VSS point is at data macro 7. The worst
  VDD point is a clock buffer at (200.6, 25.7) um, between two bump rows. The
  M8 straps are 0.36 um at a 3.24 um pitch, and the M9 straps 1.6 um at
  10 um.
* **Setup at SS** -45 ps (above).
* **Hold** -2 ps at FF on two scan-in pins in func and bist. In shift, down to
  -190 ps. The ``hclk`` and ``tck`` trees arrive at 75 to 80 ps and the
  ``clk`` tree at 282 to 376 ps. Shift drives all three from one tester clock,
  so paths from ``hclk`` and ``tck`` registers into ``clk`` registers (the
  request and write data into the core, the TAP's BIST request) miss hold.
  The flow repairs them as crossings, which are not timed. The ``hclk`` and
  ``tck`` trees need about 250 ps of insertion delay to match ``clk``.
* **trst_n** drives the TAP's set and reset pins with no buffer: 3.34 ns of
  slew against 0.32 ns (electrical, 66 pins at SS with the rest of the net),
  and removal misses of up to 2.7 ps at FF. ``repair_design`` left that net
  alone, and why is not traced yet.
* **Clock slew at TT**: 97 ps at ``u_store.valid_vec[76]/CLK`` against 60 ps,
  87 of 12,656 clock pins. It appears only at TT.
* **clk skew** (own check) 94.0 ps at SS and 71.6 ps at FF against 60 ps.
  Development runs of the tree alone on this placement, with placement
  parasitics at SS, read 98.3 ps with clusters of 20 within 40 um (the
  flow's), 98.3 ps with ``-balance_levels`` added, 97.9 ps with 12 within
  20 um and 103.3 ps with 30 within 60 um. Grouped by clock gate, each gated
  subtree spreads 40 to 50 ps on its own and the ungated tree 60 ps. The
  spread is within the trees, not between gated and ungated branches, so
  it needs balancing at the leaves after the tree, not other cluster
  settings.
* **Register-file enables unknown** (own xprop check) from 586.5 ns on the
  routed netlist. That is after the first PCIe write, when the lookup first
  reads the way macros, whose model returns unknown for words that were never
  written. It is not yet known whether the unknown comes through a path that
  the valid bits should mask (gate-level pessimism) or through a real
  dependence on unwritten contents. The RTL does not compile in Icarus, so
  the same bench could not run on it.

What failed on the way
----------------------

* The scan ports had no delay in func and bist. The sign-off tool's sdc check
  rejects that, so they now take the AXI side's 590 ps
  (``flow/constraints/scan_ports.tcl``). ``signoff --early`` passes 31 of 31
  sdc items with it.
* In a development run on the previous netlist, global route without
  ``-resistance_aware`` read about -270 ps before repair, and -31 ps with it.
  This run read -39 ps before repair and +10.3 ps after.
* East byte-lane pins were placed past the die edge. The floorplan now
  clamps them inside, and ``check-floorplan`` has a ``pins_inside`` rule with
  a planted fault.
* ``detailed_route -top_routing_layer`` is deprecated (``DRT-0510``). The
  router takes its layers from ``set_routing_layers``.
* The final stage named an undefined filler list, then stopped on
  ``DPL-0050``: the placer needs fillers in each Vt. The platform's DECAP and
  FILLER cells now go in in R, L and SL.
* The detailed router ran all 64 iterations, since the 300 M4 pin markers
  could not be mended. The first three iterations took 72 minutes.
* The kit's technology LEF has no antenna rules (``GRT-0246``: no diode
  cell), so the flow's antenna repair does nothing, and the sign-off antenna
  check is not applicable.

Outline at RTL freeze
---------------------

The synthesis of the frozen RTL gives 9,207.5 um2 of standard cells and
3,745.3 um2 of macros (LEF). At 48%, (9,207.5 + 3,745.3) / 0.48 = 26,985 um2
(the flow's ``core_area_um2`` is 26,984). A 4:1 aspect, snapped to the row and
site grid, gives a core of 331.56 x 81.27 um (26,946 um2, 48.1%) inside a die
of 333.72 x 83.43 um, 27,843 um2 (``die_area_um2`` 27,842.26 in
runs/signoff.csv). This is the outline that the die-area goal should hold.

Next
----

In order of what they block: the stitcher's domain-change rule and its
check; insertion delay on ``hclk`` and ``tck`` to match ``clk``; a buffer
tree on ``trst_n``; the M4 pins moved one track inside the west edge; V8
cut pitch and a stronger mesh for IR; leaf balancing of the ``clk`` tree;
the scheduler's epoch path (this report is the reason for an RTL change
there, if repair cannot close 45 ps); the reset X trace. The two FF hold
misses fall to an ECO on the routed database.
