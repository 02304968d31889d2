A fanout bound of 32 in placement and repair
============================================

The routing-gap trace (runs/routing-gap.rst) found that most of the slack
lost after routing sits on placement's repair buffers with 48 to 111 loads,
which the detailed router lays out as combs on M2 and M3. Release 1.3 asks
for buffer trees built by cluster, with no data net over about 32 loads. The
flow now gives every stage that bound in its own SDC::

  set_max_fanout 32 [current_design]

in ``flow/constraints/flow.sdc``. Sign-off reads only the mode constraints
(``func.sdc``, ``shift.sdc``, ``bist.sdc``), so its electrical check and
limits are unchanged. Synthesis takes only the clock period from
``flow.sdc``, but the Makefile stamps the file into synthesis and every
stage, so the change rebuilds from synthesis.

How OpenROAD takes the bound
----------------------------

In OpenROAD 26Q2 the bound reaches three steps:

- ``global_placement -timing_driven`` runs ``repair_design`` and then
  rebuffers every net at each of its two reweights. Both read the SDC's
  bound. Without it the rebuffer is what makes the large nets: it removed
  9,259 buffers and inserted 3,794 in the first reweight, and its
  ``place*`` buffers drive up to 111 loads. With the bound it removed 9,745
  and inserted 5,147, and no net it built has more than 32 loads.
- ``repair_design`` in ``place.tcl`` and at global route counts fanout as a
  violation (``RSZ-0035``). After the rebuffer it had none left to fix.
- ``repair_timing`` at the clock tree inserted 6 buffers and left no net
  over 32 (``cts.odb``). Global route's ``repair_design`` would catch any
  that it made.

The rebuffer builds its trees by location. The median box around the loads
of a buffer net of 17 to 32 loads shrinks from 26.4 to 19.1 um, and the
deepest tree falls from 81 levels to 11. The 81-level tree is ``scan_en``
in today's flow, which ``repair_design`` strings along its Steiner tree as a
chain of ``load_slew`` buffers, as it did in place-1 (runs/README.rst). With
the bound the rebuffer rebuilds it as a tree.

Nets that the bound leaves alone, or that it must not break:

================ ============================================================
Net              Treatment
================ ============================================================
clocks           Ideal until the tree. Repair and the rebuffer skip clock
                 nets, and the tree builder's leaves take 20 sinks
                 (``clock_cluster_size``), under the bound.
``scan_en``      A data net in the flow SDC (5,425 ps bound, hold kept), so
                 it is buffered like any other. 13,246 pins in 525 nets, at
                 most 32 loads each, 11 levels deep.
``test_mode``    Held at 0 by case analysis, so repair skips it. The stage's
                 own buffer still splits its one wire (5 pins in all).
``rst_n``        Reaches only the synchronizer (3 pins). The core's reset
                 leaves the synchronizer through logic.
``ahb_hresetn``  Used directly as a synchronous reset. 47 pins in 7 nets of
                 at most 10 loads, as before.
``trst_n``       21 loads behind its port buffer, as before.
tie cells        One cell for each load, as before.
scan chains      Each scan input is a net of one load, and ``stitch.tcl``
                 orders the chains after global placement as before.
================ ============================================================

How it was measured
-------------------

Both runs start from release-2's ``scan.odb`` (release 1.1's netlist and
floorplan) with the full placement effort, on 3 threads, in scratch build
folders. Run place-9 is today's stage, and its ``place.odb`` came out byte
for byte the same as release-2's, which was placed on 12 threads. So
release-2's own clock tree and global route databases are the baseline from
there on. Run place-10 adds the bound, and cts-7 and grt-8 carry it on with
the stage scripts as they are. The fanout figures are from
``scripts/fanout_report.py``, which also gives the global-route guide length
by layer and by fanout band::

  DB=build/pd/place.odb openroad -exit -no_init -python scripts/fanout_report.py

Results
-------

Placement, each run's own stage report, timing at SS:

=========================================== =============== ===============
Figure                                      place-9         place-10
                                            (today)         (bound)
=========================================== =============== ===============
Largest fanout of a data net                119             32
Nets over 32 loads                          566             0
Of these, from placement's buffers              558             0
Of these, from a register file pin              7               0
Nets of 17 to 32 loads                      1,078           2,096
Median load box of a buffer net, 17 to 32   26.4 um         19.1 um
Deepest buffer tree (``scan_en``)           81 levels       11 levels
Buffers outside the clocks                  7,668           8,121
Their area                                  928 um2         808 um2
Inverters (unchanged)                       4,564           4,564
Timing-driven area (``GPL-1013``)           +3.03%          +2.07%
Design area, utilization                    14,780 um2, 55% 14,660 um2, 54%
Routing overflow (``GPL-0041``)             184.7           235.3
WNS / TNS                                   -20.9 / -224.4  -63.0 / -3,777.8
                                            ps              ps
Endpoints under 0 ps                        18              254
Worst hold                                  -0.44 ps        -0.33 ps
Run time, 3 threads                         16 min 15 s     15 min 2 s
=========================================== =============== ===============

The timing picture at placement changes, but only in one family of
paths. Of the 254 endpoints under 0 ps, 244 are ``axi_wdata`` and 9
``axi_wstrb``, all behind ``u_axi.w_pointer_q[0]``, the select of the
output stage's four slots. Today it drives 102 loads through
``place13124`` at 100 ps. With the bound the same select passes five buffer
levels::

  place14811/Y (BUFx5)   3 loads   50.6 ps
  place14761/Y (BUFx10) 15 loads   40.4 ps
  place14743/Y (BUFx6f) 28 loads  106.1 ps
  place14732/Y (BUFx2)  18 loads   78.2 ps
  place14731/Y (BUFx2)  16 loads   67.4 ps
  -62.96 slack (VIOLATED) at axi_wdata[193]

The clock tree stage's repair closes it with 6 buffers and 131 resized
cells:

=========================================== =============== ===============
Figure                                      release-2       cts-7
=========================================== =============== ===============
Setup before repair                         -61.4 ps,       -80.3 ps,
                                            48 endpoints    473 endpoints
Setup repair                                4 buffers,      6 buffers,
                                            15 resized      131 resized
Hold buffers, func                          4,203           4,202
Hold buffers, shift (``cts_shift``)         97              315
Delay cells of the leaf balance             1,812           2,443
Latest clk leaf                             395.7 ps        418.9 ps
WNS / worst hold after repair               +10.3 / +7.5 ps +10.4 / +8.1 ps
Design area                                 15,508 um2      15,435 um2
=========================================== =============== ===============

The tree itself changed more than expected. Its latest leaf is 23 ps later
and it needs 631 more delay cells, and the shift hold repair in
``cts_shift`` took 315 buffers instead of 97. Only one placement of each
kind was run, so this was not separated from the placement's own spread.

The global route of grt-8 ended in overflow::

  M2  467563  251482  53.79%  1 / 0 / 2
  M4  716353  347109  48.46%  1 / 0 / 2
  M6  563702  214850  38.11%  1 / 0 / 4
  Total 3825169 1362962 35.63% 3 / 0 / 8
  [ERROR GRT-0116] Global routing finished with congestion.

All 8 edges are one track over, on one gcell column at x = 85 um, y = 61 to
73 um. That is the band between the data macros and the lookup which
``grt.tcl`` already keeps less capacity back for. Release-2's route came
out clean there after 26 of its 50 congestion iterations. The bound adds
453 signal nets and 1.0% of wire (963,679 um against 954,545 um), and the
placement's own overflow estimate reads 27% higher.

To read the timing anyway, run grt-9 took ``cts_shift.odb`` through a copy
of ``grt.tcl`` whose three ``global_route`` calls add ``-allow_congestion``,
and nothing else. The flow does not use that copy. Its first route gave the
same 8 edges over, and the stage's timing before repair read far worse than
release-2's:

=========================================== =============== ===============
Figure                                      release-2       grt-9
=========================================== =============== ===============
Edges over after the first route            0               8
Total wire                                  954,545 um      963,679 um
Setup / hold before repair                  -46.6 / +0.7 ps -214.7 / -43.5
                                                            ps
=========================================== =============== ===============

The worst paths before repair were not reported, so it is not known whether
the loss sits on nets detoured around the overflow, on the clock nets (hold
moved by 44 ps too), or on the bounded trees. The stage's ``repair_design``
then ran for over 30 minutes on 3 threads without finishing, and the run was
stopped there. So grt-9 gives no WNS after repair and no guide lengths by
layer.

So the bound does what it was meant to do up to the clock tree, at less
buffer area, but on release 1.1's floorplan it cannot be adopted alone. The
flow stops at global route, one track short at x = 85 um. A second
placement with the bound, or the band's capacity taken up together with the
layer range for long nets, would show whether the overflow belongs to the
bound. Only a routed run can show whether the gap closes.

What was not checked
--------------------

- The bound was not taken through a passing global route, detailed route or
  routed extraction, so whether it closes any of the gap between global
  route and routing is not known, although that gap is why the bound was
  added.
- Hold at FF and timing in the bist and shift modes were read only as far as
  the stages repair them. Sign-off was not run.
- One placement of each kind. Neither the tree's delay cells nor the
  overflow at x = 85 um was traced to the bound rather than to the
  placement moving.
- Release-2's clock tree and global route ran on 12 threads, so their run
  times cannot be set against cts-7's (14 min 36 s) or grt-8's (38 min to
  the overflow).
- CI's placement effort (``PLACE_EFFORT=ci``), where only ``repair_design``
  applies the bound, was not run.
- The scan rules of ``scripts/check_scan.tcl`` pass on place-10's database
  (16 chains, longest hop 24.46 um, every SE on ``scan_en``). The clock tree
  checks were not run on cts-7.
- For release-2's global route the M2 and M3 share of the guides was read
  (``fanout_report.py`` on its ``grt.odb``): 50% for nets of up to 8 loads,
  and 76% to 79% for every band above 16 loads. The same figure for the
  bound is missing, since grt-9 did not finish.
