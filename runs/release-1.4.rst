Release 1.4: clock gating for power
===================================

Release 1.4 gates the register files' clocks and the wide register banks, at
release 1.3's clock, outline, pins, macro places and limits. The reason for
the RTL change is release-8's power report: 104.8 mW at TT in the workload,
66.5 mW of it in the 14 register files, whose Liberty charges a fixed energy
on every edge of ``rclk`` and ``wclk``, and 8,836 of the 12,589 core flops
clocked on every edge. Release 1.3 draws 83.8 mW when idle, 80% of its
workload figure (``runs/power-before.rst``).

Release 1.4 is not signed off yet. This record covers the RTL, the benches
and checks, the clock tree and scan changes, and the first layout run of the
gated design, gate-1, made in a working build folder and not from a fresh
clone. No release run has been made, so the README keeps release 1.3 as the
release.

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
``wclk`` passed 1,675 of 6,700 edges), the mask and address reads, and the
banks.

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

What is open
------------

- A release run from a fresh clone and an empty build folder, its sign-off,
  views and gate-level tests, and the routed power, idle power, IR drop,
  clock power and swap count from it. Run release-9, ``make signoff
  THREADS=12 RECORD=--record`` on a fresh clone of 464f42a, had finished its
  placement when this record was written, and its result is not in it.
- Insertion at SS is 446.4 ps at the tree stage, 3.6 ps inside the 450 ps
  limit, and has not been measured after routing. Most of it comes from banks
  that placement spreads well past 50 um (128 of the 164 bank gates span
  more than 50 um, and the BIST controller's gate 230 um), which the byte-lane
  slicing was meant to prevent (``runs/clock-gates.rst``).
- The tree's hold repair doubled (7,208 hold buffers at the stage, 4.73% of
  cell area, against 3,619), and ``cts_shift`` needs 174 buffers where
  release-8 needed 31. The gated ingress lanes, which take the PCIe data
  ports, dominate the hold repair at global route.
- The ``clk`` tree arrives about 80 ps later at the ports than in release 1.3
  (mean 427.7 ps at SS at the tree stage, against 348.5 ps), which a chip
  balanced to release 1.3's views must take up. doc/integration.rst is
  updated with the release run.
- Mutant 108 (a long counter) and mutant 21 (caught only by the idle-edge
  check outside sign-off) survive, as described above.
- The restart bench and the idle-edge check ran on the RTL, and the restart
  bench on the synthesized netlist; neither has run on a final netlist of the
  gated design.
