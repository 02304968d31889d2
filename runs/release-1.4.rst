Release 1.4: clock gating for power
===================================

Release 1.4 gates the register files' clocks and the wide register banks, at
release 1.3's clock, outline, pins, macro places and limits. The reason for
the RTL change is release-8's power report: 104.8 mW at TT in the workload,
66.5 mW of it in the 14 register files, whose Liberty charges a fixed energy
on every edge of ``rclk`` and ``wclk``, and 8,836 of the 12,589 core flops
clocked on every edge. Release 1.3 draws 83.8 mW when idle, 80% of its
workload figure (``runs/power-before.rst``).

This record covers the RTL, the benches and checks, the clock tree and scan
changes, the first layout run of the gated design (gate-1, in a working build
folder), and the release runs. Release-10, of 34d8dfd, signed off with every
own check, at 90.2 mW in the workload against 104.8 mW and 4.18 mW idle
against 83.8 mW, but its post-route ECO made 269 swaps against the aim of at
most 40, so release 1.4 was not declared on it. Release-11, of b0c1abc, with
the ECO's skew aim at 55 ps, made 144 swaps and failed the project's
clock-tree check on insertion (450.1 ps at SS against the 450 ps limit),
though the sign-off tool passed it. Release-12, of 65a6ab6, after the third
attempt's changes to the ECO, to global route's setup repair and to the order
of the tree stage's sinks, signed off with every own check and 4 post-route
swaps, at 90.0 mW in the workload and 4.18 mW idle. Release 1.4 is declared
on it.

What changed
------------

The RTL has 192 clock gates, each an ``iwb_clock_gate`` (doc/specification.rst,
Clock gating, lists every gate with its enable):

- 28 ``ICGx8DC`` at the register files' ``rclk`` and ``wclk`` pins, each
  opened by its port's own enable in the wrapper or by BIST-active,
- 164 ``ICGx1`` bank gates over the line queue, the ingress lanes, the lookup
  stage, the entry groups of the store, the output queue, the scheduler, the
  event counters and the BIST controller, each opened by its bank's load
  condition, with the core reset where the bank resets,
- no enable mux on a gated bank, except where the load is decided late in the
  cycle.

Synthesis (Yosys on 0a704aa, same counting as release-8's netlist):

================================= ================== ==================
Figure                            Release 1.3        Release 1.4
================================= ================== ==================
Cells                             73,528             63,828
Flops on ``clk``                  12,589             12,586
``clk`` flops behind a gate       3,753 (6 gates)    12,403 (98.5%)
``clk`` flops on the free clock   8,836              183
================================= ================== ==================

The locked bench passes its 12 runs with the same figures as release 1.3
(BIST 1,838 cycles, idle latency 8, 54.42 GB/s each way), and coverage is
unchanged at 97.1% of lines and 96.0% of branches. Two benches were added as
extra benches of sign-off. ``punakha_iwb_restart_tb`` holds the P1 and P2
cases of the design review (a core reset with a line held under AXI
back-pressure, each reset alone, BIST runs back to back with and without a
stuck bit), and ``punakha_iwb_mutant_tb`` fills four ways of every set and
reads stale way words after BIST. The idle-edge check (``make gate-check``)
counts every gate's edges in all 20 bench runs against its port's or bank's
load and fails on an idle edge; it passes on the gated RTL, and its planted
copies with gates held open fail (``make gate-check-bad``).

Sign-off's mutant draw on the gated RTL, with both extra benches, caught 29 of
30 and 19 of 20. Two survive:

- 108, bit 21 of ``CNT_REPLAYS`` stuck at 0. The counter takes one replay in
  three cycles at most, so the bit is first set after 6.3 million cycles, far
  beyond the bench's run time. No register presets it.
- 21, the read gate of data macro 5 opened in every cycle. No port shows it,
  since the macro's own read enable stays as it was. The idle-edge check
  fails on exactly this change in all 20 runs, but it reaches inside the
  design, so sign-off's benches cannot run it.

Flow changes
------------

The clock tree stage (``runs/clock-gates.rst``) hangs each bank gate on the
trunk tap of its slice, builds below each gate only, and moves each
register-file gate to its pins, fed beside the nearest free register. Its
first versions failed skew (164.8 ps at SS in cts-14, the ``wclk`` pins never
balanced) and insertion (463.9 to 472.2 ps against the 450 ps limit, with up
to 47 gates on one bare tap net). Run cts-17, the committed stage, gave
``clk`` skew 33.3 ps at SS and 34.8 ps at FF, and insertion 446.4 ps at SS,
3.6 ps inside the limit.

The scan stitch left hops of up to 69.6 um in chains 0 and 1 on the gated
placement, whose north-west corner holds no flops, so ``make check-scan``
failed. A bridge step now carries each connector across such a gap
(63a81c1), and the check passes with a longest hop of 26.24 um.

The flow reads the sequential Liberty from a copy without the condition on
the clock gate's falling arc, since OpenSTA passes no rising edge through a
gate whose enable is held at 1, which left 4,201 endpoints untimed in
``bist``. Sign-off times these gates the same way.

Run gate-1
----------

gate-1 is the first layout of the gated design, ``make place``, ``make cts``,
``make grt`` and ``make gds`` in the working build folder on 6 to 10 threads,
from the RTL of 0a704aa and the flow of 30fad4e. Its placement came before the
stitch's bridge step, so its chains keep the four long hops above. Timing at
SS in func from each stage's own log, against release-8's stages:

=============== ======================================== ========================================
Stage           gate-1                                   release-8
=============== ======================================== ========================================
placement       WNS -5.0 ps, TNS -9.4 ps, hold -0.4 ps;  WNS -30.1 ps, TNS -146.1 ps; 14,592 um2
                13,728 um2 with macros
clock tree      +12.4 ps, hold +5.5 ps; leaves 416.2 to  +10.4 ps, hold +7.1 ps; 1,361 delay
                443.5 ps at SS, 1,396 delay cells        cells
global route    0 edges over, 874,743 um of wire;        0 edges over; +40.1 ps, hold +10.0 ps;
                +35.3 ps, hold +3.3 ps; 15,256 um2       15,393 um2
=============== ======================================== ========================================

Standard cells take 11,359.1 um2 after global route, against release 1.3's
11,495.6 um2 (78,883 cells against 82,347), so the enable muxes that left
outweigh the 192 gates, the longer tree and its hold buffers. The detailed
route was stopped after three passes (28,669, 5,661 and 4,708 markers,
against release-8's 26,579, 4,624 and 3,818), to give its cores to a release
run of 464f42a, so gate-1 has no routed database, extraction or sign-off.

.. image:: images/gate-1-placed.png
   :width: 100%

The placed block after global route, by unit (``scripts/placement_dump.tcl``
and ``scripts/layout_picture.py`` on ``grt.odb``).

Power estimate at global route
------------------------------

To see the power before routing, the project's own method
(``scripts/power_window.sh``) was run on gate-1's ``grt.odb`` with a SPEF of
placement-estimated parasitics (``estimate_parasitics -placement
-spef_file`` with the flow's layer values), the workload run from zero starts
and the idle window of test=tap. The same estimate on release-8's
``final.odb`` gives 104.1 mW for the workload, against sign-off's 104.8 mW
from the routed extraction, so the estimate reads about 0.7% low. Figures are
in mW at TT:

============== ================= ================= ================= =================
Group          Release 1.3,      gate-1,           Release 1.3,      gate-1,
               workload          workload          idle              idle
============== ================= ================= ================= =================
register files 66.49             58.86             65.85             1.81
sequential     13.42             7.70              9.50              0.28
clock network  10.41             9.45              8.41              2.05
combinational  13.83             13.44             0.08              0.10
total          104.1             89.5              83.9              4.2
============== ================= ================= ================= =================

The workload estimate is 14% under release 1.3's, within the 98 mW aim, and
the idle estimate is 5% of release 1.3's, against the aim of 30%. When idle,
what is left is the register files' leakage (0.13 mW each), the trunk, taps,
feed buffers and free leaves, and the 183 free flops. In the workload every
data macro is still read and written in every cycle, since the bench's
workload sends full, unmerged lines; the saving there is in the ways (way 0's
``wclk`` passed 1,675 of 6,700 edges) and the banks; the mask and address
files are clocked in nearly every cycle too.

The analysis clocks the gated parts at their enables' rate. Way 0's macro
takes 2.826 mW of internal power. At 2.69 pJ for each cycle of a port's
clock (1.345 pJ on each rising and each falling edge), the 6,700 ``rclk`` and
1,675 ``wclk`` edges that the idle-edge check counted in the same run give
2.821 mW over 7,986.8 ns, within 0.2%. Data macro 5, with 6,700 of each,
takes 4.513 mW, as the count gives. The tree below
the line queue's slot 0, lane 0 gate toggles at 0.3356 transitions a ns in
the activity, which is 1,340 rising edges in the run, the 1,340 edges the
check counted at that gate.

These figures are an estimate on an unrouted database and not the release's.
Sign-off's workload figure and the idle figure on the routed database come
with the release run.

Release runs
------------

Each release run is ``make signoff THREADS=12 RECORD=--record`` on a fresh
clone with an empty build folder:

=========== ======== =================== ==========================================
Run         Commit   Started (UTC)       Ended at
=========== ======== =================== ==========================================
release-9   464f42a  2026-12-25 19:18    the clock tree stage, when the machine
                                         stopped
release-10  34d8dfd  2026-12-25 19:55    SIGNOFF PASS, 28 passed, and the 15 own
                                         checks; 269 post-route swaps
release-11  b0c1abc  2026-12-25 22:08    SIGNOFF PASS, 28 passed; own check
                                         check-clock-tree FAIL: ``clk``
                                         insertion 450.1 ps at SS; 144 swaps
release-12  65a6ab6  2026-12-26 03:01    SIGNOFF PASS, 28 passed, and the 15 own
                                         checks; 4 post-route swaps
=========== ======== =================== ==========================================

34d8dfd differs from 464f42a only in records. b0c1abc changes only the ECO
stage's ``clk`` skew aim against 34d8dfd (below). 65a6ab6 is the third
attempt (below).

release-10: stages
------------------

Timing at SS in func from each stage's own log, against gate-1's:

=================== ======== ====================================================== ====================
Stage               Ended    release-10                                             gate-1
=================== ======== ====================================================== ====================
synthesis           19:57    63,814 cells                                           same RTL
floorplan, grid,    19:59    \-                                                     \-
scan
placement           20:07    WNS -5.0 ps, TNS -9.4 ps, hold -0.4 ps; 13,728 um2,    same
                             51%
clock tree          20:17    leaves 416.2 to 443.5 ps, 1,395 delay cells, 7,216     1,396 delay cells;
                             hold buffers; +12.5 / +7.5 ps after repair             +12.4 / +5.5 ps
shift repair        20:19    118 hold buffers, shift hold -60.5 to +9.9 ps          174 buffers
global route        20:38    first route -6.3 ps, hold -13.5 ps; ``repair_design``  +35.3 / +3.3 ps,
                             1,035 buffers in 482 nets; 710 hold buffers; end       15,256 um2
                             +40.6 / +6.8 ps, 15,230 um2, 57%
detailed route      21:57    markers after each pass 28643 5791 4788 193 7 1 0;     stopped after three
                             79 min, peak 31.6 GB                                   passes
ECO, final, GDS     22:05    below                                                  \-
=================== ======== ====================================================== ====================

Placement's figures and the clock tree's leaves are gate-1's. The figures
after the tree's repair differ; release-10's chains were stitched with the
bridge step and gate-1's without it, which is the one difference in their
inputs.
The detailed route took 79 minutes against release-8's 45, with more markers
after its first three passes (28,643, 5,791 and 4,788 against 26,579, 4,624
and 3,818).

.. image:: images/release-10-placed.png
   :width: 100%

release-10's ``grt.odb``, cells coloured by unit as in first-placement.rst,
drawn by ``scripts/placement_dump.tcl`` and ``scripts/layout_picture.py``.

.. image:: images/release-10-routed.png
   :width: 100%

release-10's ``final.gds``, drawn by ``scripts/gds_picture.py``: M2 blue, M3
red, M4 green, M5 orange, M6 purple, M7 teal.

release-10: the ECO stage
-------------------------

The routed extraction read -2.45 ps of setup and +2.78 ps of hold at SS. The
routed ``clk`` tree reached its 12,614 sinks from 389.1 to 449.1 ps at SS,
60.1 ps of skew, against 416.2 to 443.5 ps for the leaves at the tree stage.
The skew step, with its aim of 45 ps, then took every topmost buffer whose
sinks all arrive before 404.1 ps one flavour slower: 223 in the first round,
33 in the second and 1 in the third, 257 in all (leaf buffers and delay
cells), for 49.8 ps. Func hold and setup took 6 more swaps and shift hold 6,
from -22.6 to +3.2 ps. The stage made 269 swaps, against the aim of at most
40, and ended at +10.8 ps on the flow's timer.

Of the 257 clock buffers, 12 had all their sinks before 394.1 ps; the others
stood between 394.1 and 404.1 ps. An aim of 55 ps, within the 60 ps limit,
swaps those 12 only, and no sink can pass the latest since a swap adds less
than the aim. b0c1abc makes that change; release-11 is its release run.

release-10: sign-off
--------------------

The sign-off tool's run in ``make signoff`` on 12 threads ended at 22:25::

  SIGNOFF PASS punakha_iwb: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record
  16 passed, 0 failed

================================= ======================================== ========================================
Figure                            release-10                               release-8 (release 1.3)
================================= ======================================== ========================================
Setup func / bist SS, TT, FF      +10.8, +176.6, +246.1 ps                 +5.2, +124.2, +186.3 ps
Hold func SS, TT, FF              +10.8, +8.6, +3.1 ps (bist the same)     +2.0, +8.2, +4.7 ps
Shift setup / hold SS             +4,075.7 / +10.5 ps (hold TT +5.3, FF    +4,062.5 / +2.0 ps
                                  +3.1)
Clock-pin slew                    41.5 ps (limit 60)                       25.1 ps
Static IR drop                    1.35% (9.4 mV)                           1.69%
Power at TT, workload             90.2 mW: register files 58.9, clock      104.8 mW: 66.5, 10.3, 13.4, 14.5,
                                  network 9.4, sequential 7.7,             leakage 1.9
                                  combinational 14.2, leakage 1.9
Cells, standard-cell area         78,550; 11,332.4 um2                     82,347; 11,495.6 um2
Routing, DRC, LVS                 clean: 0 router markers, 0 judged deck   clean
                                  markers, 0 opens or shorts
``clk`` skew, insertion (own)     49.8 ps SS, 44.0 ps FF; 449.1 ps SS,     51.0 ps SS, 28.4 ps FF; 346.1 ps SS
                                  277.6 ps FF
``hclk``, ``tck`` (own)           skew 3.1 / 1.8 ps, insertion 414.0 /     3.0 ps or less
                                  430.1 ps at SS
SLVT, hold buffers (own)          7.1% of 78,550 cells; 5.17% (8,044,      4.8% of 82,347; 2.40% (3,789)
                                  586.4 um2)
Scan (own)                        16 chains of 794 and 795, 2 lockups,     same chains, longest hop 29.32 um
                                  longest hop 26.24 um; all 16 shift
Mutants (sign-off's draw)         29 of 30, 19 of 20                       30 of 30, 20 of 20
================================= ======================================== ========================================

release-10: after sign-off
--------------------------

On the same build, after the run, from the clone of 34d8dfd:

- ``signoff run signoff/punakha_iwb.toml --release -j 3 --out
  build/signoff-release``, 23:09 to 00:01, beside the release-11 run. It
  compares the figures with the runs/signoff.csv that the first run had
  just written::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS punakha_iwb: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

  Its mutant check counts the design's own bench alone, as a release does,
  and lists mutant 1 among the survivors beside 21 and 108.
- ``make -k gate-tests THREADS=2``, 22:27 to 23:06: BIST in 1,808 cycles on
  the final netlist, and in traffic and behind a ``CFG`` write; the stuck
  bit of data macro 5 flagged (status 02000003) after 1,838 cycles; 16 of 16
  chains traced as stitched and shifting; XPROP PASS; and the restart bench
  on the final netlist from one random start (``make gate-restart``), 6 of 6:
  ``held_reset``, ``reset_access`` and four ``bist_twice`` runs, with no
  stuck bit, a stuck bit in every run of data macro 5 or way 2, and a stuck
  bit in the second run alone, each 1,838 cycles to done.
- ``make power-idle THREADS=1``: 4.18 mW at TT over the idle window of
  test=tap (release-8: 83.77 mW), 5.0% of release 1.3's. Register files
  1.81 mW (their leakage), clock network 2.00 mW, sequential 0.28 mW,
  combinational 0.10 mW. In the clock network 0.95 mW is in the 1,430 delay
  cells of the leaf balance, 0.45 mW in the builder's trees, 0.27 mW in the
  trunk and taps, and 0.06 mW in the 192 gates' clock pins.
- ``make power-workload THREADS=1``: 90.57 mW from a random start, against
  sign-off's 90.23 mW. As in release-8 (105.19 against 104.82 mW), the whole
  difference is in combinational cells, which read state that the run never
  writes (``runs/power-before.rst``).

The analysis clocks the gated parts at their enables' rates, as on gate-1's
estimate: sign-off's table gives way 0's register file 2.826 mW of internal
power, which the idle-edge check's 6,700 ``rclk`` and 1,675 ``wclk`` edges
give within 0.2% at 1.345 pJ an edge, and the tree below the line queue's
slot 0, lane 0 gate toggles at 0.3356 transitions a ns in the workload run's
activity, the 1,340 rising edges that the check counts at that gate.

release-11: the second release run
----------------------------------

Release-11 is b0c1abc, whose one change against 34d8dfd is the ECO stage's
``clk`` skew aim of 55 ps, ``make signoff THREADS=12 RECORD=--record`` on a
fresh clone from 22:08, beside release-10's own checks, gate-level tests,
power runs, ``--release`` run and views on 1 to 3 threads.

It did not repeat release-10 past placement, although every input of the
stages before the ECO is the same and so is the thread count. The clock
tree's leaf balance legalized to a different HPWL from its second round on
(592,392.2 um against 592,390.8 um) and ended with 1,402 delay cells against
1,395; the leaves still came out at 416.2 to 443.5 ps. Global route then
began at -3.4 ps against -6.3 ps and ended at +18.4 / +7.5 ps against
+40.6 / +6.8 ps, with 759 hold buffers against 710. The cause of the first
difference has not been traced; release-7 and release-8 had repeated each
other to the printed digit.

=================== ======== ======================================================
Stage               Ended    release-11
=================== ======== ======================================================
synthesis, place    22:23    as release-10
clock tree, shift   22:37    1,402 delay cells, leaves 416.2 to 443.5 ps; 116 shift
                             hold buffers
global route        23:01    first route -3.4 ps, hold -17.0 ps; end +18.4 / +7.5
                             ps, 15,240 um2
detailed route      00:37    markers after each pass 28674 5719 4462 281 50 16 2 2
                             0; 96 min beside the other runs
ECO                 00:43    below
=================== ======== ======================================================

The routed extraction read -13.7 ps of setup and -2.0 ps of hold at SS, and
the routed ``clk`` tree reached its sinks at 391.1 to 450.1 ps at SS: 59.0 ps
of skew, and an insertion 0.1 ps past the 450 ps limit. The skew step at
55 ps slowed the 35 topmost buffers whose sinks all arrive before 395.1 ps,
but the earliest sink, at 391.1 ps, stayed where it was, so skew stayed at
59.1 ps; the step never touches the latest sinks. Func hold and setup took
44 swaps and ended at +8.5 ps. Shift hold took 65 swaps in its rounds and
still ended at -3.45 ps on the flow's timer (the tool's extraction later read
+11.4 ps). The stage made 144 swaps in all, against the aim of 40.

So the second attempt at the swap aim missed it too, and left the routed
tree past its insertion limit. What limits both runs is
the routed spread of the gated tree: the routed sinks spread 59 to 60 ps at
SS against 27.3 ps for the leaves at the tree stage, with the latest sinks
(the ingress's lane 7 beat flops in release-10) at the insertion limit. A
third attempt needs the tree stage to leave room for that spread, or the
ECO stage to speed the latest leaves as well as slow the early ones; neither
has been tried.

Sign-off, the tool's run in ``make signoff`` on 12 threads, ended at 01:10::

  SIGNOFF PASS punakha_iwb: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record
  15 passed, 1 failed: check-clock-tree

The failed own check is ``clk_insertion: SS 450.1 ps, limit 450``; ``clk``
skew reads 59.1 ps at SS and 47.8 ps at FF. The tool's figures: setup +8.5,
+172.3 and +243.3 ps at SS, TT and FF in func and bist; hold +11.8, +11.3
and +3.0 ps in func, and +11.4, +6.0 and +3.0 ps in shift, so the shift hold
that the flow's timer read at -3.45 ps passes on the tool's extraction;
90.3 mW in the workload (register files 58.9, clock network 9.4); 11,342.7
um2 of standard cells in 78,635 cells; hold buffers 5.20%; SLVT 7.1%. Its
runs/signoff.csv was not taken into the repository, which keeps
release-10's.

The third attempt: the ECO and shift hold
-----------------------------------------

Three causes were read from release-10's and release-11's routed databases
(``route.odb`` with the ECO's own extraction, ``eco.spef``).

The skew step could only slow buffers whose sinks were all early, so it
needed many of them, and it could never move the latest sinks, which stood
at the insertion limit. In release-11 the earliest sink (``u_lookup``'s
``lookup_set_q[1]`` at 391.1 ps) shares its leaf with sinks past the
threshold, so no swap reached it. The latest sinks of both runs, 29 to 46
sinks past 445 ps, all hang below two feed buffers of tap 5 north
(``clkfeed_5_north_2`` and ``_5``), whose other sinks stand 423.7 ps and
later. The step now swaps the topmost buffer of a group both ways: faster
above the latest sinks while any sink is past 445 ps, and slower above the
earliest while the spread exceeds 55 ps, so long as no sink of the group
stands within 15 ps of the other end.

The late ``clk`` sinks are the ingress's beat flops of lanes 4 to 7, which
take the PCIe data inputs. Their port paths had the least hold: release-11's
ECO swapped 23 cells for func hold and 60 PCIe input buffers for shift hold
before them. Making their leaves earlier gives those paths the margin back.

The last shift hold miss is ``scan_in[0]`` to the first stage of
``u_tap.u_done_sync`` on ``tck``, 27.3 ps at SS on release-10's routed
database before the ECO (29.3 ps on release-11's). The tree stage's shift
repair had put four buffers behind the port, and global route's setup repair
in func, where the path stands under the stage's 40 ps margin (36.6 ps at
sign-off), sped three of them to SLVT. The shift stage now lists the hold and port buffers of every
shift path from an input port with less than 30 ps of hold, and global
route's setup repair leaves them alone.

The setup step swapped the first three cells of every failing path in each
round, which took 21 swaps for 7 paths in release-11. It now swaps one a
round, at a margin of 7 ps, since one swap a round lands close to the margin
and the specification asks for +5 ps.

The tree stage did not repeat between release-10 and release-11. Both logs
agree up to the legalization after the branch lift's second round, whose cells
and counts are the same but which moved them by 175.4 and 175.5 um. The
stage's list of clock sinks was sorted as pin handles, whose order follows
memory addresses, so the delay cells could be made, and legalized, in another
order in each run. The list is now sorted by pin name (65a6ab6).

The ECO stage was run on both routed databases in folders of its own, with
the committed ``eco.tcl`` at each step (4 threads, about 8 minutes each).
Setup is the flow's timer after the stage:

================================ =========== ======= =========== ====== ====== =======
ECO                              Database    Clock   Func hold,  Shift  All    Setup
                                             tree    setup              swaps  after
================================ =========== ======= =========== ====== ====== =======
Release-10's (aim 45 ps)         release-10  257     6           6      269    +10.8
Release-11's (aim 55 ps)         release-11  35      44          65     144    +8.5
Both ways, three cells a path,   release-10  2       3           6      11     +8.7
margin 3 ps                      release-11  2       32          6      40     +9.2
Both ways, one cell, 3 ps        release-11  2       18          6      26     +3.2
Both ways, one cell, 7 ps        release-10  2       2           6      10     +8.7
(committed)                      release-11  2       25          6      33     +7.4
================================ =========== ======= =========== ====== ====== =======

With the two feed buffers made faster, the latest sink came to 441.5 ps on
release-10's database and 442.1 ps on release-11's, and the spread to 52.5
and 51.0 ps. The six shift swaps are the ``scan_in[0]`` path's, which the
change at global route takes away; it needs a new global route, so its
effect shows first in the release run.

release-12: the third release run
---------------------------------

Release-12 is 65a6ab6, ``make signoff THREADS=12 RECORD=--record`` on a
fresh clone from an empty build folder, started at 03:01. The tree-stage
check on two copies of release-10's placement at 3 threads, run beside it,
gave byte-identical ``cts.odb`` files, and release-12's tree stage at 12
threads ended with the same leaves and delay cells.

=================== ======== ====================================================== ====================
Stage               Ended    release-12                                             release-10
=================== ======== ====================================================== ====================
synthesis,          03:14    63,814 cells; WNS -5.0 ps, hold -0.4 ps; 13,728 um2,   same
placement                    51%
clock tree          03:25    leaves 416.1 to 443.3 ps, 1,402 delay cells, 7,219     1,395 delay cells,
                             hold buffers; +12.4 / +7.5 ps after repair             +12.5 / +7.5 ps
shift repair        03:27    116 hold buffers, shift hold -60.5 to +9.9 ps; 7,220   118 buffers
                             hold and port buffers listed
global route        03:46    first route -7.7 ps, hold +2.2 ps; ``repair_design``   +40.6 / +6.8 ps,
                             1,016 buffers in 474 nets; 182 hold buffers; end       710 hold buffers,
                             +9.3 / +6.4 ps (``clk`` group +40.1 ps), 15,191 um2,   15,230 um2
                             56%
detailed route      05:24    markers after each pass 27681 5270 4299 159 20 5 5 0;  79 min
                             92 minutes, peak 31.5 GB
ECO, final, GDS     05:33    below                                                  \-
sign-off            05:53    SIGNOFF PASS, 28 passed; 15 own checks pass            22:25
=================== ======== ====================================================== ====================

Global route's worst setup path is ``scan_in[0]`` to
``u_tap.u_done_sync.sync_q[0][0]``, whose buffers its setup repair now leaves
alone; the ``clk`` group ends at +40.1 ps as before. Its hold repair placed
182 buffers against 710, since the hold buffers of the port paths were no
longer sped by the setup repair before it.

The routed extraction read +0.73 ps of setup and +4.32 ps of hold at SS, and
the routed ``clk`` tree reached its sinks at 388.9 to 427.2 ps at SS, 38.3 ps
of skew. That is 16.1 ps before the tree stage's latest leaf, where release-10
and release-11 came out 5.6 and 6.6 ps after it. By unit, against
release-10's routed tree, the ingress's beat lanes moved most: lanes 4 to 7
by 13.5 to 17.8 ps earlier on average, lanes 0 to 2 by 9.2 to 13.2, and the
other units by less than 5 ps. The lanes stand beside the PCIe data ports,
where release-10's global route had placed most of its 710 hold buffers. The
cause of the earlier lanes has not been traced wire by wire.

So the ECO stage's clock step had nothing to do, and the stage made 4 swaps:
3 for setup in func (+0.73 to +7.65 ps on the flow's timer) and 1 for shift
hold, against the aim of at most 40::

  clk tree round 0: 12614 sinks, 388.9 to 427.2 ps, skew 38.3 ps
  ECO: 0 swaps on the clock tree, 3 for func hold and setup, 1 for shift hold

The sign-off tool's run in ``make signoff`` ended at 05:53::

  SIGNOFF PASS punakha_iwb: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record
  16 passed, 0 failed

================================= ======================================== ========================================
Figure                            release-12                               release-10
================================= ======================================== ========================================
Setup func / bist SS, TT, FF      +7.7, +164.4, +234.3 ps                  +10.8, +176.6, +246.1 ps
Hold func SS, TT, FF              +8.6, +11.0, +4.3 ps (bist the same)     +10.8, +8.6, +3.1 ps
Shift setup / hold SS             +4,086.8 / +8.4 ps (hold TT +3.2, FF     +4,075.7 / +10.5 ps (TT +5.3, FF +3.1)
                                  +4.3)
Clock-pin slew                    41.4 ps (limit 60)                       41.5 ps
Slew                              0.271 ns at SS (limit 0.32)              0.259 ns
Static IR drop                    1.33% VDD, 1.31% VSS                     1.35%, 1.31%
Power at TT, workload             90.0 mW: register files 58.9, clock      90.2 mW: 58.9, 9.4, 7.7, 14.2, 1.9
                                  network 9.4, sequential 7.7,
                                  combinational 13.9, leakage 1.9
Cells, standard-cell area         77,996; 11,293.9 um2                     78,550; 11,332.4 um2
Routing, DRC, LVS                 clean: 0 router markers; drc and lvs     clean
                                  pass
``clk`` skew, insertion (own)     38.3 ps SS, 26.2 ps FF; 427.2 ps SS,     49.8, 44.0 ps; 449.1, 277.6 ps
                                  257.7 ps FF
``hclk``, ``tck`` (own)           skew 3.5 / 1.9 ps, insertion 414.5 /     3.1 / 1.8 ps; 414.0 / 430.1 ps
                                  429.7 ps at SS
SLVT, hold buffers (own)          7.1% of 77,996 cells; 4.85% (7,517,      7.1%; 5.17% (8,044, 586.4 um2)
                                  548.0 um2)
Scan (own)                        16 chains of 794 and 795, 2 lockups,     the same
                                  longest hop 26.24 um; all 16 shift
``clk`` at the port registers     376.3, 279.3, 225.3 ps at SS, TT, FF;    380.7, 283.0, 228.8 ps; 33.6 ps
                                  port skew 17.8 ps at SS
Post-route swaps                  4                                        269
================================= ======================================== ========================================

.. image:: images/release-12-placed.png
   :width: 100%

release-12's ``grt.odb``, cells coloured by unit as in first-placement.rst,
drawn by ``scripts/placement_dump.tcl`` and ``scripts/layout_picture.py``.

.. image:: images/release-12-routed.png
   :width: 100%

release-12's ``final.gds``, drawn by ``scripts/gds_picture.py``: M2 blue, M3
red, M4 green, M5 orange, M6 purple, M7 teal.

release-12: after sign-off
--------------------------

On the same build, after the run, from the clone of 65a6ab6, side by side:

- ``signoff run signoff/punakha_iwb.toml --release -j 6 --out
  build/signoff-release``, 05:54 to 06:25, comparing the figures with the
  runs/signoff.csv that the first run had just written::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS punakha_iwb: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

  Its mutant check counts the design's own bench alone and lists the same
  survivors as release-10's: 1, 21 and 108.
- ``make -k gate-tests THREADS=2``: BIST in 1,838 cycles on the final
  netlist, and in traffic and behind a ``CFG`` write; the stuck bit of data
  macro 5 flagged (status 02000003) after 1,838 cycles; 16 of 16 chains
  traced as stitched and shifting; XPROP PASS; and the restart bench on the
  final netlist from one random start (``make gate-restart``), 6 of 6:
  ``held_reset``, ``reset_access`` and four ``bist_twice`` runs (no stuck
  bit, a stuck bit in every run of data macro 5 or way 2, a stuck bit in the
  second run alone), each 1,838 cycles to done. 05:53 to 06:31.
- ``make power-idle THREADS=1``: 4.18 mW at TT over the idle window of
  test=tap, 5.0% of release-8's 83.77 mW. Register files 1.81 mW (their
  leakage), clock network 2.00 mW, sequential 0.28 mW, combinational
  0.10 mW, as in release-10.
- ``make power-workload THREADS=1``: 90.30 mW from a random start, against
  sign-off's 89.96 mW.
- ``make views check-views THREADS=3``: VIEWS PASS, 25 checks. The bist SDC
  now reads setup +7.655 and hold +8.372 ps at SS, within 1 ps of sign-off's
  +7.655 and +8.566 ps, and the
  late and early models' 2,782 arcs lie within 0.46, 0.45 and 0.50 ps of the
  flat block at SS, TT and FF. ``make check-views-bad`` then printed
  ``CAUGHT: 5 of 5 planted faults, each by its own check``.


Before and after, by group of gates
-----------------------------------

The gates went into the RTL in one change and were laid out together, so
cell area, the clock tree's insertion and skew, the swap count and the
margins exist for the whole block only (the sign-off table above and the
README's targets). Power and the flops behind a gate split by group. The
power figures are at TT in mW: the workload is sign-off's own table
(``signoff/punakha_iwb/power/instances.tsv``), and the idle window is the
project's method (``make power-idle``), both split by
``scripts/power_table.py`` with the cell groups of the idle run. Before is
release-8 (``runs/power-before.rst``), after is release-12. The flops are
counted by ``scripts/gated_flops.py`` on each run's ``final.v``, which follows
every flop's clock pin up through the tree's buffers and fails on a clock
that does not trace to a port (it did on a copy of the netlist with the gate
cells renamed).

================================= ====== ================== ================ ================
Group of gates                    Gates  Behind a gate,     Workload, before Idle, before
                                         before and after   and after        and after
================================= ====== ================== ================ ================
Register files' ``rclk`` and      28     0 and 28 of 28     66.52, 58.89     65.85, 1.81
``wclk`` (``ICGx8DC``)                   clock pins
``u_store``: entry groups, valid, 37     0 and 3,328 of     3.61, 1.23       3.61, 0.06
grant, free, allocation, close           3,376 flops
``u_lookup``: stage, slots by     48     0 and 3,514 of     4.10, 2.04       3.79, 0.04
lane, way valid, last write              3,546
``u_axi``: output queue slots by  52     2,540 and 3,436    2.46, 1.64       1.03, 0.07
lane, entry groups                       of 3,496
``u_ingress``: beat and residue   17     1,213 and 1,213    2.19, 2.22       0.01, 0.01
lanes                                    of 1,220
``u_sched``: grant, epoch         2      0 and 352 of 356   0.40, 0.40       0.38, 0.01
``u_mbist``: the controller       1      0 and 336 of 345   0.37, 0.01       0.37, 0.01
``u_regs``: event counters, read  7      0 and 224 of 244   0.31, 0.17       0.30, 0.06
data
Clock network, all cells          192    \-                 10.32, 9.40      8.34, 2.00
Combinational, all units          \-     \-                 14.54, 13.93     0.08, 0.10
Total                             192    3,753 and 12,403   104.82, 89.96    83.77, 4.18
                                         of 12,741
================================= ====== ================== ================ ================

The unit columns are the sequential group of each unit; the top level, the
TAP and ``hclk``'s registers are left out of the rows and in the totals. The
register files' workload figure fell by 7.6 mW, not more, because the
workload reads and writes the eight data files, the mask and the address
file in nearly every cycle (4.513 mW of internal power each, against 4.575
before). The saving is in the four ways, whose ``wclk`` opens about one cycle
in four: 2.826 mW each, against 4.580. The ingress
lanes were gated in release 1.3 already, and the release only cuts them into
17 gates by byte lane, so their figures barely move. The clock network fell
less than its gated leaves would suggest, since 1,437 delay cells of the
leaf balance, the 192 gates' own clock pins and the trunk above them are
clocked in every cycle.

Before the gates, 8,836 of the 12,589 flops on ``clk`` took every edge; after
them, 183.

What is open
------------

- The routed ``clk`` tree of release-12 came out 16.1 ps earlier at its latest
  sink than the tree stage's estimate, where release-10 and release-11 came
  out about 6 ps later; the ingress lanes beside the PCIe ports moved most.
  The cause has not been traced wire by wire, so another run's routed spread
  may differ. The ECO's two-way clock step had nothing to do in release-12,
  and has run only on copies of release-10's and release-11's routed
  databases, 2 swaps on each.
- Hold buffers take 4.85% of the standard-cell area (7,517), against 2.40%
  in release 1.3 and the 8% limit. The gated ingress lanes, which take the
  PCIe data ports, need most of them, at the tree stage's repair (7,219).
- ``clk`` reaches the port registers 74.3 ps later at SS than in release 1.3
  (doc/integration.rst), which a chip balanced to release 1.3's views must
  take up.
- Mutant 108 (a long counter) and mutant 21 (caught only by the idle-edge
  check outside sign-off) survive, as described above. At a release the
  tool counts the design's own bench alone, and there mutant 1 survives
  too (28 of 30), since only the extra bench ``punakha_iwb_mutant_tb``
  catches it.
- The idle-edge check ran on the RTL only.
- The views' bist SDC check cannot tell a bist SDC from a func one, since
  sign-off's worst setup and hold are the same in both modes
  (runs/views.rst).
