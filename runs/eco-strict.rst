ECO: CFG.STRICT on release 1.1
==============================

Release 1.2 adds ``CFG.STRICT`` (bit 11 of ``CFG``) to release 1.1 as an ECO on
its final database, after release 1.1's own Vt swaps. The frozen RTL and
scripts are unchanged, so ``make gds`` still rebuilds release 1.1, and the run
below rebuilt it exactly: its ``final.def`` is byte for byte release-2's.
``make eco-strict`` builds the ECO in build/eco-strict from build/pd/final.odb,
one stamped step at a time:

====== ============================================================ ==========================================
Step   What it does                                                 Scripts
====== ============================================================ ==========================================
edit   new cells, nets, scan and clock pins; access points; route   eco/strict_edit.tcl, flow/scripts/eco_route.tcl,
       of the touched nets and the router's check; extraction       flow/scripts/eco_check.tcl
func   setup and hold in func from the edit's SPEF; route of any    eco/strict_repair.tcl
       hold buffers; extraction
shift  the same with the shift constraints                          eco/strict_repair.tcl
final  fill back into the gaps; netlist, DEF, SDC, SPEF             eco/strict_final.tcl
gds    the flow's KLayout step                                      ORFS ``do-gds``
====== ============================================================ ==========================================

The edit
--------

Every object is found by query. Bit 11 copies bit 10's logic as synthesis
built it: ``cfg_q[10]``'s next state is an OA211 of ``(q | apply) & (data |
!apply) & reset``, and ``req_wdata_q[10]``'s an AO21 of ``q & hold | hwdata &
raise``, so the new bit takes the same apply, hold, raise and reset nets and
the same masters. ``CFG``'s read term of bit 10 is ``!cfg_q[10] | !select``,
which gives the select for bit 11's term, and an AND2 adds that term to
``rdata_q[11]``'s AND tree. In the ingress, the attribute register (named
``u_ingress.line_ro`` in release 1.1, since it drove ``line_ro`` alone) keeps
its own hold loop, and its five loads in the lookup move behind an AND2 with
``!STRICT``. ``!STRICT`` is ``cfg_q[11]``'s QN, which runs about 220 um
to the ingress, north of the register files and then east above them,
through three ``BUFx4f``.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Place (um)
     - Function
   * - ``u_regs.req_wdata_q[11]``
     - ``SDFHx1_ASAP7_75t_L``
     - 5.022, 45.900
     - request data bit 11, ``hclk``
   * - ``eco_strict_input``
     - ``BUFx2_ASAP7_75t_L``
     - 1.188, 59.670
     - ``ahb_hwdata[11]`` input buffer
   * - ``eco_strict_wdata_take``, ``_next``, ``_true``
     - AND2, AO21, INV
     - beside bit 10's cells
     - next state and true output
   * - ``u_regs.cfg_q[11]``
     - ``SDFHx1_ASAP7_75t_L``
     - 8.046, 41.580
     - ``CFG.STRICT``, ``clk``
   * - ``eco_strict_cfg_data``, ``_next``, ``_true``
     - OR2, OA211, INV
     - beside bit 10's cells
     - next state and true output
   * - ``eco_strict_read_term``, ``_read_clear``
     - OR2, AND2
     - 10.0, 41.0 and 3.0, 37.8
     - read-back of bit 11
   * - ``eco_strict_drive``, ``_west``, ``_middle``
     - ``BUFx4f_ASAP7_75t_R``
     - 10.9, 42.9; 55.0, 62.9; 120.2, 69.9
     - ``!STRICT`` to the ingress
   * - ``eco_strict_line_ro``
     - ``AND2x2_ASAP7_75t_R``
     - 187.866, 79.380
     - ``line_ro & !STRICT``

Each new cell goes to the free site nearest its target, where fill counts as
free, and only the fill under it is removed (22 cells). ``cfg_q[11]`` takes
``cfg_q[10]``'s clock leaf (``clknet_leaf_23_clk_regs``) and
``req_wdata_q[11]`` takes ``req_wdata_q[10]``'s (``clknet_3_6__leaf_hclk``).
Both go into chain 0, which already holds ``hclk`` and ``clk`` flops:
``req_wdata_q[11]`` after ``req_wdata_q[10]`` and ``cfg_q[11]`` after
``count_replays_q[9]``, each taking the next flop's scan input. Chain 0 grows
from 795 to 797 flops. Its two new inversions cancel, so its inversion is
unchanged, and the stitch record (build/eco-strict/scan_chains.txt) is
written with the parity counted again.

Routing the touched nets alone
------------------------------

The first attempts show why the route needed its own method.

1. A plain ``detailed_route`` on the edited database, with the touched nets'
   wires removed and ``global_route -start_incremental`` and
   ``-end_incremental`` around the edit, assigned tracks to all of the block's
   guides (440,553 vertical wires) and took 25 GB by 20% of its first pass,
   that is, it rerouted the whole block. It also stopped with ``DRT-1231``
   (no access point) on ``u_store.epoch_q[0][189]/SE``, a pin of an untouched
   net near the new ``!STRICT`` wire. Keeping the wires of nets that only
   gained a pin did not change that. One of these runs, beside release 1.1's
   own route in the same build, ran the machine out of memory and the kernel
   stopped that route, which was then run again.
2. Held nets: every routed net that the edit does not touch has its wire
   detached, and its shapes copied into special wiring, which the routers
   treat as fixed. After the route the copies go and the wires are attached
   again. On a test net this changed no other net's wire (eco/wire_diff.py
   found 1 net changed of 84,999). Two traps followed. With the router's own
   pin access it crashed writing access points back
   (``dbITerm::setAccessPoint``), so access points are found by ``pin_access``
   in the edit session, with every wire detached, as in the flow's global
   route, and the route runs with ``-no_pin_access``. And the router keeps the
   design that it read from one call to the next in a session, so the route
   runs in a session of its own, and each further round in another.
3. Sign-off of the first complete ECO database (run signoff-strict-1, below)
   found 26 routing markers and 2 shorts. The router does not hold its new
   wires to corner spacing and end-of-line rules against special wiring, and
   two held wires had run on M2 over the fill that a new flop replaced. So the
   edit also routes again every net with an M1, V1 or M2 shape inside a new
   cell, and after each route a session of its own runs the router's checker
   (``drt::check_drc``) on each routed net's box with every net regular. It
   keeps the markers that touch a routed net or a cell on one (25 on that
   database, against sign-off's 26), and the nets that they name are routed
   again in the next round, up to six.
4. Held wires as obstructions. Rounds of step 3 did not converge (run
   release-3, below), so one of release-3's markers was looked at alone: the
   router's checker, on a 7 um box around the corner-spacing marker between
   ``_000087_`` (routed) and ``_012718_`` (held) on M3, reports it with every
   net regular and reports nothing with ``_012718_`` held as special wiring.
   It does report it against obstructions drawn on the same shapes. The held
   shapes are therefore copied into obstructions on their layers, and each
   held net is made special only so that neither router routes it. The copies
   had also lacked the router's patches, the short ``RECT`` pieces of a DEF
   wire (182,051 in this block), which the wire path iterator skips. They
   gave the last three markers, all on M2, and are now read from a DEF that
   the route session writes for the purpose. A marker that the router leaves
   against obstructions names no held net, so the route session always saves
   its database and the check with every net regular decides what is routed
   again. On release-3's edit database the first session then left one
   router marker (an end-of-line keep-out against obstructions at
   30.02, 34.65 um) and the check found none around the 52 routed nets.

Run signoff-strict-1
--------------------

The first complete ECO database came from the method of step 2, built in the
working copy between commits c2945e4 and 657f9f5, and was signed off
with ``signoff run signoff/punakha_iwb_strict.toml -j 5``::

  SIGNOFF FAIL punakha_iwb_strict (not signed off): 25 passed; failed: frozen,
  routing, drc, lvs, record; not applicable: antenna, rebuilt, levels, faults

========================== ==============================================================
Check                      Finding
========================== ==============================================================
frozen                     ``frozen.except names that match no change: FILLER_*``. The
                           check counts no fill, so the exception was removed.
routing                    26 markers: corner spacing on M2, M3 and M5, end-of-line
                           keep-out and spacing on M2 at ``cfg_q[11]``, shorts on M2 at
                           ``req_wdata_q[11]``
lvs                        2 shorts: ``_070142_`` to the inside of ``req_wdata_q[11]``,
                           ``_000101_`` to ``net2790``
drc                        2 markers of M3.S.6 (corner to corner), at 85.64, 66.51 and
                           125.20, 79.23 um, beside the ``!STRICT`` wire
record                     runs/signoff.csv had no row for the configuration yet
========================== ==============================================================

Everything else passed, among it equivalence of the ECO netlist with the
patched RTL resynthesized, the 12 bench runs on both netlists (gatesim), the
crossings, setup and hold in all three modes at SS, TT and FF, slew, the clock
trees, power and IR drop, and the frozen goals. The own checks
``strict-floorplan``, ``strict-vt-share``, ``strict-scan`` (16 chains of 794 to
797 flops, longest hop 25.27 um), ``strict-scan-shift``,
``strict-hold-buffers``, ``strict-clock-tree``, the reset X simulation and the
gate-level BIST passed on the same database.

========================== ======================== ==========================
Figure                     release 1.1 (release-2)  signoff-strict-1
========================== ======================== ==========================
Setup SS / TT / FF (func)  +3.2 / +137.1 / +196.1   +3.2 / +135.4 / +196.6
Hold FF, func and shift    +3.0                     +3.0
Shift hold SS              +11.1                    +11.5
Shift setup SS             +363.1                   +363.5
Cells added                \-                       19 (15 of the edit, 4 hold)
Cells removed, moved,      \-                       0, 0, 0
resized
Nets rerouted              \-                       36
Power (TT)                 106.24 mW                106.24 mW
IR drop VDD                2.00%                    2.00%
Wire length                788,119 um               788,452 um
========================== ======================== ==========================

The repair sessions read the separately extracted SPEF. In func, the new
``ahb_hwdata[11]`` path read 2.0 ps of hold at FF, under the 3 ps margin, and
got one buffer, as bit 10 has one. In shift, three ``ahb_hrdata`` flops read
2.6 ps at their SE pins, on ``net2790`` that the edit had rerouted, and got one
each. No setup swap was needed. The ``req_wdata_q[11]`` to ``cfg_q[11]`` path
(design review E2) needed no buffer in shift, because ``cfg_q[11]`` is on
``cfg_q[10]``'s leaf.

Run release-3
-------------

``make signoff THREADS=12 RECORD=--record`` on a fresh clone of c7e71f3 in
an empty build folder built release 1.1 first. Its global route ran beside
an ECO experiment that ran the machine out of memory, the kernel stopped
the route, and ``make gds`` ran it again from its stamp. Every stage then
matched release-2: placement WNS -20.9 ps, 36,600 and 7,287 router markers
after the first two passes, routed WNS -54.69 ps, 198 Vt swaps to +3.22 ps
and +3.01 ps of hold on the flow's timer, and a ``final.def`` equal byte for
byte to release-2's. The clone was then brought forward, commit by commit, to
the ECO's scripts, which the stamps show leave release 1.1's stages current.
The sign-off tool's run on release 1.1 (``make signoff-tool THREADS=5
RECORD=--record``, 10:23 to 10:57, beside the ECO) gave::

  SIGNOFF PASS punakha_iwb: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

and left runs/signoff.csv unchanged. The 15 own checks of release 1.1 passed
beside it. These two parts of ``make signoff`` were started by hand, since the
ECO's part had to be resumed (below).

The ECO's edit ran at e4f9084, and its route needed seven sessions:

======= ============== =========================== ==============================
Session Nets routed    Router's markers, time      Checker's markers (nets named)
======= ============== =========================== ==============================
1       52             0, 473 s                    41 (55)
2       55             1, 598 s                    not run
3       2              0, 95 s                     5 (7)
4       7              1, 572 s                    not run
5       1              1, 243 s                    not run
6       1              1, 242 s                    not run, stage stopped
7       1              1, 277 s                    60 over all 96 nets
======= ============== =========================== ==============================

The 52 nets of the first session are the 30 that the edit touched and 22
whose wires ran over a new cell. From session 4 on, ``net9753`` kept one
marker of metal spacing to a VSS strap on M6 at 87.5, 41.7 um, which the
router never cleared. At e4f9084 the checker looked only at the last
session's nets, so after session 2 it saw 2 nets of the 55, and the sixth
session stopped the stage. Session 7 ran at 114f7cd by hand, on the sixth
session's database, with the rule that the last session keeps its markers,
and the checker then ran over all 96 nets routed in the stage: 60 markers,
42 of them corner spacing, mostly on M3 (35) and M4 (18). The list of routed
nets now grows over a stage's sessions (6de20a7), but the loop had not
converged on that database either: 30 long nets made 25 markers, and the 55
nets routed again for them made new ones with their own held neighbours.

The edit's stamp was then written by hand, and make went on from the func
repair. In func, the flow's timer on the separate extraction read setup
+4.01 ps and hold +2.48 ps at ``req_wdata_q[11]/D``, which got one buffer;
its route took two sessions, the checker finding 1 marker after the first and
none after the second. In shift, hold read +3.01 ps and nothing was added.
The final stage placed the fill back and wrote the database at 10:54. The
ECO's sign-off (``make signoff-strict THREADS=8 RECORD=--record``, 10:59 to
11:29) gave::

  SIGNOFF FAIL punakha_iwb_strict (not signed off): 26 passed; failed:
  routing, drc, electrical; not applicable: antenna, rebuilt, levels,
  faults, record

Frozen (goals passed) and LVS now pass. Routing found 42 corner-spacing
markers (35 on M3), DRC 2 of M2.S.6 and 5 of M3.S.6, and electrical one pin
over the slew limit, ``place13302/A`` at 0.379 ns at SS, on a placement
buffer net that the rounds routed again. All nine own checks passed on this
database (strict-floorplan to strict-gate-bist-fault).

.. image:: images/eco-strict-1.png
   :width: 100%

The picture is signoff-strict-1's final GDS (``scripts/gds_picture.py``). At
this scale it looks like release 1.1's: the 19 new cells and their wires lie
in the west end and along the north channel above the register files.

Run signoff-strict-2
--------------------

``make eco-strict THREADS=8`` rebuilt the ECO at abcd3e1 (step 4) in the
working build, from the same release 1.1 database, beside release-4's
placement and route. Every route session converged at once:

======= ============================ ============== ============= =============
Step    Held nets (obstructions)     Nets routed    Router        Check, every
                                                                  net regular
======= ============================ ============== ============= =============
edit    84,963 (4,468,719)           52             1 marker,     0 markers
                                                    632 s
func    85,010 (4,478,964)           6              0, 107 s      0
shift   85,013 (4,479,004)           6              0, 118 s      0
======= ============================ ============== ============= =============

In func the separate extraction read setup +3.13 ps and hold +1.45 ps at
``req_wdata_q[11]/D``, which got one buffer (hold +3.01 ps). In shift three
``ahb_hrdata`` flops read 2.5 to 2.7 ps at their SE pins and got one buffer
each, as in signoff-strict-1. That is 19 cells in all. ``eco/wire_diff.py``
between release 1.1's database and the ECO's found 41 existing nets with
other wires and 19 new nets. The stage took 51 minutes (edit with access
points 8, route 11, check 5, func 12, shift 8, final and GDS 4), at 8
threads with release-4's route beside it.

The four checks that had failed were run alone on this database, each with
its own ``--out``. Frozen and LVS passed, and drc, routing and electrical
each failed only on its stale row in signoff/pending::

  PASS  frozen       5 of 5 items passed, 183 s
  PASS  lvs          7 of 7 items passed, 232 s
  FAIL  drc          3 of 4 items passed, 1372 s
          fail pending/*: nothing fails under the pending row punakha_iwb_strict:drc: remove the row
  FAIL  electrical   19 of 20 items passed, 1386 s
          fail pending/*: nothing fails under the pending row punakha_iwb_strict:electrical: remove the row
  FAIL  routing      6 of 7 items passed, 545 s
          fail pending/*: nothing fails under the pending row punakha_iwb_strict:routing: remove the row

The three rows were then removed (d7179e3).

Run release-4
-------------

``make signoff THREADS=12 RECORD=--record`` ran on a fresh clone of abcd3e1
in an empty build folder, from 15:48. Release 1.1 reached GDS at 17:52, and
its ``final.def`` is byte for byte release-2's and release-3's. The ECO
followed from the same make, at 12 threads and alone on the machine, in 41
minutes:

====== ================== ============================================================
Step   Time (min)         Result
====== ================== ============================================================
edit   21                 15 cells; route of 52 nets in one session (556 s, 1 router
                          marker), the check with every net regular 0 markers
func   9                  setup +3.13 ps, hold +1.45 ps, 1 buffer to +3.01 ps; route
                          of 6 nets (90 s), check 0
shift  9                  hold +2.49 ps, 3 buffers to +3.01 ps; route of 6 nets
                          (101 s), check 0
final  5                  fill, netlist, DEF, SPEF and GDS
====== ================== ============================================================

The edit step is 5 minutes of editing and access points, 9.5 of route and 5
of check, against 50 minutes for release 1.1's full detailed route. The
ECO's wires differ from release 1.1's on 41 existing nets, and 19 nets are
new (``eco/wire_diff.py``). Before the sign-off the clone was brought to
d7179e3, which changes only this record and signoff/pending.

``make signoff`` then signed off both databases, each with its own checks
beside it (18:35 to 20:16)::

  SIGNOFF PASS punakha_iwb: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record
  SIGNOFF PASS punakha_iwb_strict: 29 passed; not applicable: antenna,
  rebuilt, levels, faults, record
  26 passed, 0 failed

The last line counts the two tool runs and the 24 own checks, 15 on release
1.1's database and 9 on the ECO's. The ECO's record was written to
runs/signoff.csv (setup 3.131 ps where signoff-strict-1 had 4.006, and wire
length 788,461 um).

========================== ======================== ==========================
Figure                     release 1.1 (release-4)  ECO (release-4)
========================== ======================== ==========================
Setup SS / TT / FF (func)  +3.2 / +137.1 / +196.1   +3.1 / +136.2 / +196.5
Hold FF, every mode        +3.0                     +3.0
Shift hold / setup SS      +11.1 / +363.1           +11.0 / +363.0
Cells added                \-                       19 (15 of the edit, 4 hold)
Cells removed, moved,      \-                       0, 0, 0
resized
Nets rerouted              \-                       60 (41 existing, 19 new)
Router and DRC markers     0, 0                     0, 0
Power (TT)                 106.24 mW                106.24 mW
IR drop VDD                2.00%                    2.00%
Clock skew SS              50.8 ps                  50.8 ps
Wire length                788,119 um               788,461 um
========================== ======================== ==========================

``make views-strict THREADS=2`` built the ECO's hand-off views in
build/views-strict from the sign-off run's parasitics while that run went on
(19:02 to 19:30). ``make check-views-strict`` first failed
``netlist_equiv``, because the ECO's report lists two inputs that end in
``final.odb`` (release 1.1's, for the frozen check, and the ECO's) and the
script took the name alone as the key. It now matches the input path that
ends the database's path (scripts/check_views.sh), and the second read-back,
with that script copied into the clone, gave ``VIEWS PASS: 25 checks``: 2,782
arcs of each corner within 0.57 ps of the flat block as signed off, and
func, shift and bist slack at SS as the sign-off run's within 1 ps.

.. image:: images/eco-strict-2.png
   :width: 100%

The picture is release-4's ECO GDS from x 0 to 60 um and y 30 to 62 um
(``scripts/gds_picture.py`` with a window), the west end where the two new
flops, their gates and the first ``!STRICT`` buffer stand, between the
register files (the empty columns under the power straps).

What is open
------------

* Runs signoff-strict-1 and release-3 failed routing, DRC and, in release-3,
  electrical, because the router did not check corner spacing and
  end-of-line rules against held special wiring and the held copies lacked
  the router's patches. Step 4 above removed both causes, and release-4
  passed every check.
* The ECO stage takes 41 minutes at 12 threads. The route of the edit's 52
  nets takes 9.5 of them, and the check with every net regular 5. Most of
  the rest is loading the block, writing a DEF for the patches, the access
  points and the two extractions.
* The detailed router's last marker in the edit's route (an end-of-line
  keep-out against obstructions) was not traced. The check with every net
  regular and the sign-off tool's routing check found none there.
* The drc check ran the kit's deck on 62 of the die's 306 windows, as for
  release 1.1.
