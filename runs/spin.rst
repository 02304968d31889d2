Release 1.3, first spin
=======================

Release 1.3 rebuilds the base layers from the folded sources, with
``CFG.STRICT`` in the RTL, and with the three fixes that the routing-gap
trace (runs/routing-gap.rst) pointed to and that their trials supported:

- a fanout bound of 32 in the flow SDC (runs/fanout-bound.rst),
- the grid's stack columns drawn on one M6 track with two V5 cuts
  (runs/grid-columns.rst),
- our own ``clk`` trunk from the port along the long axis, with 16 taps
  (runs/clock-trunk.rst).

The layer range for long nets stays off (runs/layer-range.rst), and the
post-route ECO stage is still release 1.1's Vt swaps. Run spin-1 is the first
build of that flow, made in a scratch checkout of e77aea6 with the build
folder kept from synthesis on: ``make cts_shift THREADS=6``, then ``make gds
THREADS=8``, beside the trials of other branches. It is a development run,
not the release run, and its sign-off tool run was not made.

Stages
------

Timing at SS in func from each stage's own report. Times are wall clock on a
shared machine.

============== ==================================================== =========== ==========
Stage          Figures                                              spin-1      release-2
============== ==================================================== =========== ==========
synthesis      cells / area with macros (um2)                       73,528 /    73,854 /
                                                                    13,105      13,153
placement      WNS / worst hold (ps)                                -0.2 / -0.4 -20.9 /
                                                                                -0.4
placement      design area (um2), utilization                       14,596, 54% 14,780,
                                                                                55%
clock tree     ``clk`` leaves after balance (ps)                    295.5 to    \-
                                                                    336.5
clock tree     delay cells on ``clk``                               1,237       1,812
clock tree     hold buffers                                         3,235       4,203
clock tree     WNS / hold after repair (ps)                         +11.9 /     +10.3 /
                                                                    +8.0        +7.5
clock tree     ``hclk`` / ``tck`` mean arrival against ``clk``'s    +11.2 /     \-
               (ps)                                                 -5.6
shift repair   hold buffers                                         33          97
global route   first route: overflow, WNS, hold (ps)                0, -27.8,   0, -46.6,
                                                                    +1.1        +0.7
global route   ``repair_design`` buffers                            1,024 in    888 in
                                                                    492 nets    452 nets
global route   ``repair_timing``: buffers, Vt swaps                 20, 221     35, 362
global route   WNS / hold at the end (ps)                           +40.1 /     +37.8 /
                                                                    +9.8        +10.0
global route   design area (um2)                                    15,393      15,670
============== ==================================================== =========== ==========

.. image:: images/spin-1-placed.png
   :width: 100%

The block after global route (``grt.odb``), cells coloured by unit as in
first-placement.rst, drawn by ``scripts/placement_dump.tcl`` and
``scripts/layout_picture.py``. The units sit where they sat in release 1.1.

Detailed route
--------------

The detailed route started at 00:34 on 8 threads and peaked at 33.4 GB. It
went from 29,587 markers after its first pass to 141 after the sixteenth,
against release-2's 36,600 and 0 after its eighth, and then stopped
converging (202 after the twentieth, 187 after the twenty-third). The last
passes read::

  Viol/Layer          M2     M3     M4     M5     M6     M7
  Metal Spacing        0      2      1      0      0      1
  Rect Only            9      0     15    138      3      0
  eolKeepOut           0      1      0      0      0      0

Rect Only markers (the technology's ``LEF58_RECTONLY`` rule on M2 to M7) are
new: no pass of release-2's route had any. Two changes of this spin draw new
shapes on M4 and M5. The stack columns were looked at first, and their
shapes on one column (x = 52 um) were dumped from ``pdn.odb``: the moved V5
via's M5 has the same x extent as the V4 via's M5 below it, so each stack's
M5 stays one rectangle, and the same holds on M4 and M7. The other new shapes
are the clock trunk's, whose ten nets have a non-default rule of double width
on every layer (``create_ndr -width {*2}`` in
``flow/scripts/clock_trunk.tcl``), where the tree builder's own rules double
only the spacing. A double-width M4 or M5 wire that ends on a via of single
width makes an L-shaped polygon. That is the likely cause, but it was not
confirmed, since the router writes its marker report only at the end of the
route. The route had not ended when this record was written, so there is no
routed database, no routed extraction and no correlation by endpoint for
spin-1 yet.

Rect Only markers traced
------------------------

The cause was confirmed on spin-1's own global-route database. Run
diag-ndr read ``grt.odb``, gave the ten trunk nets a rule of double spacing
at the layers' own width in place of ``clock_trunk``, read the same guides
and ran the router's first pass alone (``detailed_route -droute_end_iter 1``,
4 threads, seed 42). Nothing else changed. After that pass:

============= ========== ============================== =========
First pass    Markers    Rect Only (M2, M3, M4, M5, M6,  Others
                         M7)
============= ========== ============================== =========
spin-1        29,587     684 (6, 27, 78, 531, 30, 12)   28,903
diag-ndr      28,816     0                              28,816
============= ========== ============================== =========

Every other class stayed within a few percent of spin-1's (shorts on M2
1,529 against 1,524, end-of-line keep-out on M2 7,842 against 7,836). The
width tables of M2 to M7 (M5: 0.024, 0.120, 0.216 um and up) have no entry
at twice the minimum width, so a double-width wire has no rectangular join to
a via. ``flow/scripts/clock_trunk.tcl`` now gives the trunk double spacing
only (e7e9cd6), like the tree builder's own root rule. The run was stopped
after its first pass.

What is open
------------

The release runs of release 1.3 that followed, release-5 and release-6, are
in release-1.3.rst.

- The correlation aims (within 25 ps of WNS at SS between global route and
  the routed extraction, and -15 ps or better before the ECO) were not
  measured, and the global-route stage's layer and via resistance was not
  fitted again, since both need spin-1's routed database.
  ``scripts/fit_layer_rc.tcl`` writes the fit's inputs (the routed DEF, an
  extraction with every cut at 0 ohm, and a global-route estimate with a
  marker resistance on each cut layer), and ``scripts/fit_via_rc.py`` fits an
  effective resistance per cut layer of the global route. Its planted case
  (``tests/cases/fit_via_rc_bad.sh``) passes, but neither has run on a routed
  spin.
- The trunk was routed by the flow's global route on M3 to M7 like the rest
  of the clock, not held to M6 and M7.
- ``hclk``'s root chain ended 11.2 ps late against ``clk``'s mean arrival,
  and shift hold was repaired with 33 buffers; sign-off shift hold was not
  run.
- No sign-off tool run, own check or bench run on a netlist of this spin was
  made.
