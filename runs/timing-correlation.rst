Timing at global route against sign-off
=======================================

In run signoff-1 the global-route stage read a setup WNS of +10.3 ps at SS in
func, and the sign-off tool read -45.2 ps in func and bist on the routed and
extracted block. Both fail on the scheduler's grant path
(``u_sched.grant_valid`` to ``grant_epoch_q``, about 26 levels). We timed that
path and every endpoint within 150 ps of failing on the databases of run
signoff-1, in several ways, to find where the 55 ps go. The flow's global-route
stage now takes its layer RC from a fit to the block's own extraction, and its
setup repair has a wider margin.

Same timer, same result
-----------------------

The flow's own extraction (``final.spef``) is the sign-off tool's SPEF, byte
for byte apart from the date. The tool sets 17.2 ohm on V1 to V3, 11.8 on V4
and V5, 8.2 on V6 and V7 and 6.3 on V8 before it extracts. These are the
platform's ``setRC.tcl`` values, which every stage's ``load_stage`` sets in the
database, so the flow's extraction has them too.

The 5% OCV derates are in ``flow/constraints/clocks.tcl``, which the flow SDC
and the mode SDCs both read, and clock reconvergence pessimism removal is on
in the flow's timing (``sta::crpr_enabled`` is 1). Setup uncertainty is 35 ps
in both. With the extracted SPEF read into the flow's own setup (both corners,
``flow.sdc``, propagated clocks), ``final.odb`` reads exactly what the
sign-off tool reads:

================================================ =========== ================
Timing of final.odb, SS, func                    WNS (ps)    Endpoints < 0
================================================ =========== ================
sign-off tool (run signoff-1)                    -45.2       122
SS views only, ``func.sdc``, SPEF around the SDC -45.15      122
flow setup, ``flow.sdc``, both corners           -45.15      122
flow setup, derates removed                      +17.8       0
================================================ =========== ================

The derates cost 63 ps on this path, but the flow applies them as sign-off
does, so no derate belongs in a flow-only file. The whole gap is in the
parasitics.

The grant path, component by component
--------------------------------------

Each row times the path through the pins of the sign-off tool's worst path
(``report_checks -through`` each of its 26 cell outputs). The global-route rows
come from ``grt.odb`` routed again globally in one run (the stage's layer
settings and ``-resistance_aware``) and ``estimate_parasitics
-global_routing``. Times are in ps. Setup is the library setup time, and
uncertainty is 35 ps in every row.

============================== ======= ====== ====== ======= ===== ===== ======
Parasitics                     Launch  Data   Data   Capture CRPR  Setup Slack
                               clock   cells  wires  clock
============================== ======= ====== ====== ======= ===== ===== ======
global route, setRC            347.5   1040.9 49.6   291.3   31.5  20.2  +5.5
global route, fitted layer RC  364.1   1054.9 48.4   305.5   32.7  21.4  -9.6
extracted, cuts at 0 ohm       325.6   1080.6 33.7   269.3   29.4  23.5  -23.8
extracted (sign-off)           343.3   1075.8 53.9   279.8   30.3  23.3  -45.2
============================== ======= ====== ====== ======= ===== ===== ======

From the setRC row to sign-off the path loses 50.7 ps:

=================================================== ==========
Component                                           ps
=================================================== ==========
data cells slower (more load on the path's nets)    34.9
capture clock earlier                               11.5
data wires slower                                   4.3
setup time (slower data slew)                       3.1
less CRPR                                           1.2
launch clock earlier                                -4.2
=================================================== ==========

The clock network costs the path 33.2 ps at sign-off (launch minus capture
minus CRPR) against 24.7 ps at global route, so 8.5 ps of the gap is in the
tree. Launch and capture share the tree down to ``clkbuf_3_0_0_clk_regs``,
and CRPR returns 30.3 ps of the derate on that shared part.

Cut resistance costs the path 21.4 ps at sign-off (the two extracted rows):
17.7 ps of launch clock, 20.2 ps of data wires, less 10.5 ps that it also
delays the capture clock and 4.8 ps of faster cells. At global route the same
cut values cost only 8.6 ps of WNS (-16.7 against -8.1 ps with them at 0),
since the detailed router puts more cuts on each net. The 26 nets of the path
have 602 cuts in the routed block and 371 in the global route.

The path's nets are not detoured. They are 575 um long in the global route
and 506 um in the routed block, yet their extracted capacitance is 105.1 fF
against the global route's 89.2 fF. Extraction gives M4, M6 and M7 more
capacitance per um than ``setRC.tcl``, and 69% of the path's wire is on M6
and M7.

Layer RC fitted to the extraction
---------------------------------

``scripts/fit_layer_rc.py`` reads the routed DEF, the extracted SPEF and a
second extraction with every cut layer at 0 ohm, and fits each layer's
resistance and capacitance per um by least squares over the 41,767 signal
nets of 1 um or more (a term per cut and a constant take up via and pin
capacitance). Its output is ``flow/scripts/layer_rc.tcl``, which the
global-route stage sources after ``load_stage``.

======= ================ ================ ================= =================
Layer   setRC R (ohm/um) fitted R         setRC C (fF/um)   fitted C
======= ================ ================ ================= =================
M2      46.2             32.3 (-30%)      0.185             0.165 (-11%)
M3      36.3             32.9 (-9%)       0.154             0.155 (+1%)
M4      20.3             18.2 (-10%)      0.189             0.207 (+9%)
M5      19.3             19.3             0.172             0.169 (-1%)
M6      11.9             12.2 (+2%)       0.176             0.197 (+12%)
M7      12.5             13.8 (+10%)      0.147             0.189 (+29%)
======= ================ ================ ================= =================

Over the whole block the global route's own lengths are 23% longer than the
routed ones (884,377 um against 717,384 um), mostly on short nets, where the
global route gives 0.5 fF or less twice the extracted capacitance. That hides
the low per-um values in the block's totals (140.4 pF estimated, 130.5 pF
extracted) and shows only on long nets, which are the ones that set the
critical paths.

Endpoints
---------

For each endpoint that fails at sign-off, the difference between its slack at
global route and its sign-off slack, grouped by register (ps):

========================== ===== ============ ============ ================
Endpoints                  Count setRC        fitted       fitted, cuts x2
========================== ===== ============ ============ ================
``u_lookup.way_valid_q``   94    51.1         45.4         31.2
``u_store.head_vec``       12    49.0         42.1         24.1
``u_sched.grant_entry``    6     22.9         0.5          -12.2
``u_sched.grant_epoch_q``  4     30.3         0.4          -9.9
``u_lookup.epoch_q``       4     5.0          -5.1         -17.4
``u_sched.grant_strict_q`` 1     30.5         10.6         -0.6
``u_lookup.slot_data_q``   1     37.4         55.5         42.3
all 122, mean (median)           47.0 (47.8)  39.6 (42.4)  25.2 (27.2)
WNS (sign-off -45.2)             -16.7        -45.0        -55.8
========================== ===== ============ ============ ================

With the fitted values the grant endpoints, which set the WNS at sign-off,
read within 11 ps of it, and the WNS is predicted within 0.2 ps. The lookup
and store endpoints stay about 45 ps optimistic. Their worst paths run
through small cells on long nets that the detailed router lengthened. The
net of ``_121177_`` (``AND3x1``, on the path to ``way_valid_q[166]``) has
11.1 fF and 1.1 kohm in the global route and 19.8 fF and 2.7 kohm in the
routed block, and its driver's slew reaches 323 ps at sign-off. On the worst
path to that register the data wires take 108 ps at sign-off against 59 ps at global route.
Doubling the cut resistance, alone or with 10% more capacitance on every
layer, brings these endpoints closer, but makes the grant endpoints read 12 to
43 ps pessimistic, and neither was kept. A setup margin of 40 ps at global route covers the
median of these endpoints, so ``flow/scripts/grt.tcl`` now repairs to 40 ps
at that stage. The clock tree stage keeps its 10 ps.

Settings
--------

================================ =================================== ===============
Setting                          Where                               Value
================================ =================================== ===============
layer R and C, M2 to M7          ``flow/scripts/layer_rc.tcl``,      table above
                                 sourced by the global-route stage
cut resistance                   unchanged (``setRC.tcl``, as        17.2 to 6.3 ohm
                                 sign-off)
setup margin at global route     ``grt_setup_margin`` in             40 ps
                                 ``flow/scripts/grt.tcl``
setup and hold margins, tree     ``flow/settings.tcl``               10 ps, unchanged
OCV derates, CRPR                shared SDC, timer default           unchanged
================================ =================================== ===============

``flow/settings.tcl`` is untouched, since every stage reads it. The new file
is a prerequisite of ``grt.odb`` in the Makefile only.

What is not checked
-------------------

* Global routing ``grt.odb`` again in one run read -16.7 ps, where the
  stage itself read +10.3 ps on the same database in run signoff-1. That
  run skipped ``pin_access`` (45 CPU minutes) and routed the whole
  netlist at once, where the stage routes again only what repair touched.
  The 27 ps between the two is not explained, so what the stage itself will
  read with the fitted values is not measured.
* The 40 ps margin was not run through ``repair_timing``. Its cost in area,
  buffers and stage time is unknown, and the grant path may not reach it
  without an RTL change.
* The fit comes from one routed database. It holds for this block's density
  and layer use, and a changed floorplan needs a new fit.
* The clock tree stage still times with the placement estimate
  (``set_wire_rc``), which read +56.6 ps on ``grt.odb``.
* Only setup at SS in func was compared. bist reads the same at sign-off.
  Hold and the FF corner were not.
