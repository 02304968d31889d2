Third run: signoff-2 and signoff-3
==================================

This run took commit 24f632b from an empty build folder to GDS and through
``make signoff`` at 12 threads (worktree of that commit, build folder
``/var/cache/punakha-run4``), with no other flow on the machine. It is the
first sign-off run of the RTL after the scheduler and TAP changes and of
every closure fix. Its sign-off run is called signoff-2 here. signoff-2 found
two faults of the project's own making, both after routing: the ECO stage lost
the router's M2 patches, and the sign-off configuration carried a power entry
that the tool refuses. Both were fixed (0ca814b and 39f3736), and the same
build folder was taken on from the ECO stage at commit 1def12d with
``make signoff THREADS=12 RECORD=--record``. The content stamps reran only the
ECO, final and GDS stages. That sign-off run is signoff-3, and
``runs/signoff.csv`` comes from it.

.. image:: images/routed.png

Stages
------

============================ ================== ======== ========================
Stage                        Figure             Time     signoff-1
============================ ================== ======== ========================
Synthesis                    73,854 cells       2 min    70,849 cells
Placement WNS / TNS (SS)     -20.9 / -224.4 ps  29 min   -30.9 / -1,021.6 ps
Clock tree WNS / hold        +10.3 / +7.5 ps    16 min   +10.1 / +7.8 ps
Clock tree hold buffers      4,203                       9,845
Scan hops across leaves      7,325 to 2,385              7,262
Shift hold repair            -53.2 to +9.4 ps   4 min    \-
Global route WNS / hold      +38.9 / +10.0 ps   37 min   +10.3 / +1.7 ps
Global route overflow        0 (35.3% used)              0 (34.2%)
Detailed route markers       0 after 8 passes   79 min   308 after 64 passes
Flow's routed WNS / TNS (SS) -51.7 / -703.7 ps           \-
After the Vt-swap ECO        +4.9 ps, 221 swaps 5 min    \-
============================ ================== ======== ========================

The figures up to the clock tree equal those of the second run
(runs/second-run.rst) to the printed digit. The stitcher's 25 um hop bound
moved a few flops and changed nothing else that these figures show.

The detailed router's passes read 36,843, 8,024, 6,545, 463, 32, 23, 23 and 0
markers. The one-track pins on M4 and M5 removed signoff-1's tail of about 350
markers, which had run all 64 passes.

Global route read +38.9 ps, and the flow's own extraction of the routed
wires read -51.7 ps with a TNS of -703.7 ps, so about 90 ps were lost between
the two. The global-route margin of 40 ps was set from signoff-1's gap of
55 ps (runs/timing-correlation.rst), and this run's gap is larger. The ECO
took it to +4.9 ps by swapping 221 cells among the R, L and SL flavours
(193 in its first setup round).

signoff-2
---------

The sign-off tool's verdict was SIGNOFF FAIL: 19 checks passed, and
crossings, routing, power, ir, drc, lvs, slack, clocks and record failed, with
electrical open. Every row of signoff-1 that named a fix was found cleared
("nothing fails under the pending row"): crossings, setup, hold at FF, shift
hold, trst_n removal, clock slew at TT, the M4 pin markers and the V8 markers
of the grid. Its own figures:

================================= ================ ================
Figure                            signoff-1        signoff-2
================================= ================ ================
Setup slack, SS (func, bist)      -45.2 ps         +4.9 ps
Hold slack, worst (FF)            -2.0 ps          +3.1 ps
Shift setup / hold, SS            +1,423 / -190 ps +297.9 / +15.3 ps
clk skew SS / FF (own check)      94.0 / 71.6 ps   54.2 / 41.9 ps
clk insertion SS                  376 ps           399.4 ps
Hold buffers (own check)          6.48%            2.77% (4,426)
SLVT share                        4.2%             4.8% of 82,660
Slew over the limit, SS           66 pins          100 pins
V8 markers in the grid            3,181            0
================================= ================ ================

What failed:

- **M2 patches.** The ECO stage extracted the routed wires in its own
  session and then saved the database. Extraction reorders the wires in
  memory and drops the router's patches, so eco.odb, final.odb and the GDS
  had none of the router's 99,491 M2 patches (a DEF of route.odb has them, a
  DEF written after ``extract_parasitics`` in the same session has none).
  The tool said so itself::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

  Without the patches the stacked V1 and V2 vias have no M2 end cap: the
  deck read 17,497 V1.M2.EN.2, 1,894 M3.S.6 and 316 M2.S.6 markers, and the
  router's checker 20,123 Min_Area/M2 and about 13,800 Corner_Spacing
  markers. The reordered wires also left paths with segments of 3 to 6 nm
  at the register files' off-grid pins, which KLayout joins when it streams
  the GDS (124 warnings in the GDS step), so lvs found 123 wires of the
  database missing from the GDS. The ECO now extracts route.odb in an
  OpenROAD process of its own (``flow/scripts/extract_route.tcl``) and only
  reads the SPEF back.
- **Power and ir** stopped before they ran::

    power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero

  The configuration had ``macro_mw = 0`` for both register files. The
  entries are gone, which leaves the Liberty power, the intended figure.
- **Electrical.** 100 pins over 0.32 ns of slew at SS (62 at TT), worst
  0.41 ns, on long nets of placement buffers. For example place10592
  (BUFx5) drives 16 loads about 60 um away. Global route's repair_design
  judges slew on its estimate and with no margin, and the ECO cannot add a
  buffer. This stays open (signoff/pending).
- **Record.** runs/signoff.csv still held signoff-1's figures.
- **Mutants.** The run used the bench of 24f632b, 26 of 30 and 19 of 20
  caught, before the tests of runs/mutants.rst.

signoff-3
---------

The ECO, final and GDS stages ran again in 20 minutes (13:06 to 13:26), and
the sign-off tool took 36 minutes. The ECO made the same 221 swaps to the
same +4.9 ps. final.def now holds 170,679 patch rectangles, and the GDS step
gave no path warning. The tool's verdict::

  SIGNOFF OPEN punakha_iwb (not signed off): 27 passed; open: electrical;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but electrical, whose only items are the slew of the
pending row, the same 100 pins at SS as in signoff-2. All 15 of the
project's own checks passed (``make signoff``, exit 0).

================================= ================ ================
Figure                            signoff-1        signoff-3
================================= ================ ================
Setup slack SS / TT / FF (func)   -45.2 ps at SS   +4.9 / +129.3 / +184.5 ps
Hold slack SS / TT / FF (func)    -2.0 ps at FF    +15.3 / +11.4 / +3.1 ps
Shift setup / hold, SS            +1,423 / -190 ps +297.9 / +15.3 ps
Power at TT, workload             132.2 mW         106.1 mW (66.6 in macros)
Static IR drop, worst rail        4.33%            2.00% (14.0 mV)
Deck markers judged               3,285            0 (57,598 of stock rules)
Router's checker markers          308              0
LVS (traced)                      clean            clean
Mutants caught                    26/30, 19/20     30/30, 20/20
Clock skew (tool) / clock slew    \-               52.7 ps / 23.4 ps
clk skew SS / FF (own check)      94.0 / 71.6 ps   54.2 / 41.9 ps
Hold buffers (own check)          6.48%            2.77% (4,426)
Slew over 0.32 ns, SS             66 pins          100 pins (open)
================================= ================ ================

The slew is the one miss. Global route's estimate read 289.5 ps at
_121763_/A2, the worst pin, where sign-off reads 411.6 ps. Global route now
repairs with a 30% slew margin (6688fe4), which no run has judged yet. The next run took a 40% margin instead (runs/slew.rst).

Not run or not judged
---------------------

- The drc check ran the deck on 62 of the die's 306 windows, as the tool
  does by default for this size. The other windows were not checked.
- The 90 ps between global route and the routed extraction was not traced
  further in this run.
