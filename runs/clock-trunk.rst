Own clk trunk
=============

The builder's tree of release 1.1 (run release-2) reaches its registers at
370 to 401 ps at SS, and the 1,812 delay cells of the leaf balance only lift
the early leaves up to the latest. With the delay cells taken out of
release-2's database, its registers still reach up to 390.7 ps at SS and its
register files 400.6 ps. We tried a trunk of our own
for ``clk`` at the clock tree stage on release-2's placement. It was to be
kept only if it brought the latest leaf earlier than 378 ps with fewer delay
cells, at a skew within 45 ps at SS and at FF.

The trunk
---------

``flow/scripts/clock_trunk.tcl`` builds it when ``clock_trunk`` is 1 in
``flow/cts_settings.tcl``, ahead of ``clock_tree_synthesis``:

* a ``BUFx16f`` root 2 um under the ``clk`` port, in the middle of the north
  edge;
* a balanced binary trunk on the block's long axis at y = 41.7 um, through
  the gaps of the macro row: one buffer at the centre, two at the quarter
  points and four at the eighth points (``clock_trunk_levels`` 2). A buffer
  that would fall on a macro or its halo moves to the nearer gap;
* 16 taps, one for each sixteenth of the width on each side of the trunk
  line. Each register on the port's net moves to the tap of its part, and
  the tap stands at the centre of its registers (241 to 900 each);
* one buffer fed from the root for the clock gates on each side of the
  trunk line, the four ``u_axi`` slot gates south and the ``u_ingress`` beat
  and residue gates north. Their subtrees span the whole block, so they
  must start early;
* double spacing (rule ``clock_trunk``) on the trunk's ten nets. The trials
  below ran with double width as well; the width went in e7e9cd6, since it
  broke the rectangle-only rule of M2 to M7 in detailed routing
  (runs/spin.rst).

The tree builder then runs with ``-clk_nets`` on the 16 tap nets, the six
gated nets, ``hclk`` and ``tck``, with the flow's buffers and clustering.
Without the list it buffers the trunk again, and a gated net gets a tree only
if it is listed. The register files, the cut of long leaves, the scan
re-order and the ``hclk`` and ``tck`` chains are as before. The register
files still hang on the leaf buffer's feed of their nearest register, and
the way macros on that of a lookup register.

Below a tap or a gate the leaves come out early or late together. The stage
therefore lifts each tap and each gate first, with delay cells ahead of its
input, until its latest leaf is within one cell (about 30 ps) of the tree's
latest, and the leaf balance then works only within the branches.

How it was measured
-------------------

Each trial ran ``flow/scripts/cts.tcl`` on two threads from release-2's
``place.odb``, with ``repair_timing`` skipped, so the tree was built,
balanced, chained and legalized but not repaired. Today's tree is
release-2's own ``cts.odb`` (whole stage). Skew and the arrival range are
from ``scripts/check_clock_tree.tcl`` at SS and FF with placement parasitics.
``scripts/clock_figures.tcl`` gives the mean arrival over every register and
register file clock pin (the flow's own mean, which the ``hclk`` and ``tck``
chains follow), the cell counts, the wire length and the power. Wire length
is the half perimeter of each clock net, a lower bound until routing.

The clock network power is ``report_power``'s clock group at TT with
placement parasitics. It takes the clock at 850 MHz, as in the workload
(test=workload, 1.176 ns), and behind each clock gate the gated rate that
the workload gave in release-2's sign-off power run: a quarter of the edges
for the slot gates and 98.7% for the beat and residue gates. On the routed
block of release-2 sign-off read 10.80 mW for the clock group.

Runs
----

**trunk-1.** The gates were fed from the trunk's centre, and only the leaves
were balanced. The slot gates' subtrees came out latest (up to 356 ps before
balance, against means of 269 to 291 ps under the taps), since their gates
sat at 119 ps and each subtree spans 320 um of the south band. The leaf balance
lifted the 16 taps' leaves one by one, 2,114 cells.

**trunk-2.** The gate buffers moved to the root (gates at 86 ps) and the
branch lift was added. It put 8 cells ahead of taps and gates, and the leaf
balance 843 more::

    clk branch lift round 0: 22 branches, latest leaf 321.8 ps, 2 cells
    clk branch lift: one cell ahead of a branch is 29.9 ps
    clk branch lift round 1: 22 branches, latest leaf 321.8 ps, 6 cells
    clk leaf balance pass 0: 728 leaves, 77.8 ps apart, latest 321.8 ps, 582 delayed by one cell of 29.5 ps
    clk leaves after balance: 292.2 to 328.8 ps, 851 delay cells

The latest sinks are now the register files (306.6 to 331.6 ps at SS), about
20 ps after the registers of their taps, as in today's tree. With the delay
cells taken out, the taps are reached at 166 to 170 ps, the taps' registers
end at 279 to 305 ps, the register files at 297 to 322 ps, and the slot
subtrees at 310 to 323 ps.

**trunk-3.** The register files were fed one level up, so that the leaf
balance could delay them, and the gates hung on the root's net without a
buffer. The register files came into the range (309.0 to 328.0 ps) and the
skew fell, but the loaded root reached the taps 10 ps later (176 to 179 ps)
and the slot subtrees now ended 15 to 30 ps before the taps' leaves. The
balance needed 1,145 cells. It is not kept, and the committed script is
trunk-2's.

Results
-------

Clock tree stage on release-2's placement, placement parasitics.

================================== ============= ============= ============= =============
Figure                             release-2     trunk-1       trunk-2       trunk-3
================================== ============= ============= ============= =============
clk latest sink, SS                400.5 ps      360.5 ps      331.6 ps      333.4 ps
clk earliest sink, SS              369.5 ps      322.4 ps      289.6 ps      293.4 ps
clk mean arrival, SS               387.5 ps      346.2 ps      311.0 ps      315.7 ps
clk skew, SS / FF                  31.0 / 38.0   38.1 / 26.7   42.1 / 32.7   39.9 / 25.4
clk latest sink, FF                253.7 ps      222.6 ps      205.2 ps      200.3 ps
latest leaf before delay cells, SS 397.5 ps      354.6 ps      321.8 ps      317.9 ps
delay cells on clk                 1,812         2,114         851           1,145
delay cells, hclk / tck chains     16 / 16       13 / 15       12 / 13       12 / 13
clock buffers on clk               816           854           854           852
clk wire, half perimeter           21,739 um     20,215 um     19,235 um     19,469 um
clock network power, TT            10.8 mW       11.5 mW       10.0 mW       10.0 mW
hclk / tck mean arrival, SS        408.7 / 394.5 347.8 / 374.3 326.8 / 334.0 326.8 / 334.0
================================== ============= ============= ============= =============

The latest leaf before delay cells is the stage's own reading, with both
corners loaded. The check reads one corner at a time, so its figures differ
by a few ps. Clock buffers count every buffer on a ``clk`` net that is not a
delay cell, the trunk's 26 included.

trunk-2 meets the rule. It brings the latest sink from 400.5 to 331.6 ps at
SS and the mean from 387.5 to 311.0 ps, with 851 delay cells against 1,812,
and a skew of 42.1 ps at SS and 32.7 ps at FF. It is adopted, with
``clock_trunk`` 1. The release's insertion aim at the clock tree stage
becomes 332 ps at SS (mean 311 ps) and 205 ps at FF.

The whole stage
---------------

trunk-2's script then ran as the flow runs it, repair included, on one thread
(run trunk-2-full, 16 minutes). Its tree is trunk-2's to the cell, and the
repair after it had less to do than release-2's:

=============================== ================= =================
Figure                          release-2         trunk-2-full
=============================== ================= =================
Setup / hold before repair, SS  -61.4 / -60.4 ps  -39.6 / -51.0 ps
Endpoints with hold misses      2,398             1,807
Hold buffers added              4,203             3,162
Setup / hold after repair       +10.3 / +7.5 ps   +10.6 / +8.6 ps
Design area                     15,508 um2        15,375 um2
clk skew, SS / FF               31.0 / 38.0 ps    41.8 / 32.8 ps
clk latest sink, SS / FF        400.5 / 253.7 ps  331.6 / 205.2 ps
=============================== ================= =================

The ``hclk`` and ``tck`` chains still match ``clk``'s mean, so the shift-mode
hold between the trees keeps its margin. These are the worst hold paths of
each pair in ``shift.sdc`` on the stage's database, before the shift stage
repairs them, with placement parasitics (ps):

====================== ============= =============
From, to               release-2     trunk-2-full
====================== ============= =============
hclk to clk, SS / FF   +51.9 / +1.7  +48.3 / +2.6
tck to clk, SS / FF    +73.0 / +13.1 +79.1 / +19.2
clk to hclk, SS / FF   +3.0 / +8.2   +34.4 / +22.1
clk to tck, SS / FF    -42.1 / -21.3 -48.3 / -23.7
clk to clk, SS / FF    -7.3 / -8.9   -12.9 / -9.8
====================== ============= =============

The two misses end at the same pins in both databases, the scan input of
``u_tap.dr_shift_q[21]`` and ``u_rst_sync.stage_q[0]``, and the shift stage
repaired them in release-2. The trunk makes them 6.2 and 5.6 ps worse at SS.

The trunk alone
---------------

The trunk's ten nets were also routed alone on M6 and M7 with the global
router, every other net left out, with their double width and spacing. They
took 1,089 um (656 um on M6 and 433 um on M7) with 409 vias and no overflow.
The root's net takes 135 um of it, 78 um on M7, down to the trunk line and
out to both gate buffers.

The picture shows trunk-2's tree: the trunk and the gate branches in red,
the taps in blue, the builder's buffers and wires in green (drawn east-west
first, then north-south, from each driver to its loads), the delay cells in
orange and the clock gates in purple. It was drawn by
``scripts/clock_tree_dump.tcl`` and ``scripts/clock_tree_picture.py`` from
trunk-2's ``cts.odb``.

.. image:: images/clock-trunk-2.png

Open
----

* The skew at SS rose from 31.0 to 42.1 ps. In release-2 the routed skew was
  21 ps above the stage's (52.0 against 31.0 ps at SS), and the same rise
  would take trunk-2 to about 63 ps, over the specification's 60 ps. The
  register files set the SS figure, and trunk-3 shows that feeding them one
  level up costs about 300 cells. Routed skew must be read with
  ``make check-clock-tree`` before the aim is taken as met.
* The taps take 241 to 900 registers. Taps cut by register count instead of
  width were not tried.
* The trunk's global route on M6 and M7 was read alone, every other net
  left out, so it says nothing about congestion with the block's own
  traffic. The flow's ``grt`` stage still routes clocks on M3 to M7 and does
  not keep the trunk on M6 and M7.
* The power figure uses the gated rates of release-2's workload run and
  placement parasitics. The bench was not run on this netlist.
* Nothing here was routed or extracted, and the shift stage, global route
  and sign-off did not run on the trunk.
