Release 1.1
===========

Release 1.1 is commit 105c8e7, tagged ``v1.1``. Its release run, release-2,
is ``make signoff THREADS=12 RECORD=--record`` on a fresh clone of that
commit with an empty build folder. It started at 21:23 and ended at 23:41 UTC
on 2026-12-23. The block is signed off. The tool's verdict::

  SIGNOFF PASS punakha_iwb: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

All 15 of the project's own checks passed beside it (``make signoff`` counted
16 passed, 0 failed, the tool's run among them). signoff/pending lists
nothing. Against release 1.0 (runs/release-1.0.rst), the commit adds a buffer
on ``test_mode`` at placement (67a6ebc), the bench cases for the seed-2
mutant survivors (6cacdc9) and documents. The one slew pin that failed
release-1 now passes (runs/slew.rst).

The release bars were then applied to the same build folder with
``signoff run signoff/punakha_iwb.toml --release -j 11 --out
build/signoff-release``, from 23:41 to 23:58, beside ``make views`` and
``make gate-tests``. That run compares the figures with runs/signoff.csv as
well, which the first run had just written::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS punakha_iwb: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

.. image:: images/routed.png
   :width: 100%

Stages
------

========================= ========== ===================================================
Stage                     Ended      Figures
========================= ========== ===================================================
synthesis, floorplan, pdn 21:26      73,840 cells
placement                 21:40      WNS -20.9 ps, TNS -224.4 ps, hold -0.4 ps
clock tree, shift balance 21:51      WNS +10.3 ps, hold +7.5 ps
global route              22:21      0 overflow (35.3% of capacity), WNS +37.8 ps,
                                     hold +10.0 ps; repair_design: 477 slew
                                     violations, 888 buffers in 452 nets
detailed route            23:11      36,600, 7,287, 6,287, 403, 46, 8, 8, 0 markers,
                                     50 min (45.7 min in the router's passes)
ECO                       23:15      routed WNS -54.7 ps, TNS -311.8 ps, hold -4.1 ps;
                                     198 swaps (28 for hold) to +3.2 ps
final, GDS                23:19
sign-off tool, own checks 23:41      tool 16 min, own checks 21.5 min beside it
========================= ========== ===================================================

The run took 1 hour 56 minutes to GDS, against 3 hours 54 minutes for
release-1 on the same thread count. Every stage ran faster, and the machine
ran no other job for the first 2 hours. Up to global route the figures equal
release-1's to the printed digit, apart from the new buffer: placement's WNS,
TNS and hold, and the clock tree's WNS and hold. Global route found 477 slew
violations against 472, and inserted 888 buffers against 883. The routed
extraction read 16 ps better than release-1's (-54.7 against -70.9 ps), and
the ECO needed 198 swaps against 316. runs/routing-gap.rst traces the loss
between global route and the routed extraction on this run's databases.

Figures
-------

Both columns are sign-off tool figures unless the row names an own check.

================================= ======================= =======================
Figure                            release-1               release-2
================================= ======================= =======================
Verdict                           FAIL (slew)             PASS
Setup slack SS / TT / FF (func)   +3.5 / +128.9 / +190.0  +3.2 / +137.1 / +196.1
                                  ps                      ps
Hold slack SS / TT / FF (func)    +16.4 / +12.0 / +3.3 ps +16.1 / +9.8 / +3.0 ps
Shift setup / hold, SS            +369.6 / +10.9 ps       +363.1 / +11.1 ps
Shift hold, TT / FF               +8.4 / +3.3 ps          +6.2 / +3.0 ps
Worst slew, SS / TT / FF          0.329 / under 0.32 /    0.301 / 0.294 / 0.292
                                  under 0.32 ns           ns
Slew over 0.32 ns, SS / TT        1 / 0 pins              0 / 0 pins
Power at TT, workload             106.2 mW                106.2 mW
Of it in the register files       66.6 mW                 66.6 mW
Static IR drop, VDD / VSS         2.01% / 1.84%           2.00% (14.0 mV) /
                                                          1.84% (12.9 mV)
Deck markers judged               0 (62,653 of stock      0 (63,328 of stock
                                  rules)                  rules)
Router's checker markers          0                       0
Cells placed                      83,481                  83,464
Cell area                         11,773 um2              11,773 um2
Utilization                       58.2%                   58.2%
Wire length                       788,527 um              788,119 um
Clock skew (tool) / clock slew    53.6 ps / 24.6 ps       50.8 ps / 26.8 ps
clk skew SS / FF (own check)      55.2 / 41.8 ps          52.0 / 48.2 ps
clk insertion SS / FF (own check) 401.5 ps / \-           398.9 / 249.7 ps
Hold buffers (own check)          2.75% (4,448)           2.75% (4,443)
SLVT share (own check)            4.9% of 83,481          5.0% of 83,464
Scan chains (own check)           16 of 794 to 795,       16 of 794 to 795,
                                  longest hop 25.27 um    longest hop 25.27 um
BIST, final netlist (gatesim)     1,838 cycles            1,838 cycles
Mutants caught                    30/30, 20/20            30/30, 20/20
Lines / branches covered          97.1% / 96.0%           97.1% / 96.0%
================================= ======================= =======================

runs/signoff.csv came from this run, and the table of releases 1.1 and 1.2
in runs/history.rst gives these figures. The worst slew pin at SS, ``place13330/A``, is the input of a
placement buffer and has 19 ps to spare. ``_088648_/A``, the load of
``test_mode`` that failed release-1 at 0.329 ns, reads 117.5 ps in the
flow's timer on this run's final database with the tool's SS parasitics
(``get_property slew_max``), now behind the new buffer.

``make views check-views`` (VIEWS PASS, 25 checks) and ``make -k gate-tests``
(all four parts) passed on this run's database, beside the release run
(runs/views.rst, runs/gate-level.rst).

Not run or not checked
----------------------

- The drc check ran the deck on 62 of the die's 306 windows, as the tool does
  at this size. The other windows were not checked.
- The ECO recovered 57.9 ps of setup by Vt swaps, so the flow's stages before
  routing do not predict the routed timing (runs/routing-gap.rst).
- The register files have a typical Liberty view only, so their timing at SS
  and FF and their power are estimates.
