Runs
====

Each row is one run of the flow on the full RTL. Timing is at SS (0.63 V,
100 C) in func with 5% OCV, 10% on the register files and 35 ps of setup
uncertainty. Before the clock tree the clocks are ideal and parasitics are the
placement estimate; the clock tree and global route rows use the placement and
global-route estimates with the tree's arrivals, after repair at SS and FF.
The signoff row is the sign-off tool's, with its own extraction: hold there is
the worst of func at every corner (shift is in its record). Overflow is the
global placer's routing estimate (``GPL-0041``) up to placement and the global
router's after it. DRC is the router's markers for a routed row and the
sign-off deck's judged markers for the signoff row. A dash means the stage
does not give the figure.

================ ============= ======== ======== ========= ======== ====== ========== ====== ===================
Run              Stage reached WNS (ps) TNS (ps) Hold (ps) Overflow DRC    Area (um2) Cells  Record
================ ============= ======== ======== ========= ======== ====== ========== ====== ===================
synth-1          synthesis     \-       \-       \-        \-       \-     9,178      70,855 first-synthesis.rst
place-1          placement     -3,135   \-       \-        \-       \-     \-         \-     first-placement.rst
place-2          placement     -20.7    -75.7    +11.8     130.6    \-     14,443     77,441 first-placement.rst
place-3          placement     -17.4    -139.2   +11.7     122.8    \-     14,443     77,403 first-placement.rst
place-4          placement     -30.9    -1,021.6 -4.4      71.8     \-     14,523     \-     first-signoff.rst
cts-1            clock tree    +10.1    0        +7.8      \-       \-     15,499     \-     first-signoff.rst
cts-2            clock tree    +10.4    0        +8.2      \-       \-     15,640     \-     clock-tree.rst
grt-1            global route  +10.3    0        +1.7      0        \-     15,552     \-     first-signoff.rst
route-1          detail route  \-       \-       \-        \-       308    \-         \-     first-signoff.rst
signoff-1        sign-off      -45.2    -1,684   -2.0      \-       3,285  15,400     83,807 first-signoff.rst
synth-2          synthesis     \-       \-       \-        \-       \-     9,484      73,854 second-run.rst
place-5          placement     -20.9    -224.4   -0.4      184.7    \-     14,780     \-     second-run.rst
cts-3            clock tree    +10.3    0        +7.5      \-       \-     15,507     \-     second-run.rst
grt-2            global route  \-       \-       \-        746      \-     \-         \-     second-run.rst
grt-3            global route  +38.0    0        +10.0     0        \-     15,547     \-     second-run.rst
synth-3          synthesis     \-       \-       \-        \-       \-     9,484      73,854 third-run.rst
place-6          placement     -20.9    -224.4   -0.4      184.7    \-     14,780     \-     third-run.rst
cts-4            clock tree    +10.3    0        +7.5      \-       \-     15,515     \-     third-run.rst
grt-4            global route  +38.9    0        +10.0     0        \-     15,546     \-     third-run.rst
route-2          detail route  \-       \-       \-        \-       0      \-         \-     third-run.rst
signoff-2        sign-off      +4.9     0        +3.1      \-       19,719 15,394     82,660 third-run.rst
signoff-3        sign-off      +4.9     0        +3.1      \-       0      15,394     82,660 third-run.rst
synth-4          synthesis     \-       \-       \-        \-       \-     9,484      73,840 release-1.0.rst
place-7          placement     -20.9    -224.4   -0.4      \-       \-     14,780     \-     release-1.0.rst
cts-5            clock tree    +10.3    0        +7.5      \-       \-     \-         \-     release-1.0.rst
grt-5            global route  +37.7    0        +9.6      0        \-     15,670     \-     release-1.0.rst
route-3          detail route  \-       \-       \-        \-       0      \-         \-     release-1.0.rst
release-1        sign-off      +3.5     0        +3.3      \-       0      15,518     83,481 release-1.0.rst
synth-5          synthesis     \-       \-       \-        \-       \-     9,484      73,840 release-1.1.rst
place-8          placement     -20.9    -224.4   -0.4      \-       \-     14,780     \-     release-1.1.rst
cts-6            clock tree    +10.3    0        +7.5      \-       \-     \-         \-     release-1.1.rst
grt-6            global route  +37.8    0        +10.0     0        \-     15,670     \-     release-1.1.rst
route-4          detail route  \-       \-       \-        \-       0      \-         \-     release-1.1.rst
release-2        sign-off      +3.2     0        +3.0      \-       0      15,518     83,464 release-1.1.rst
grt-7            global route  +40.2    0        +9.8      0        \-     15,677     \-     routing-gap.rst
grt60-1          sign-off      +7.1     0        +3.3      \-       0      15,525     83,505 routing-gap.rst
release-3        sign-off      +3.2     0        +3.0      \-       0      15,518     83,464 eco-strict.rst
signoff-strict-1 ECO sign-off  +3.2     0        +3.0      \-       2      15,520     83,483 eco-strict.rst
release-4        sign-off      +3.2     0        +3.0      \-       0      15,518     83,464 eco-strict.rst
release-4-strict ECO sign-off  +3.1     0        +3.0      \-       0      15,520     83,483 eco-strict.rst
place-9          placement     -20.9    -224.4   -0.4      184.7    \-     14,780     \-     fanout-bound.rst
place-10         placement     -63.0    -3,777.8 -0.3      235.3    \-     14,660     \-     fanout-bound.rst
cts-7            clock tree    +10.4    0        +8.1      \-       \-     15,435     \-     fanout-bound.rst
grt-8            global route  \-       \-       \-        8        \-     \-         \-     fanout-bound.rst
trunk-2          clock tree    +10.6    0        +8.6      \-       \-     15,375     \-     clock-trunk.rst
layer-range-2    global route  -43.9    -170.2   +9.6      0        \-     15,611     \-     layer-range.rst
synth-6          synthesis     \-       \-       \-        \-       \-     9,436      73,528 spin.rst
place-11         placement     -0.2     -0.2     -0.4      \-       \-     14,596     \-     spin.rst
cts-8            clock tree    +11.9    0        +8.0      \-       \-     15,220     \-     spin.rst
grt-10           global route  +40.1    0        +9.8      0        \-     15,393     \-     spin.rst
layer-range-3    global route  +39.9    0        +10.0     0        \-     15,354     \-     layer-range.rst
layer-range-4    global route  +40.0    0        +7.9      0        \-     15,399     \-     layer-range.rst
synth-7          synthesis     \-       \-       \-        \-       \-     9,436      73,528 release-1.3.rst
place-12         placement     -0.2     -0.2     -0.4      \-       \-     14,596     \-     release-1.3.rst
cts-9            clock tree    +9.0     0        +7.3      \-       \-     15,236     \-     release-1.3.rst
grt-11           global route  \-       \-       \-        102      \-     \-         \-     release-1.3.rst
grt-12           global route  +40.0    0        +10.0     0        \-     15,369     \-     release-1.3.rst
synth-8          synthesis     \-       \-       \-        \-       \-     9,436      73,528 release-1.3.rst
place-13         placement     -0.2     -0.2     -0.4      \-       \-     14,596     \-     release-1.3.rst
cts-10           clock tree    +9.0     0        +7.3      \-       \-     15,236     \-     release-1.3.rst
grt-13           global route  +40.0    0        +10.0     0        \-     15,369     \-     release-1.3.rst
route-5          detail route  \-       \-       \-        \-       48     \-         \-     release-1.3.rst
grt-14           global route  \-       \-       \-        \-       \-     \-         \-     release-1.3.rst
macro-pads-1     global route  +40.1    0        +10.0     0        \-     15,393     \-     release-1.3.rst
synth-9          synthesis     \-       \-       \-        \-       \-     9,436      73,528 release-1.3.rst
place-14         placement     -30.1    -146.1   -0.4      \-       \-     14,592     \-     release-1.3.rst
cts-11           clock tree    +10.4    0        +7.1      \-       \-     15,258     \-     release-1.3.rst
grt-15           global route  +40.1    0        +10.0     0        \-     15,393     \-     release-1.3.rst
route-6          detail route  \-       \-       \-        \-       0      \-         \-     release-1.3.rst
release-7        sign-off      +5.2     0        +2.2      \-       0      15,241     82,347 release-1.3.rst
rel7-eco         sign-off      +5.2     0        +2.0      \-       0      15,241     82,347 release-1.3.rst
synth-10         synthesis     \-       \-       \-        \-       \-     9,436      73,528 release-1.3.rst
place-15         placement     -30.1    -146.1   -0.4      \-       \-     14,592     \-     release-1.3.rst
cts-12           clock tree    +10.4    0        +7.1      \-       \-     15,258     \-     release-1.3.rst
grt-16           global route  +40.1    0        +10.0     0        \-     15,393     \-     release-1.3.rst
route-7          detail route  \-       \-       \-        \-       0      \-         \-     release-1.3.rst
release-8        sign-off      +5.2     0        +2.0      \-       0      15,241     82,347 release-1.3.rst
synth-11         synthesis     \-       \-       \-        \-       \-     8,624      63,828 clock-gates.rst
place-16         placement     -5.0     -9.4     -0.4      \-       \-     13,728     \-     clock-gates.rst
cts-13           clock tree    +10.4    0        +6.5      \-       \-     15,363     \-     clock-gates.rst
cts-14           clock tree    +5.2     0        -4.4      \-       \-     15,219     \-     clock-gates.rst
cts-15           clock tree    +13.7    0        +3.8      \-       \-     15,127     \-     clock-gates.rst
cts-16           clock tree    +13.3    0        +4.3      \-       \-     15,122     \-     clock-gates.rst
cts-17           clock tree    +12.5    0        +5.5      \-       \-     15,013     \-     clock-gates.rst
cts-18           clock tree    +13.4    0        +6.2      \-       \-     15,114     \-     clock-gates.rst
place-17         placement     -5.0     -9.4     -0.4      \-       \-     13,728     \-     release-1.4.rst
cts-19           clock tree    +12.4    0        +5.5      \-       \-     15,013     \-     release-1.4.rst
grt-17           global route  +35.3    0        +3.3      0        \-     15,256     78,883 release-1.4.rst
route-8          detail route  \-       \-       \-        \-       4,708  \-         \-     release-1.4.rst
synth-12         synthesis     \-       \-       \-        \-       \-     8,624      63,828 release-1.4.rst
place-18         placement     -5.0     -9.4     -0.4      \-       \-     13,728     \-     release-1.4.rst
cts-20           clock tree    +12.5    0        +7.5      \-       \-     15,014     \-     release-1.4.rst
grt-18           global route  +40.6    0        +6.8      0        \-     15,230     \-     release-1.4.rst
route-9          detail route  \-       \-       \-        \-       0      \-         \-     release-1.4.rst
release-10       sign-off      +10.8    0        +3.1      \-       0      15,078     78,550 release-1.4.rst
synth-13         synthesis     \-       \-       \-        \-       \-     8,624      63,828 release-1.4.rst
place-19         placement     -5.0     -9.4     -0.4      \-       \-     13,728     \-     release-1.4.rst
cts-21           clock tree    +12.4    0        +7.5      \-       \-     15,014     \-     release-1.4.rst
grt-19           global route  +18.4    0        +7.5      0        \-     15,240     \-     release-1.4.rst
route-10         detail route  \-       \-       \-        \-       0      \-         \-     release-1.4.rst
release-11       sign-off      +8.5     0        +3.0      \-       0      15,088     78,635 release-1.4.rst
eco-1            ECO           +8.7     \-       \-        \-       \-     \-         \-     release-1.4.rst
eco-2            ECO           +9.2     \-       \-        \-       \-     \-         \-     release-1.4.rst
eco-3            ECO           +3.2     \-       \-        \-       \-     \-         \-     release-1.4.rst
eco-4            ECO           +7.4     \-       \-        \-       \-     \-         \-     release-1.4.rst
eco-5            ECO           +8.7     \-       \-        \-       \-     \-         \-     release-1.4.rst
grt-20           global route  +10.1    0        +6.8      0        \-     15,230     \-     release-1.4.rst
cts-22           clock tree    +12.4    0        +7.5      \-       \-     15,014     \-     release-1.4.rst
synth-14         synthesis     \-       \-       \-        \-       \-     8,624      63,828 release-1.4.rst
place-20         placement     -5.0     -9.4     -0.4      \-       \-     13,728     \-     release-1.4.rst
cts-23           clock tree    +12.4    0        +7.5      \-       \-     15,014     \-     release-1.4.rst
grt-21           global route  +9.3     0        +6.4      0        \-     15,191     \-     release-1.4.rst
route-11         detail route  \-       \-       \-        \-       0      \-         \-     release-1.4.rst
release-12       sign-off      +7.7     0        +3.2      \-       0      15,039     77,996 release-1.4.rst
synth-15         synthesis     \-       \-       \-        \-       \-     8,633      63,799 release-1.5.rst
place-21         placement     -19.7    -31.9    -0.4      \-       \-     13,775     \-     release-1.5.rst
cts-24           clock tree    +8.6     0        +4.4      \-       \-     15,098     \-     release-1.5.rst
grt-22           global route  +0.2     0        -5.3      0        \-     15,466     \-     release-1.5.rst
route-12         detail route  \-       \-       \-        \-       0      \-         \-     release-1.5.rst
release-13       sign-off      +6.8     0        +3.5      \-       0      15,314     80,327 release-1.5.rst
release-14       sign-off      +6.1     0        +3.5      \-       0      15,314     80,327 release-1.5.rst
cts-25           clock tree    +3.1     0        +5.9      \-       \-     14,965     \-     hold-cells.rst
grt-23           global route  +2.2     0        +10.0     0        \-     15,203     \-     hold-cells.rst
route-13         detail route  \-       \-       \-        \-       0      \-         \-     hold-cells.rst
release-15       sign-off      +7.5     0        +3.1      \-       0      15,051     78,183 hold-cells.rst
cts-26           clock tree    +6.8     0        +9.2      \-       \-     14,965     \-     release-1.6.rst
grt-24           global route  -13.3    -13.3    +5.6      0        \-     15,245     \-     release-1.6.rst
route-14         detail route  \-       \-       \-        \-       0      \-         \-     release-1.6.rst
release-16       sign-off      +8.6     0        +2.4      \-       0      15,093     78,805 release-1.6.rst
================ ============= ======== ======== ========= ======== ====== ========== ====== ===================

place-1 left ``scan_en`` free in the flow's SDC, and repair strung its 12,504
loads on a 4.2 ns buffer chain. place-2 bounded it by the shift mode's budget.
place-3 was the flow of the trial netlist; a CI run on a clean clone of commit
3f8e768 reproduced it exactly (WNS -17.35 ps, TNS -139.18 ps, worst hold
+11.74 ps). place-4 is the frozen netlist with its chains stitched after global
placement and the scan ports at 590 ps, and a CI run on a clean clone of
commit 5e2c836 reproduced it exactly (WNS -30.86 ps, TNS -1,021.56 ps, worst
hold -4.43 ps). CI now places without the timing-driven reweights
(``PLACE_EFFORT=ci``), which gave WNS -530.4 ps, TNS -166.0 ns and a routing
overflow of 320.5 on the same scan database, in 6.2 minutes instead of about
25, so its slack is not a figure of the flow. Why place-4's
slack is 13 ps below place-3's has not been traced; the clock tree
stage's repair takes it to +10.1 ps. Area is the design area with macros; the
synthesis row gives standard cells alone. cts-1 to signoff-1 are one run,
recorded in first-signoff.rst, and signoff-1's figures are in signoff.csv.
synth-2 to grt-3 are one run of the RTL after the scheduler and TAP changes
with the closure fixes, from an empty build folder. Its first global route
ended in overflow, and grt-3 is the same stage with 0.15 kept back on M4 to M7
(second-run.rst). Its detailed route did not end before the machine
stopped, so it has no sign-off row. synth-3 to signoff-3 are one run of commit
24f632b from an empty build folder, taken on from its ECO stage after the
fixes that signoff-2 called for (third-run.rst). signoff-2's DRC figure counts
the markers of the lost M2 patches.

The bench's mutant check is not a run of the flow and has no row. Its record
after the tests for the last survivors is mutants.rst.

synth-4 to release-1 are the release run of release 1.0, from a fresh clone
of 4523557 with an empty build folder. It repeats signoff-3's run exactly up
to the clock tree, and its global route repairs slew with a 40% margin.
release-1 is SIGNOFF FAIL on one slew pin (runs/slew.rst).

synth-5 to release-2 are the release run of release 1.1, from a fresh clone
of 105c8e7 with an empty build folder. It adds a buffer on ``test_mode`` at
placement to release 1.0, and repeats release-1's figures up to global route.
release-2 is SIGNOFF PASS. Its databases are also the ones of the trace in
routing-gap.rst.

grt-7 and grt60-1 are an experiment that did not land: release-2's build
folder taken on from global route with a setup margin of 60 ps there instead
of 40. Its sign-off row is SIGNOFF FAIL on shift hold at SS (-15.1 ps at
``scan_in[0]``), which the func hold column does not show (routing-gap.rst).
signoff-strict-1 is release 1.2's first complete ECO database, signed off
with the ECO's configuration (eco-strict.rst): its area and cells are
release-2's with the 19 cells that the ECO added, and its DRC figure is the
deck's judged markers. The tool's routing check also found 26 markers on it.
release-4 and release-4-strict are one ``make signoff`` from an empty build
folder: release 1.1 again and the ECO built on it with held wires as
obstructions, both SIGNOFF PASS.

place-9 to grt-8 are the fanout-bound trial on release-2's netlist and
floorplan: place-9 is today's placement again, equal byte for byte to
release-2's, and place-10 to grt-8 carry the bound of 32 loads, whose global
route ended 8 edges over. trunk-2 is the clock tree trial with our own
``clk`` trunk on release-2's placement, after the stage's repair.
layer-range-2 is the M4 to M7 range for long and near-failing nets on
release-2's tree. synth-6 to grt-10 are run spin-1, the first build of
release 1.3's sources and flow (spin.rst), whose detailed route had not ended
when its record was written. layer-range-3 and layer-range-4 are the range
again on spin-1's tree, the first with resistance-aware layer assignment in
its narrow pass and the second without.

synth-7 to grt-11 are run release-5, the release run of e7e9cd6, whose first
global route ended 102 edges over. grt-12 is the global route of 99e4261
continued in its build folder. synth-8 to route-5 are run release-6, the
release run of 99e4261 from a fresh clone and an empty build folder, whose
detailed route had not ended when its record was written. grt-14 is the
region-adjustment trial on release-5's tree, stopped unconverged, and route-5's
DRC is the router's count after pass 49, not its end. macro-pads-1 is the
macro grid with one-row stacks, from release-6's synthesis to global route
(release-1.3.rst).

synth-9 to release-7 are the release run of 8a2374d, and synth-10 to
release-8 the release run of 7301807, each from a fresh clone with an empty
build folder; the two repeat each other up to the ECO stage to the printed
digit. release-7 is SIGNOFF FAIL on shift hold at SS and failed the own
clock-tree check on ``clk`` skew. rel7-eco is 7301807's ECO stage (before its
last fix) run on a copy of release-7's routed database. release-8 is SIGNOFF
PASS with all 15 own checks, the release of release 1.3.

synth-11 and place-16 are release 1.4's RTL (0a704aa) in a build folder of
their own. cts-13 to cts-18 are the clock tree trials for its gates: cts-13
on a rerun of place-15 with release 1.3's RTL, whose own tree repeated cts-12
to the cell, and cts-14 to cts-18 on place-16. cts-17 is the committed stage
script, and cts-18 a variant that is not kept.

place-17 to route-8 are run gate-1, the first layout of the gated design, in
the working build folder from 0a704aa's RTL and 30fad4e's flow, before the
stitch's bridge step. route-8 was stopped after three passes (4,708
markers), so that a release run could have the cores.

synth-12 to release-10 are the release run release-10, from a fresh clone of
34d8dfd with an empty build folder. It signed off with 269 post-route swaps.
synth-13 to release-11 are the release run release-11, from a fresh clone of
b0c1abc, whose clock tree stage did not repeat release-10's (1,402 delay
cells against 1,395).

eco-1 to eco-5 are the ECO stage of the third attempt on copies of
release-10's and release-11's routed databases: eco-1 and eco-2 the two-way
clock step with three setup cells a path, eco-3 one cell at a 3 ps margin,
eco-4 and eco-5 the committed stage (one cell, 7 ps) on release-11's and
release-10's. WNS is the flow's timer after the stage. grt-20 is the
committed shift and global route stages on release-10's tree, whose worst path
is the ``scan_in[0]`` path that its setup repair now leaves alone (the ``clk``
group ends at +40.0 ps). cts-22 is the tree stage with its sinks in name
order, twice on copies of release-10's placement at 3 threads, which wrote
byte-identical databases. synth-14 to release-12 are the release run
release-12, from a fresh clone of 65a6ab6, the release of release 1.4.

synth-15 to release-13 are the release run release-13, from a fresh clone of
8459a96 with the BIST mends. Its sign-off failed the macro models' check and
the clock-pin slew on one leaf. release-14 is release-13's build carried to
089d469, whose ECO stage swaps that leaf's buffer, with the ECO, final, GDS
and sign-off stages run again. ahb-waits-1 is ``make ahb-waits`` on
56343cc's sources, which counts no timing figure, so it has no row.

cts-25 to release-15 are the run release-15, from a fresh clone of 39be53c
on release-13's build up to the placement, with hold repair on HB1xp67
(hold-cells.rst). It meets the standard-cell area target and fails sign-off's
clock-pin slew limit on four pins of one leaf, so it is no release. Its
sign-off figures stayed out of signoff.csv.

cts-26 to release-16 are the run release-16, from a fresh clone of e6cf321
on release-13's build up to the placement, with the tree stage's far-leaf
move: release 1.6. grt-24's WNS is one port path in the flow's SDC (-1.7 ps
in the func SDC), routed to +8.6 ps. signoff.csv holds release-16's figures.

history.rst follows the releases through these runs, with the figures of
releases 1.1 and 1.2 against the targets, the known weaknesses and the CI dry
runs.
