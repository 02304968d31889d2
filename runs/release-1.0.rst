Release 1.0
===========

Release 1.0 is commit 4523557, tagged ``v1.0``. Its release run, release-1,
is ``make signoff THREADS=12 RECORD=--record`` on a fresh clone of that
commit with an empty build folder, started at 15:39 and ended at 20:17 UTC.
The block is not signed off. The tool's verdict::

  SIGNOFF FAIL punakha_iwb (not signed off): 27 passed; failed: electrical;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

The one item that failed is the slew at a single pin at SS::

  fail slew/func/SS: 1 pins over; worst _088648_/A 0.3291 ns (at most 0.32)

The same pin fails in shift and bist, and no pin is over at TT or FF. Every
other item of electrical passed, and so did all 15 of the project's own
checks (``make signoff`` counts 15 passed and the tool's run failed). The
commit carries the 40% slew margin at global route and no pending row, so
the slew miss is a FAIL rather than an open item. The cause and the fix that
followed (67a6ebc, not run) are in ``runs/slew.rst``.

.. image:: images/routed.png
   :width: 100%

Stages
------

========================= ========== ===================================================
Stage                     Ended      Figures
========================= ========== ===================================================
synthesis, floorplan, pdn 15:43      73,840 cells
placement                 16:11      WNS -20.9 ps, TNS -224.4 ps, hold -0.4 ps
clock tree, shift balance 16:30      WNS +10.3 ps, hold +7.5 ps, same as signoff-3's run
global route              17:31      0 overflow, WNS +37.7 ps, hold +9.6 ps
detailed route            19:14      36,816, 7,008, 6,352, 597, 80, 27, 13, 6, 6, 0
                                     markers, 95.6 min
ECO                       19:23      routed WNS -70.9 ps, TNS -1,000.5 ps, hold -0.7 ps;
                                     316 swaps to +3.3 ps
final, GDS                19:33
sign-off tool, own checks 20:17      tool 33 min, own checks 44 min beside it
========================= ========== ===================================================

Up to the clock tree the run repeats signoff-3's exactly, at the same thread
count. Global route took 61 minutes against 37, because repair_design with the
40% slew margin found 472 violations and inserted 883 buffers in 446 nets
(signoff-3: 38 and 56).

Figures
-------

Both columns are sign-off tool figures unless the row names an own check.

================================= ======================= =======================
Figure                            signoff-3               release-1
================================= ======================= =======================
Verdict                           OPEN (slew pending)     FAIL (slew)
Setup slack SS / TT / FF (func)   +4.9 / +129.3 / +184.5  +3.5 / +128.9 / +190.0
                                  ps                      ps
Hold slack SS / TT / FF (func)    +15.3 / +11.4 / +3.1 ps +16.4 / +12.0 / +3.3 ps
Shift setup / hold, SS            +297.9 / +15.3 ps       +369.6 / +10.9 ps
Shift hold, FF                    +3.1 ps                 +3.3 ps
Slew over 0.32 ns, SS / TT        100 / 62 pins           1 / 0 pins
Power at TT, workload             106.1 mW                106.2 mW
Of it in the register files       66.6 mW                 66.6 mW
Static IR drop, worst rail        2.00% (14.0 mV)         2.01% (14.0 mV)
Deck markers judged               0                       0 (62,653 of stock
                                                          rules)
Router's checker markers          0                       0
Cells placed                      82,660                  83,481
Cell area                         11,648 um2              11,773 um2
Utilization                       57.7%                   58.2%
Wire length                       789,132 um              788,527 um
Clock skew (tool) / clock slew    52.7 ps / 23.4 ps       53.6 ps / 24.6 ps
clk skew SS / FF (own check)      54.2 / 41.9 ps          55.2 / 41.8 ps
clk insertion SS (own check)      399.4 ps                401.5 ps
Hold buffers (own check)          2.77% (4,426)           2.75% (4,448)
SLVT share (own check)            4.8%                    4.9% of 83,481
Scan chains (own check)           16 of 794 to 795        16 of 794 to 795,
                                                          longest hop 25.27 um
BIST, final netlist               1,838 cycles            1,838 cycles
Mutants caught                    30/30, 20/20            30/30, 20/20
Lines / branches covered          97.1% / 96.0%           97.1% / 96.0%
================================= ======================= =======================

runs/signoff.csv came from this run at the time. Against signoff-3, setup
at SS lost 1.4 ps and shift hold at SS 4.4 ps, and the slew misses fell
from 100 pins to 1.

Not run or not checked
----------------------

- ``signoff run --release`` was not run, since the verdict is not a pass.
- The drc check ran the deck on sampled windows, as the tool does at this
  size.
- ``make views``, ``make check-views`` and ``make gate-tests`` were not run
  on this database. Their records (runs/views.rst, runs/gate-level.rst) are
  from signoff-3's.
- The bench cases added after 4523557 (runs/mutants.rst, seed-2 survivors)
  are not in this run's bench.
