Gate-level tests of the final netlist
=====================================

The BIST and scan simulations of the final netlist are deliverables of the
block, so they have their own target, ``make gate-tests``. It runs four parts
on ``$(BUILD)/final.v`` and the stitch record ``$(BUILD)/scan_chains.txt``,
and each part fails on a missing netlist, a build error, a time-out or a
missing PASS line. The parts read only those two files, so they never start
the flow, and ``make -n gate-tests`` writes no stamp. ``make -k`` runs every
part past a failing one.

================= ====================================== =================================
Target            What runs                              Passes when
================= ====================================== =================================
gate-bist         the bench's test=bist in Verilator,    BENCH PASS, a ``bist_cycles``
                  netlist in place of the RTL            figure and ``BIST_CYCLES`` 1808
gate-bist-fault   test=bist_fault, bit 17 of data        BENCH PASS, the bit stuck in
                  macro 5 stuck at 1                     exactly one macro, status
                                                         02000003 read back
gate-scan-shift   ``scripts/trace_scan.py``, then the    every chain traces as stitched,
                  shift of every chain in Icarus         SCAN SHIFT PASS
gate-xprop        ``scripts/xprop.sh``, four-state       XPROP PASS
                  reset in Icarus
================= ====================================== =================================

Every part uses the kit's cell models (the RVT files, with LVT and SLVT cells
renamed to RVT) and the register-file models of ``tb/models``.

Release 1.1's netlist
---------------------

``make -k gate-tests THREADS=2`` passed all four parts on the final netlist
and stitch record of run release-2, the release run of release 1.1 (commit
105c8e7, runs/release-1.1.rst), whose bench includes the cases added for
the seed-2 mutant survivors. It ran from 23:41 to 00:08 UTC, beside the
views and ``signoff run --release``::

  FIGURE bist_cycles 1838
  INFO BIST_CYCLES 1808
  GATE PASS bist
  INFO BIST with data macro 5 bit 17 stuck at 1: status 02000003 after 1838 cycles
  GATE PASS bist_fault,stuck_inst=u_data5,stuck_bit=17,stuck_value=1
  TRACE PASS: 16 chains as stitched
  SCAN SHIFT PASS: 16 of 16 chains
  XPROP PASS: 7 control outputs never unknown, 12 data outputs known when qualified

signoff-3's netlist
-------------------

``make -k gate-tests THREADS=2`` passed all four parts on signoff-3's final
netlist and stitch record (run of commit 24f632b, final stage of 1def12d,
runs/third-run.rst), with the nonblocking flop wrappers of this commit's
bench::

  FIGURE bist_cycles 1838
  INFO BIST_CYCLES 1808
  GATE PASS bist
  INFO BIST with data macro 5 bit 17 stuck at 1: status 02000003 after 1838 cycles
  GATE PASS bist_fault,stuck_inst=u_data5,stuck_bit=17,stuck_value=1
  PASS trace coverage: 12716 scan flops, each on exactly one chain
  TRACE PASS: 16 chains as stitched
  SCAN SHIFT PASS: 16 of 16 chains
  XPROP PASS: 7 control outputs never unknown, 12 data outputs known when qualified

The bench build took 1,693 s, test=bist 409 s, test=bist_fault 1,403 s with
the TAP status sweep, the shift 628 s and the reset check 81 s. The chains
hold 794 and 795 flops. The figures in the sections below are from
signoff-1's netlist, where the scripts were first run.

The netlist
-----------

Every figure below is from run signoff-1's final netlist
(``/var/cache/punakha-build/pd/final.v`` and ``scan_chains.txt``, copied
unchanged). That netlist comes from the frozen RTL of commit faeae22, the flow
of commit 9e67942 up to detailed routing and the final stage of commit 406cbf2
(runs/first-signoff.rst). It predates the scheduler change 2569f66 and the TAP
change b612078. The final run of the current commit had reached global
routing when this was written, so it has no final netlist yet, and
``make gate-tests`` must run again on it.

Scan chains
-----------

The shift check no longer takes its expectation from the stitcher's file
alone. ``scripts/trace_scan.py`` reads the netlist and follows each chain from
its ``scan_in`` port through the SI pin of each flop, out of its QN (SDFH has
only QN, so every flop inverts) or out of a lockup latch's Q, through buffers
and inverters, to its ``scan_out`` port. A chain fails when it forks, stops,
loops or ends on another port, and when its length, lockup count, parity or
order differs from ``scan_chains.txt``. Every scan flop of the netlist must be
on exactly one chain. The shift bench then takes the traced length and parity
of each chain. A chain that does not trace gets the record's length, so that
the bench still judges it, but the check fails on the trace.

On signoff-1's netlist, in 5 s::

  PASS trace chain 0: 790 flops, 2 lockups, parity 0, 133 buffers and inverters between, as stitched
  ...
  PASS trace chain 15: 789 flops, 0 lockups, parity 1, 1044 buffers and inverters between, as stitched
  PASS trace coverage: 12630 scan flops, each on exactly one chain
  INFO trace: 2 latches in the netlist, 2 of them in the stitch record
  TRACE PASS: 16 chains as stitched

Chains 0 to 5 have 790 flops and parity 0, chains 6 to 15 have 789 flops and
parity 1, and chain 0 holds both lockups (tck to hclk and hclk to clk). The
chains pass through 8,181 buffers and inverters between flops, most of them
hold buffers. The shift then returned every bit::

  PASS chain 0: 790 flops, parity 0, 806 bits back
  ...
  PASS chain 15: 789 flops, parity 1, 807 bits back
  SCAN SHIFT PASS: 16 of 16 chains
  simulated in 628 s

The two planted cases:

* ``tests/cases/scan_broken.sh`` (``make scan-shift-bad``) ties the scan input
  of flop 400 of chain 5 low. The trace stops and the shift fails on that
  chain alone::

    FAIL trace chain 5: stops at net _004188_ after 400 flops
    FAIL trace coverage: 12630 scan flops, 390 on no chain ...
    FAIL chain 5: 790 flops, parity 0, 408 of 806 bits wrong from cycle 791
    SCAN SHIFT FAIL: 15 of 16 chains

* ``make scan-trace-bad`` (``tests/cases/scan_rewired.py``) moves flop 400 of
  chain 5 ahead of flop 400 of chain 6. Both chains stay whole and every flop
  stays on one chain, so a shift with the traced lengths would pass. Only the
  comparison with the record sees it::

    FAIL trace chain 5: 789 flops, 0 lockups, parity 1 in the netlist, 790, 0, 0 stitched
    FAIL trace chain 6: 790 flops, 0 lockups, parity 0 in the netlist, 789, 0, 1 stitched
    PASS trace coverage: 12630 scan flops, each on exactly one chain

Reset X
-------

``scripts/xprop.sh`` passed in 96 s (76 s of simulation) with the figures of
runs/reset-x.rst: 7 control outputs never unknown after reset, 12 data outputs
known whenever qualified, the macro enables never unknown once settled (one
pulse at 586.536 ns), and no unknown enable or enabled address at a macro's
clock edge after 60 ns (112 before it, during reset).

BIST
----

``scripts/gate_bench.sh`` builds the bench of ``tb/punakha_iwb_tb.sv`` in
Verilator with the netlist in place of the RTL, once a netlist, and runs one
test from a random start of every flop and memory
(``+verilator+rand+reset+2``, seed 1). The build turns the kit's models into
about 150 MB of C++, mostly their timing checks, and is compiled at -O1 in 24
groups. It took 713 s on two jobs, and 27 to 35 minutes on one.

The first builds used the kit's flops as they are, and they race. Verilator
updates a sequential primitive at once, so a flop fed by another flop on the
same edge took the new value. A three-flop shift register passed a bit through
all three flops in one cycle. Synchronizers pass their bit through in the same way,
and signoff-1's synthesized netlist, which the sign-off
tool's gatesim passes, failed test=bist with status 3fff0003 (all 14 macros)
and with writes out of order. On the final netlist the same build happened to
pass test=bist.

We first gave each flop 10 ps from clock to output, as the scan shift bench
does for Icarus. Signoff-1's synthesized netlist then passed test=bist in
267 s and the final netlist in 467 s, both with ``bist_cycles`` 1841, against
16 s unwrapped. But test=bist_fault failed on the bench's own rule that
``tap_tdo`` changes only at the rising edge of tck, which a delay breaks. The
wrappers in ``tb/gate_flops.v`` now pass each flop's output on through a
nonblocking assignment instead, with no delay. With them a small test of four
flops in a row, on the clock, on a buffered clock and on a clock gate of the
kit, shifts one stage a cycle. Latches and clock gates are not wrapped, so gated clocks rise
in the same time step as their source.

Results on the final netlist, with the 10 ps wrappers. The clean run::

  INFO test bist seed 1 clk period 1.176 ns
  FIGURE bist_cycles 1841
  INFO BIST_CYCLES 1808
  INFO BIST in traffic (round 0): 1928 core cycles, status 00000001
  INFO BIST in traffic (round 1): 1905 core cycles, status 00000001
  BENCH PASS

The RTL and the sign-off tool's gatesim give 1,838 cycles. The 3 cycles more
come from the AHB polling around the run, since ``BIST_CYCLES`` is exactly
1,808; why the polling ends later has not been traced. The run with the stuck
bit::

  fakeregfile_128x64 punakha_iwb_tb.dut.u_store.u_data5.u_macro: bit 17 stuck at 1
  INFO BIST with data macro 5 bit 17 stuck at 1: status 02000003 after 1841 cycles
  ERROR cycle 2085 bench: tap_tdo changed away from a rising edge of tck
  BENCH FAIL: too many errors (69 bench, 0 model)

Status 02000003 is done, fail and fail-map bit 25 (data macro 5), read back
over AHB, so the stuck bit is flagged. The bench then fails, first on the
delay's ``tap_tdo`` rule. Without the wrappers the same run gets past that
rule and fails the TAP status sweep instead, 30 times as::

  ERROR cycle 5257 bench: sweep run 0: capture -1951.248 ns from done reads fail without done

That is the raw capture of the BIST status in the TAP, which change b612078
replaced after signoff-1, the same fault that ``make tap-status-bad`` plants
in the RTL. So test=bist_fault cannot pass on this netlist, and
``gate-bist-fault`` fails on it as it should.

The build with the nonblocking wrappers was still running at the time of
writing, so neither test has run on it. ``make gate-tests`` on the final
netlist of the current commit is the run that must give this part's figures.

Times
-----

======================================= ==========================
Part                                    Wall time (one thread)
======================================= ==========================
Bench build (once a netlist)            713 s on two jobs
test=bist                               467 s (10 ps wrappers), 57 s unwrapped
test=bist_fault                         115 s until the bench stopped on errors
Chain trace                             5 s
Scan shift (trace, compile, simulate)   651 s
Reset X (compile, simulate)             96 s
``tests/cases/scan_broken.sh``          620 s
``tests/cases/scan_rewired.py``         5 s
======================================= ==========================

Each part was also seen to fail: on a netlist path that does not exist (all
four), on a netlist with a syntax error (``%Error``, build exit 1), and on a
5 s time-out of test=bist.

Not simulated
-------------

* Only test=bist and test=bist_fault run on the netlist here, from one random
  start. The sign-off tool's gatesim runs all 12 bench runs from three random
  starts and from all ones.
* Verilator is two-state, so the BIST runs cannot see an unknown. The reset X
  check covers one reset sequence in Icarus.
* The reset X check runs the kit's flops without delay in Icarus, where they
  can race in the same way. Its stimulus passed, but it has no wrapper yet.
* No run uses SDF delays, so none of this checks timing.
* The capture of a scan pattern (``scan_en`` low for one cycle) is not
  simulated, only the shift.

On release-8's netlist
----------------------

``make -k gate-tests THREADS=2`` on release-8's ``final.v`` (commit 7301807,
runs/release-1.3.rst): test=bist ends in 1,838 core cycles (1,928, 1,905 and
1,954 with traffic and behind a ``CFG`` write); test=bist_fault flags data
macro 5's bit 17 stuck at 1 with status 02000003 after 1,838 cycles; all 16
chains trace as stitched and shift (SCAN SHIFT PASS: 16 of 16); and the reset
X check passes (7 control outputs never unknown, 12 data outputs known when
qualified).
