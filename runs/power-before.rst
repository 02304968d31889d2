Power of release 1.3 before clock gating
========================================

Release 1.4 adds clock gates to the register files and the wide register
banks, so we measured release 1.3 first, on its own signed-off database
(run release-8, commit 7301807, whose build folder is ``$REL8`` in the
commands below). We split the workload figure of sign-off by group, unit,
register file and clock tree cell, measured the load rate of every register bank of 32 flops or more, and
took an idle figure. The idle figure is a new method, the same power
analysis on a window of a bench run in which the block is configured and
idle with every clock running. ``scripts/power_window.sh`` runs it, and it
will be run unchanged on release 1.4's database.

In short, release 1.3 draws 104.8 mW at TT in the workload and 83.8 mW when
idle, 80% of it. When idle the 14 register files still take 65.9 mW, since
their Liberty charges every edge of ``rclk`` and ``wclk``, and 8,990 of the
12,744 flops and latches are still clocked at every edge. Only the six
existing clock gates (output queue slots, ingress beat and residue) stop
their 3,753 flops. The aim of release 1.4, at most 30% of release 1.3's
idle power, is 25.1 mW by this method.

Every run below used a clone of commit 7301807 in ``$WORK/rel8``
with the new files of this record copied in (``tb/power_probe_tb.sv`` and the
scripts named below), so the RTL, the bench and the constraints are release
1.3's. ``$WORK`` is a work folder of its own, outside the checkout.

Workload power from sign-off
----------------------------

Sign-off's own power run of release-8 wrote one row per instance in
``signoff/punakha_iwb/power/instances.tsv``. We read it with
``scripts/power_table.py``, taking the cell groups from our own session on
``pd/final.odb`` (``cells.tsv`` of run pw-idle, below). A cell is in the clock
network when one of its outputs carries a clock of ``func.sdc``, clock gates
included. The groups add up to the figures of ``report.json`` to the last
digit, so the grouping is the one the power report uses::

  python3 scripts/power_table.py $REL8/signoff/punakha_iwb/power/instances.tsv \
    --cells $WORK/idle/cells.tsv --netlist $REL8/pd/final.v

================ ====== ======== ========= ======= ======= ============
Group            Cells  Internal Switching Leakage Total   report.json
================ ====== ======== ========= ======= ======= ============
register files   14     64.069   0.644     1.805   66.518  66.5
clock network    2,351  5.420    4.897     0.007   10.324  10.3
sequential       12,744 12.702   0.707     0.033   13.443  13.4
combinational    67,252 5.157    9.315     0.066   14.539  14.5
total            82,361 87.349   15.563    1.911   104.823 104.8 (1.9
                                                           leakage)
================ ====== ======== ========= ======= ======= ============

Figures are in mW. The netlist is flat, so units come from the instance
names where a cell has one (flops, register files, clock gates). Every other
cell takes the unit that most of its loads belong to, through any unnamed
cells after it, and a cell whose loads reach no unit takes the unit of most
of its drivers. The port buffers and the three flops of ``u_rst_sync`` are
the top level, and the clock network cells form a unit of their own. Cells
between two units are counted in one of them, so the split of the
combinational column is an estimate.

================ ====== ============== ========== ============= =======
Unit             Cells  Register files Sequential Combinational Total
================ ====== ============== ========== ============= =======
u_store          21,342 47.577         3.608      4.393         55.579
u_lookup         25,900 18.940         4.095      5.117         28.153
u_axi            13,421 \-             2.458      2.338         4.796
u_ingress        3,090  \-             2.193      1.408         3.601
u_sched          11,375 \-             0.403      0.485         0.888
u_mbist          1,099  \-             0.369      0.001         0.369
u_regs           1,506  \-             0.309      0.012         0.321
u_tap            320    \-             0.005      0.000         0.005
top level        1,957  \-             0.003      0.785         0.788
clock tree cells 2,351  \-             \-         \-            10.324
================ ====== ============== ========== ============= =======

Each register file draws 4.58 mW of internal power on its two clock pins
(1.345 pJ on each edge of each), 0.129 mW of leakage and at most 0.085 mW of
switching on its outputs:

======================= ======== ========= ======= =====
Register file           Internal Switching Leakage Total
======================= ======== ========= ======= =====
u_lookup.u_way0.u_macro 4.580    0.054     0.129   4.764
u_lookup.u_way1.u_macro 4.580    0.037     0.129   4.746
u_lookup.u_way2.u_macro 4.580    0.007     0.129   4.716
u_lookup.u_way3.u_macro 4.580    0.006     0.129   4.715
u_store.u_addr.u_macro  4.575    0.040     0.129   4.744
u_store.u_data0.u_macro 4.575    0.066     0.129   4.770
u_store.u_data1.u_macro 4.575    0.056     0.129   4.760
u_store.u_data2.u_macro 4.575    0.061     0.129   4.765
u_store.u_data3.u_macro 4.575    0.085     0.129   4.789
u_store.u_data4.u_macro 4.575    0.059     0.129   4.763
u_store.u_data5.u_macro 4.575    0.059     0.129   4.762
u_store.u_data6.u_macro 4.575    0.055     0.129   4.759
u_store.u_data7.u_macro 4.575    0.058     0.129   4.762
u_store.u_mask.u_macro  4.575    0.000     0.129   4.704
total                   64.069   0.644     1.805   66.518
======================= ======== ========= ======= =====

The clock network by kind of cell, by instance name (the six clock gates
together draw 0.008 mW):

======================================================== ===== ======== ========= =====
Clock network cells                                      Cells Internal Switching Total
======================================================== ===== ======== ========= =====
leaf buffers (``clkbuf_leaf_*``)                         638   3.458    3.125     6.586
delay cells of the leaf balance and root chains          1,390 0.896    0.689     1.586
other tree buffers (``clkbuf_*``)                        197   0.682    0.687     1.371
register file leaf buffers (``clkbuf_macro_*``)          14    0.070    0.293     0.363
trunk root, trunk buffers, taps and the two gate feeds   26    0.169    0.099     0.268
dummy loads (``clkload*``)                               80    0.140    0.000     0.141
clock gates (``ICGx1``, four slot gates, beat, residue)  6     0.005    0.003     0.008
total                                                    2,351 5.420    4.897     10.324
======================================================== ===== ======== ========= =====

Register banks
--------------

The banks are the registers of 32 flops or more in ``pd/final.v``, its
flops grouped by register name with the bit index dropped. A register that
the netlist flattens (``slot_data_q[0]`` holds all five slots) is named and
split as in the RTL, and the per-entry arrays of the store, the scheduler and
the AXI entry FIFO are listed whole, though each element is under 32 flops.
They hold 12,164 of the 12,742 flops.

The rates come from RTL runs of the locked bench in Verilator, seen by a top
of our own, ``tb/power_probe_tb.sv``, which instantiates the bench unchanged
and reads the design through hierarchical names. For each bank it takes the
RTL's load condition, the enable of its ``if`` or of its clock gate, with the
synchronous reset where the flops have one, and the register's value. Both
are sampled at the falling edge of the bank's clock, so no sample races the
flops. The load rate is the share of edges at which the condition held, so
it counts loads of an unchanged value too. The change rate is the share of
edges after which some bit differs, a lower bound of the load rate; no bank
changes more often than it loads. For an array the rate is that of any
element, and the mean over the elements, which is the share of the flops'
edges, follows in parentheses. A register loaded at every edge has no enable
in the RTL, and its flops take their data at every edge.

The workload is test=workload over the whole run (6,790 edges of ``clk``,
with 14 edges of reset), and the idle window is that of test=tap below
(3,979 edges). Rates are in % of the edges of the bank's clock. Power is
that of the bank's flops in mW, from sign-off's table for the workload and
from run pw-idle for the idle window. Run pw-banks::

  THREADS=4 bash scripts/bank_rates.sh $WORK/banks workload all tap 272.832:4952.136

===================================== ====== ============================ =========== ========== =========== ====== ======== =====
Register                              Flops  Load condition (RTL)         Load        Load       Change      Change mW       mW
                                                                          workload    idle       workload    idle   workload idle
===================================== ====== ============================ =========== ========== =========== ====== ======== =====
u_ingress.beat_data_q                 512    accept (beat gate)           98.7        0          98.7        0      1.021    0.001
u_ingress.beat_enables_q              64     accept (beat gate)           98.7        0          0.0         0      0.067    0.000
u_ingress.beat_line_q                 42     accept (beat gate)           98.7        0          98.7        0      0.091    0.000
u_ingress.residue_data_q              512    beat_valid_q (residue gate)  98.7        0          98.7        0      0.917    0.001
u_ingress.residue_mask_q              60     beat_valid_q (residue gate)  98.7        0          0.0         0      0.063    0.000
u_lookup.slot_addr_q, 5 slots         210    slot_load_q[s]               100 (20.0)  100 (20.0) 98.7 (19.7) 0      0.247    0.224
u_lookup.slot_data_q, 5 slots         2,560  slot_load_q[s]               100 (20.0)  100 (20.0) 98.7 (19.7) 0      2.949    2.735
u_lookup.slot_mask_q, 5 slots         320    slot_load_q[s]               100 (20.0)  100 (20.0) 0.1 (0.01)  0      0.341    0.342
u_lookup.slot_rid_q, 5 slots          80     slot_load_q[s]               100 (20.0)  100 (20.0) 44.8 (9.0)  0      0.086    0.085
u_lookup.way_valid_q, 256 bits        256    set or clear of the bit      99.4 (0.98) 0          99.1 (0.77) 0      0.267    0.274
u_lookup.last_write_tag_q             36     every edge                   100         100        98.7        0      0.065    0.038
u_store.valid_q (valid_vec)           128    every edge                   100         100        99.1 (1.5)  0      0.141    0.137
u_store.granted_q (granted_vec)       128    every edge                   100         100        98.7 (1.5)  0      0.140    0.137
u_store.head_q (head_vec)             128    every edge                   100         100        0.5 (0.00)  0      0.137    0.137
u_store.closed_q                      128    every edge                   100         100        98.7 (1.5)  0      0.140    0.137
u_store.strict_q (strict_vec)         128    every edge                   100         100        43.6 (0.34) 0      0.135    0.137
u_store.has_next_q                    128    every edge                   100         100        0           0      0.137    0.137
u_store.free_select_q                 128    every edge                   100         100        98.7 (1.5)  0      0.140    0.137
u_store.epoch_q, 128 entries          512    alloc_select[e]              98.7 (0.77) 0          95.7 (0.75) 0      0.540    0.547
u_store.back_set_q, 128 entries       768    alloc_select[e]              98.7 (0.77) 0          98.6 (0.77) 0      0.806    0.821
u_store.back_way_q, 128 entries       256    alloc_select[e]              98.7 (0.77) 0          98.5 (0.77) 0      0.270    0.274
u_store.next_q, 128 entries           896    link_select[e]               0           0          0           0      0.958    0.957
u_sched.epoch_count_q, 16 epochs      128    every edge                   100         100        55.3 (6.9)  0      0.141    0.137
u_sched.local_mask_q, 16 groups       112    grant in the group           98.9 (6.4)  0          95.7 (6.0)  0      0.122    0.120
u_axi.g_slot.data_q, 4 slots          2,048  slot_load[k] (slot gate)     98.7 (24.7) 0          98.7 (24.7) 0      1.270    0.006
u_axi.g_slot.strb_q, 4 slots          256    slot_load[k] (slot gate)     98.7 (24.7) 0          0.1 (0.01)  0      0.068    0.001
u_axi.g_slot.la_q, 4 slots            168    slot_load[k] (slot gate)     98.7 (24.7) 0          98.7 (24.7) 0      0.104    0.000
u_axi.entry_fifo_q, 128 entries       896    rd_valid at fifo_write_q     98.7 (0.77) 0          98.6 (0.77) 0      0.900    0.957
u_mbist.cycles_q (bist_cycles)        32     start, BIST run or reset     0.2         0          0           0      0.034    0.034
u_mbist.expect_q (bist_expect)        64     every edge                   100         100        0           0      0.068    0.068
u_mbist.wdata_q (bist_wdata)          64     every edge                   100         100        0           0      0.068    0.068
u_mbist.lfsr_q                        64     take, element end, LFSR step 0           0          0           0      0.068    0.068
u_mbist.read_expect_q                 64     every edge                   100         100        0           0      0.068    0.068
u_regs.hrdata_q (ahb_hrdata), on hclk 32     acknowledge or AHB reset     0.2         0          0           0      0.016    0.016
u_regs.rdata_q                        32     access_now                   0           0          0           0      0.034    0.034
u_regs.count_writes_q                 32     ev_write, clear or reset     98.9        0          98.7        0      0.037    0.034
u_regs.count_lines_q                  32     ev_line, clear or reset      98.9        0          98.7        0      0.037    0.034
u_regs.count_merges_q                 32     ev_merge, clear or reset     0.2         0          0           0      0.034    0.034
u_regs.count_issued_q                 32     ev_issued, clear or reset    98.9        0          98.7        0      0.038    0.034
u_regs.count_errors_q                 32     ev_error, clear or reset     0.2         0          0           0      0.034    0.034
u_regs.count_replays_q                32     ev_replay, clear or reset    0.2         0          0           0      0.034    0.034
u_tap.dr_shift_q, on tck              32     Capture-DR or Shift-DR       0           71.4       0           53.0   0.002    0.003
total                                 12,164                                                                        12.835   9.042
===================================== ====== ============================ =========== ========== =========== ====== ======== =====

The line queue loads one slot at every edge, busy or idle, since the slot
flops take their enable from ``slot_load_q`` and not from ``line_valid``. The
store's per-entry flags, the epoch counters, ``last_write_tag_q`` and the BIST
bus registers have no enable at all. Together these are 4,422 flops loaded at
every edge of the idle window with nothing to change, 4.7 mW. The
entry fields and the AXI entry FIFO load one entry in most cycles of the
workload but each entry in under 1% of them. ``next_q`` is never loaded in
this workload, which links no line to another, yet its 896 flops draw
0.96 mW. In the idle window every bank that changes is the TAP's.

The idle window
---------------

No test of the bench waits idle on purpose, so we searched all twelve
bench runs for a stretch that is quiet by the probe's test, sampled at each
falling edge of ``clk``: every reset released and the core reset
synchronizer out of reset, ``tck`` edges no more than 21 ns apart,
``test_mode`` and ``scan_en`` low, ``pcie_wr_valid``, ``axi_awvalid``,
``axi_wvalid`` and ``axi_bvalid`` low, no AHB transfer with ``ahb_hreadyout``
high and the request and acknowledge flops low, BIST idle with no TAP
request, and the block empty (128 free entries, no line held in the queue,
no beat or residue in the ingress, nothing outstanding on AXI). The TAP may
shift. Run pw-quiet, with the probe of run pw-banks::

  cd $WORK/rel8
  ../banks/obj/probe +verilator+seed+1 +test=NAME [its other plusargs] +period_ns=1.176 +probe_quiet_cycles=100

================================================ ============================ ===== ========= ===========
Run                                              Longest quiet stretch (ns)   Edges TAP steps AHB writes
                                                                                              before
================================================ ============================ ===== ========= ===========
test=tap                                         272.832 to 4,952.136         3,979 219       0
test=bist_fault (with its plusargs)              2,247.336 to 3,223.416       830   37        1
test=ordering +seed=1 +rounds=2                  13,392.288 to 13,935.600     462   0         0
test=strict                                      13,823.880 to 14,153.160     280   0         16
test=bist                                        2,247.336 to 2,481.360       199   0         2
the other seven runs                             none of 100 edges or more    \-    \-        \-
================================================ ============================ ===== ========= ===========

Only test=tap has a stretch of 1 us or more, and the idle window is that
stretch, from 272.832 to 4,952.136 ns, the first and last quiet samples.
Its edges after 272.832 ns up to 4,952.136 ns are counted: 3,979 of ``clk``,
1,872 of ``hclk`` and 234 of ``tck``. The test first sends 60 short writes
with ``tck`` stopped and ``trst_n`` low and reads two BIST registers over AHB,
then starts ``tck``, and the window opens when ``trst_n`` is released. In the
window the bench reads IDCODE three times and shifts 33 bits through the
bypass register twice (219 of the 234 ``tck`` edges find the TAP out of
Run-Test/Idle and Test-Logic-Reset), and nothing else moves. The block runs on the reset configuration (``CFG`` 030h), since
test=tap writes no register. The TAP's share is small: ``u_tap`` draws 6 uW
in the window, and ``dr_shift_q`` is its only bank that changes. We found no
stretch without TAP activity, and none after a ``CFG`` write, that lasts
1 us.

Power over a window of a run on the final netlist
-------------------------------------------------

``scripts/power_window.sh NETLIST ODB SPEF TEST WINDOW WORK`` does the
following.

#. It builds the bench in Verilator on the netlist as ``scripts/gate_bench.sh``
   does (the kit's RVT cell models, the delayed flops of ``tb/gate_flops.v``,
   the register-file models of ``tb/models``), with the netlist's own nets
   traced to SAIF. Cell and macro models are kept out of the trace. The
   bench files are not touched. A main program of our own,
   ``scripts/power_window_dump.cpp``, runs the bench to a stop time, dumps
   every settled time step once and writes the SAIF there.
#. Verilator's SAIF counts from time 0, so it runs the same seed twice, to
   the window's start and to its end, with flops and memories at a random
   start as ``gate_bench.sh`` has them. ``scripts/saif_window.py`` takes the
   difference of the two files, net by net, as transitions per ns and the
   share of time high. It fails when the window is empty or past the end of
   the run, when either file is missing or has a line that it does not
   read, when the two runs trace different nets, when a net counts less at
   the end than at the start, or when ``clk``, ``hclk`` or ``tck`` runs under
   90% of its rate. It prints every interface port that toggles in the
   window, and with ``POWER_QUIET=1`` fails on one.
#. ``scripts/power_window.tcl`` reads the kit's TT Liberty (the 15 standard
   cell files of sign-off's list, and the two register files), ``pd/final.odb``,
   the TT SPEF and ``flow/constraints/func.sdc`` with propagated clocks. It
   sets each net's activity on every pin of the net and on the input ports
   other than the clocks, and runs ``report_power``. It writes
   ``instances.tsv`` and ``cells.tsv`` for ``scripts/power_table.py``.
#. It counts a pin as annotated when the activity that the power report uses
   is the simulated one. The tool keeps the clock's own rate on the pins of
   an ungated clock tree whatever is set there, so such a pin counts only
   when that rate equals the simulated one of its net within 1%, and so do
   pins that the SDC's case analysis holds constant. It fails under 95% and
   lists the rest with the origin of their activity.

The tool would not carry activity through the register files: their read
data is an edge arc from ``rclk``, and every pin fed by read data stayed at
zero activity, 7,267 pins whatever was set on them. With the arc
combinational from ``rclk`` the clock ran on through the macros and that logic
took the clock's rate. The script therefore reads the two register-file
Liberty files from copies, written into WORK, whose read arc is combinational
from ``ren_in``. Only that arc changes, no power table.

The method must fail, and print no figure, on bad input. The planted cases of
``tests/cases/power_window_bad.sh`` are a window that starts after test=tap has
ended, a missing activity file and an activity file with only the three
clock nets. Each failed as it should. Run pw-bad::

  POWER_BUILD=$WORK/build THREADS=4 bash tests/cases/power_window_bad.sh \
    $REL8/pd/final.v $REL8/pd/final.odb \
    $REL8/signoff/punakha_iwb/parasitics/TT.spef $WORK/bad

  PASS empty window: WINDOW FAIL: empty window 20000:21000 ns, the run ended at 8381.940 ns
  PASS missing activity: POWER FAIL: no file $WORK/bad/missing/activity.txt
  PASS clock nets only: POWER FAIL: only 0.00% of pins annotated, under 95.0%

Idle power
----------

Run pw-idle, from the clone, with the simulator build of
``$WORK/build``, which took 423 s on four threads. The two
runs took about 30 s and the analysis about 2 min::

  POWER_BUILD=$WORK/build POWER_QUIET=1 THREADS=4 bash scripts/power_window.sh \
    $REL8/pd/final.v $REL8/pd/final.odb \
    $REL8/signoff/punakha_iwb/parasitics/TT.spef tap 272.832:4952.136 $WORK/idle

  WINDOW 272.832 to 4952.136 ns, 4679.304 ns, 83894 nets
  clock clk: 3979 rising edges, 3979 at 1.176 ns
  clock hclk: 1872 rising edges, 1872 at 2.5 ns
  clock tck: 234 rising edges, 234 at 20.0 ns
  interface ports that toggle in the window: none
  annotated: 298949 of 298949 cell pins (100.00%) take the simulated activity: 287189 set from it,
    11760 on clock trees and 0 held constant where it agrees

The edge counts are those of the RTL run, and no interface port toggles in
the window, so the window is idle at the ports on the netlist too.

================ ======== ========= ======= ====== ==================
Group            Internal Switching Leakage Total  Workload (sign-off)
================ ======== ========= ======= ====== ==================
register files   64.048   0.000     1.805   65.852 66.518
clock network    4.337    3.995     0.008   8.341  10.324
sequential       9.463    0.000     0.033   9.496  13.443
combinational    0.000    0.000     0.079   0.080  14.539
total            77.848   3.996     1.925   83.769 104.823
================ ======== ========= ======= ====== ==================

================ ============== ============= ========== ============= ======
Unit             Register files Clock network Sequential Combinational Total
================ ============== ============= ========== ============= ======
u_store          47.037         \-            3.607      0.016         50.660
u_lookup         18.815         \-            3.792      0.022         22.630
u_axi            \-             \-            1.029      0.010         1.038
u_ingress        \-             \-            0.011      0.002         0.013
u_sched          \-             \-            0.380      0.025         0.406
u_mbist          \-             \-            0.369      0.001         0.369
u_regs           \-             \-            0.299      0.002         0.301
u_tap            \-             \-            0.006      0.001         0.006
top level        \-             \-            0.003      0.002         0.005
clock tree cells \-             8.341         \-         \-            8.341
================ ============== ============= ========== ============= ======

Each register file draws 4.704 mW when idle (4.575 mW on its clock pins and
0.129 mW of leakage), against 4.70 to 4.79 mW in the workload. The clock
network loses 2.0 mW against the workload because the six gates are shut,
and the 3,753 flops behind them draw nothing, as does one scan lockup latch.
The 154 flops and latches on ``hclk`` and ``tck`` draw little, and the other
8,836 flops about 1.06 uW each, 9.5 mW in all.

The workload by the same method
-------------------------------

Run pw-workload is the same command on test=workload over the whole run
(``workload all``, WORK ``$WORK/workload``). Runs
pw-workload-zero and pw-workload-ones add ``POWER_INIT=0`` and
``POWER_INIT=1`` (WORK ``workload-zero`` and ``workload-ones``), which start
every flop and memory at all zeros or all ones instead of at random. The
kit's flop models hold QN, so all ones starts every flop at Q = 0. Each of
the three annotates all 298,949 pins.

================ ========= =========== ================ ================
Group            Sign-off  pw-workload pw-workload-zero pw-workload-ones
================ ========= =========== ================ ================
register files   66.518    66.518      66.518           66.518
clock network    10.324    10.324      10.324           10.324
sequential       13.443    13.442      13.442           13.443
combinational    14.539    14.909      14.991           14.539
total            104.823   105.193     105.275          104.824
================ ========= =========== ================ ================

Our workload figure is 105.19 mW, 0.37 mW (0.35%) above sign-off's 104.82
mW, and the whole difference is in combinational cells, 0.22 mW in the
store's and 0.15 mW in the lookup's. The cells that differ most read state
that the run never writes and that no reset clears. For example
``_106706_`` (1.9 uW here, 0 in sign-off's table) decodes
``u_store.next_q[66]``, which the workload never loads. That read-out logic
switches differently as ``grant_entry`` and the read addresses move, and
how much depends on what the unloaded flops hold. Started with every flop at
Q = 0 (pw-workload-ones), the method gives 104.824 mW, and every instance is
within 0.03 uW of sign-off's table, so the difference is the starting state
and nothing else. The figure of the method stays the one with a random
start, as in ``scripts/gate_bench.sh``. The idle figure hardly depends on
it, since nothing toggles there that a starting state decides: with
``POWER_INIT=1`` it is 83.77 mW as well, 2 uW more in the sequential group
(run pw-idle-ones, WORK ``$WORK/idle-ones``).

Not checked, and weaknesses
---------------------------

* The idle window has the TAP shifting IDCODE and BYPASS through most of it.
  No run of the bench has 1 us without it or after a register write. The
  TAP's own cells draw 6 uW there.
* The window was found on the RTL, and on the netlist only its clock edge
  counts and its interface ports were checked, not the internal state.
* The bank rates follow the RTL's load conditions as written into the probe.
  The probe reads release 1.3's internal names, so it must be rewritten for
  release 1.4's RTL, and its quiet test as well wherever those names change.
* Units are assigned by connectivity, so the combinational column by unit is
  an estimate. The groups are not.
* The clock tree's pins take the clock's rate from the SDC. The method checks
  that this equals the simulated rate on every such pin, which holds here
  because no clock stops. Behind a clock gate the simulated rate is used.
* Both power figures rest on the kit's zero-delay models, so glitches within
  a time step are not counted, in our method as in sign-off's.
* ``bank_rates.sh`` and ``power_window.sh`` were run from a clone of 7301807
  with this change's files copied in, not from the repository, whose RTL has
  moved on to release 1.4.
