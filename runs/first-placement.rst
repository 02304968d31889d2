First placement of the full RTL
===============================

The full RTL went through ``make place``: ORFS synthesis, then the floorplan,
power grid, scan swap and placement scripts in ``flow/scripts``. Timing is at
SS (0.63 V, 100 C) with 5% OCV, 10% on the register files, 35 ps of setup
uncertainty on ``clk``, scan flops and clock gates in place, and ideal clocks,
because no tree is built yet. Parasitics are the placement estimate.

Results
-------

===================================== ===================================
Figure                                Value
===================================== ===================================
Die                                   333.72 x 83.43 um (4:1)
Utilization (cells, taps, macros)     53.6% of 26,946 um2
Standard cells                        77,403, with taps and port buffers
Design area                           14,443 um2
Scan flops                            12,498 (three reset synchronizer flops kept plain)
SLVT share                            4.3% (LVT 33.3%, RVT 62.4%)
WNS / TNS, func                       -17.4 ps / -139.2 ps
WNS / TNS, bist                       -17.4 ps / -139.2 ps
WNS, shift                            +1,456 ps
Worst hold (ideal clocks)             +11.7 ps
Placement routing overflow estimate   122.8 (``GPL-0041``)
===================================== ===================================

The specification's target for this stage is a WNS no worse than -59 ps, so
the placement meets it. The tree, the clock-path derate between macros and
flops, and routing will take most of the margin that is left.

Worst paths in func
-------------------

Two placements of the same netlist, before and after the power grid's via
pitch changed, gave the figures below. Placement moves the order of the
worst few paths, so both are shown.

============================================== ========= ========= =====================================
Path                                           First     Final     Cause
============================================== ========= ========= =====================================
``u_regs.cfg_hold`` to ``u_sched.grant_*``      -8.6 ps   -17.4 ps  the hold flag starts at the west end,
                                                                    is buffered along the row, then gates
                                                                    the round-robin pick over 128 entries
``pcie_wr_sop`` to ``u_ingress.pcie_wr_ready``  -20.7 ps  -11.5 ps  470 ps outside, then about 12 levels
                                                                    of the spill and ready decision
``axi_bvalid`` to ``u_axi.outstanding``         -19.1 ps  met       590 ps outside, then about 12 levels
                                                                    through the response count
``u_store.free_entry_q`` to ``alloc_entry``     -2.9 ps   met       the freed entry fans out to 98 loads
                                                                    before the next-free search
``u_axi.w_pointer_q`` to ``axi_wdata[337]``     -1.1 ps   met       the slot read pointer drives 576 mux
                                                                    bits, then 590 ps outside
Lookup, ``u_way1`` to ``u_lookup.epoch_q[3]``   +47.8 ps  +38.2 ps  macro read (240 ps with derate), tag
                                                                    compare, way select, epoch decision
Lookup, ``u_way1`` to ``u_lookup.ws_alloc``     +78.8 ps  +73.7 ps  the same, into the outcome register
============================================== ========= ========= =====================================

Changes that would fix them belong to the RTL. The PCIe ready and the AXI
outstanding flag should be computed from registered inputs (a skid register on
the beat, a registered ``bvalid``), so that an input port reaches one flop
through a gate or two. ``cfg_hold`` should be registered again inside the
scheduler, or folded into the registered pick vector a cycle early. The free
entry should be registered once more next to the allocator, or decoded to a
one-hot vector in the issuing flop. The AXI read pointer can be duplicated, one
copy for each data macro column, since each copy then drives 72 bits.

What failed on the way
----------------------

The first placement with the scan enable free took the design to -3,135 ps.
``repair_design`` had strung the 12,504 loads of ``scan_en`` on a chain of
about 60 ``BUFx16f`` (4.2 ns), against the core period, where the flow SDC had
given it a PCIe-like budget. ``repair_design -buffer_gain`` built no better
tree and added 17% of area. The flow SDC now bounds ``scan_en`` by the shift
mode's own figure (5,425 ps, from 10 ns less the tester's 4.5 ns and 75 ps of
uncertainty). The chain stays, within that bound, and a proper tree for the
enable remains open for the clock tree stage.

Not checked yet: clock tree, hold at the fast corner, routing, IR drop,
scan stitching.

Layout
------

.. image:: images/placed.png
   :width: 100%

Cells are coloured by unit, drawn by ``scripts/placement_dump.tcl`` and
``scripts/layout_picture.py`` from ``build/pd/place.odb`` of place-3. The
store (green) settles over data macros 0 to 3 and the lookup (red) over the
ways and the east half, the ingress (blue) along the north edge and the AXI
master (purple) along the south edge. Grey marks gates whose names carry no
unit.

Report excerpt
--------------

The lookup path (review finding R12) at SS in func, place-3, from
``build/pd/logs/paths_func.log``::

  Startpoint: u_lookup.u_way1.u_macro
  Endpoint: u_lookup.epoch_q[3]$_SDFFE_PN0P_
      27   37.1   23.2  239.8  239.8 ^ u_lookup.u_way1.u_macro/rdata_out[36] (fakeregfile_64x64)
      24   21.0  133.2  114.4  354.2 ^ place13239/Y (BUFx2_ASAP7_75t_L)
  ...
                  14.2    0.0 1079.7 v u_lookup.epoch_q[3]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                        -35.0 1141.0   clock uncertainty
                        -23.1 1117.9   library setup time
                                38.2   slack (MET)

The macro output's first buffer drives 24 loads at a 133 ps slew, and 114 ps
goes there alone. Splitting the tag bits' fanout per way before the compare
is the first thing to try when the tree takes this margin.
