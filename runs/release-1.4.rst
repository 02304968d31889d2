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
