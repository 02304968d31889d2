Punakha-IWB integration notes
=============================

Punakha-IWB sits between the PCIe controller's transaction layer on its north
edge and one port of the AXI memory fabric on its south edge. Its AHB-Lite
slave, TAP and scan pins are on the west edge. The block is 333.72 by
83.43 um, with its 14 register files in one row across the middle. These notes
give what the chip must provide around the block and what it may assume. The
ports themselves are specified in the interface document.

Outline and pins
----------------

.. image:: images/pin_map.png
   :width: 100%

The picture was drawn by ``scripts/pin_dump.tcl`` and ``scripts/pin_map.py``,
the steps of ``make pin-map``, from the floorplan database of run signoff-1. Pins
are drawn as 3 um ticks so that they show at this scale. Pin places and the
outline are the same today. Since that run each pin has become one track
wide along its layer, 0.024 by 0.5 um on M5 at the north and south edges and
0.5 by 0.024 um on M4 at the west edge.

=========================== ====== ===== ===== ===================================
Pins                        Edge   Layer Count Span along the edge (um)
=========================== ====== ===== ===== ===================================
PCIe data and byte enables  north  M5    576   x 8.65 to 332.51, by byte lane
PCIe address and control    north  M5    69    x 104.51 to 239.82
``clk``, ``rst_n``          north  M5    2     x 166.38 and 167.34
AXI data and strobes        south  M5    576   x 8.65 to 332.51, by byte lane
AXI address and control     south  M5    102   x 104.22 to 240.20
AHB-Lite, with ``hclk``     west   M4    88    y 26.36 to 82.04
TAP, with ``tck``           west   M4    5     y 23.15 to 25.74
Scan and ``test_mode``      west   M4    34    y 1.40 to 22.52
=========================== ====== ===== ===== ===================================

Byte lane k of ``pcie_wr_data`` and ``axi_wdata`` (bits 8k+7 to 8k) lies with
its enable or strobe bit over or under data register file k/8, rounded down,
so bytes 0 to 31 are at the west end and bytes 32 to 63 at the east end. The
PCIe controller and the fabric port should order their data pins the same way
and face the block along its whole width, because the data never crosses the
block's length.

Clocks
------

============= ========================== ========================= ======================
Pin           Functional mode (func)     BIST mode (bist)          Scan shift and capture
============= ========================== ========================= ======================
``clk``       Core clock, 1.176 ns       Core clock, 1.176 ns      Tester clock, 10 ns
``hclk``      AHB fabric clock, 2.5 ns   AHB fabric clock, 2.5 ns  Tester clock, 10 ns
``tck``       Chip TAP clock, 20 ns      Chip TAP clock, 20 ns     Tester clock, 10 ns
``test_mode`` 0                          0                         1
``scan_en``   0                          0                         1 in shift, 0 in capture
============= ========================== ========================= ======================

In func and bist the three clocks are asynchronous to each other and may have
any phase, at no more than the frequencies above. While ``ahb_hresetn`` is in
use, ``clk`` must run at least as fast as ``hclk``. The PCIe controller and the
fabric port run on ``clk`` itself, since their ports are timed against it with
no crossing inside the block. The bist mode is the same block with its BIST
running on ``clk``, and it needs ``hclk`` or ``tck`` only to start and read
the run. ``tck`` may be stopped whenever the TAP is not in use.

In scan shift the chip must drive ``clk``, ``hclk`` and ``tck`` from one
10 ns tester clock, in phase at the block's pins, because a chain passes
from one domain to another. The shift constraints take the three pins as one
clock, so any skew that the chip adds between them comes out of the 8 ps of
hold uncertainty. Capture runs at the same 10 ns and is timed in the same
mode, since its constraints leave ``scan_en`` free. No at-speed capture is
timed.

The block's timing reserves the setup uncertainty below for the chip's
jitter, and 8 ps of hold uncertainty on every clock. The specification bounds
the insertion delay of each of the block's clock trees at 450 ps.

======== =================== ==============
Clock    Setup in func, bist Setup in shift
======== =================== ==============
``clk``  35 ps               75 ps
``hclk`` 75 ps               75 ps
``tck``  75 ps               75 ps
======== =================== ==============

Resets
------

All three resets are active low, and each acts on its own domain only, so they
may be released in any order. At start-up the bench releases ``rst_n`` first,
then ``ahb_hresetn`` at the next ``hclk`` edge, then ``trst_n``.

=============== ======================== ========================== ============================
Reset           Assertion                Release                    Clock while asserted
=============== ======================== ========================== ============================
``rst_n``       Any time                 Any time                   ``clk`` must run
``ahb_hresetn`` In step with ``hclk``    In step with ``hclk``      ``hclk`` must run
``trst_n``      Any time                 With ``tap_tms`` high or   None
                                         ``tck`` stopped
=============== ======================== ========================== ============================

``rst_n`` passes through three flops on ``clk`` (``iwb_reset_sync``), at
assertion and at release, and the core flops reset synchronously, so ``clk``
must run while ``rst_n`` is low. The core is in reset from the third ``clk``
edge after ``rst_n`` is sampled low until the third edge after it is sampled
high. The bench holds it low for 12 cycles at start-up and 25 in mid-traffic.
``rst_n`` is also the reset of the AXI link. The fabric port that the block
drives must be held in reset by the same ``rst_n``, because AXI has one reset
for both ends of a link. A fabric port that stayed out of reset could pair the
block's next data with an address it took before the reset.

``ahb_hresetn`` must be asserted and released in step with ``hclk``, as AMBA
requires, since the block uses it directly as a synchronous reset. The first
transfer after the release is taken, and the block delays its request to the
core by four ``hclk`` cycles, which only lengthens that transfer's wait.

``trst_n`` clears the TAP controller, the instruction register and the TAP's
BIST request asynchronously, with ``tck`` running or stopped. In func and bist
it is not timed against ``tck``. The controller stays in Test-Logic-Reset at
the release as long as ``tap_tms`` is high or ``tck`` is stopped.

A reset of one domain alone has these effects at the ports:

=============== ============================================ ===============================================
Reset alone     At its own ports                             At the other ports
=============== ============================================ ===============================================
``rst_n``       ``pcie_wr_ready`` low from one cycle before  An AHB transfer waits with ``ahb_hreadyout``
                the core reset until after its release, and  low until the core is released, then is
                beats dropped until the next ``sop``.        performed as if made at the release, so a
                ``axi_awvalid`` and ``axi_wvalid`` low       ``CFG`` write takes effect and a counter may
                within two cycles of ``rst_n`` falling,      already count traffic taken since. A TAP BIST
                ``axi_bready`` low. Lines held are lost.     request is served after the release. A TAP
                                                             capture of ``BIST_STATUS`` reads 0 until the
                                                             next run is done.
``ahb_hresetn`` ``ahb_hreadyout`` high, ``ahb_hrdata`` 0. A  None. The registers are in the core domain and
                transfer cut off may or may not have taken   keep their values.
                effect.
``trst_n``      Test-Logic-Reset, instruction ``IDCODE``,    None. A BIST run in progress completes, and its
                ``tap_tdo`` 0, BIST request withdrawn. A     result can be read from AHB.
                request withdrawn before its run starts may
                or may not be run.
=============== ============================================ ===============================================

In ``test_mode`` the synchronizer is bypassed, and ``rst_n`` drives the core
reset directly as a tester input timed like every other shift pin.

Port timing
-----------

The budgets below are the time outside the block: from the neighbour's clock
edge to the block's input pin, and from the block's output pin to the
neighbour's capturing edge. They count from the mean arrival of the clock at
the block's own registers, so the chip balances its clock tree to the block's
insertion delay, which the Liberty views carry. The constraints assume no
minimum delay outside (``-min 0``), a ``BUFx4_ASAP7_75t_R`` driving every input
and 5 fF on every output.

From release 1.3 the ``clk`` tree starts with a trunk of the block's own
(``doc/specification.rst``), and all three clocks reach the block's port
registers earlier than in releases 1.1 and 1.2. From release 1.4 the core
clock passes the block's clock gates (192 of them, specification section
Clock gating) and the leaf trees below them, and all three clocks reach the
port registers later again, since the ``hclk`` and ``tck`` trees follow
``clk``'s mean arrival so that shift hold between the trees keeps its margin.
The budgets are unchanged, but a chip tree balanced to an earlier release's
views must be balanced again to the current release's. The sign-off tool's
mean arrival at the port registers, in func:

========= =========== =========== =========== =========== =========== ===========
Clock     SS (ps),    SS (ps),    TT (ps),    TT (ps),    FF (ps),    FF (ps),
          1.1 to 1.3  1.6         1.1 to 1.3  1.6         1.1 to 1.3  1.6
========= =========== =========== =========== =========== =========== ===========
``clk``   347.2 to    378.8       257.5 to    282.8       208.1 to    229.3
          302.0                   227.7                   186.2
``hclk``  370.1 to    399.0       267.0 to    288.5       207.1 to    223.9
          330.9                   239.0                   185.5
``tck``   363.1 to    400.8       262.4 to    289.1       203.6 to    223.6
          338.3                   244.7                   190.1
========= =========== =========== =========== =========== =========== ===========

Release 1.1's figures are from run release-2, release 1.3's from run
release-8 and release 1.6's from run release-16 (its ``clock_arrival``
figures). The ``clk`` registers on port paths lie within 33.8 ps of their
mean at FF and 30.7 ps at SS in release-16 (30.9 ps at SS in release-8),
against a limit of 58.8 ps.

===================== ========================================= ========= =========== ===========
Interface             Ports                                     Clock     In (ps)     Out (ps)
===================== ========================================= ========= =========== ===========
PCIe write stream     ``pcie_wr_*`` in, ``pcie_wr_ready`` out   ``clk``   470         500
AXI4 write master     ``axi_*``                                 ``clk``   590         590
AHB-Lite              ``ahb_*``, ``ahb_hresetn`` included       ``hclk``  1,250       1,250
TAP                   ``tap_tms``, ``tap_tdi``, ``tap_tdo``     ``tck``   10,000      10,000
Scan, outside shift   ``scan_in``, ``scan_out``                 ``clk``   590         590
Every pin, in shift   all but the clocks and ``test_mode``      own clock 4,500       4,500
===================== ========================================= ========= =========== ===========

In shift every pin counts against the clock of the registers behind it (the
AHB pins against ``hclk``, the TAP pins and ``trst_n`` against ``tck``, and
the rest against ``clk``), which are one tester clock there.

The remaining inputs carry no budget in func and bist. ``rst_n`` and
``trst_n`` are asynchronous, and inside the block each reaches its first flop
within one core period. ``test_mode`` is static and ``scan_en`` is held at 0.

``axi_awready`` and ``axi_wready`` act inside the block in the same cycle, so
the fabric's router must drive them from a register or within the 590 ps
budget.

Every AHB transfer to the block waits for a handshake with the core clock, so
``ahb_hreadyout`` stays low for 4 to 8 ``hclk`` cycles per access at the rated
clocks (run ahb-waits-1, ``make ahb-waits``). A write to ``CFG`` waits longer,
until the block has no write outstanding on the fabric, and a transfer made
while ``rst_n`` holds the core in reset waits until the core is released. The
AHB interconnect must allow wait states of these lengths.

Write ordering in the fabric
----------------------------

Every write leaves the block with the same AXI ID, taken from ``CFG.AXI_ID``.
The block relies on the AXI rule for one ID, so the fabric must keep the block's
writes in order all the way to memory and return their responses in issue
order. The block carries PCIe posted-write ordering to the port in its AW order,
and a fabric that reorders same-ID writes breaks that ordering. The block does
not check ``axi_bid`` and frees its entries in response order, so a response
returned out of order frees the wrong line's entry.

``axi_awuser[16:0]`` carries the relaxed-ordering flag in bit 16 and the
requester ID in bits 15:0. The fabric may pass them on or ignore them.

Power and bumps
---------------

The block's power mesh covers the die on M8 and M9. The M9 straps are 1.6 um
wide and alternate between VDD and VSS, 60 of each rail, every 5.556 um per
rail. The block expects the chip's bumps below, and its straps lie under them
(within 24 nm at the east end).

========== ============================================== ====================
Rail       Bump centres, x (um)                           Rows, y (um)
========== ============================================== ====================
VDD        13.08, 63.08, 113.08, 163.08, 213.08, 263.08,  16.7 and 66.7
           313.08
VSS        38.08, 88.08, 138.08, 188.08, 238.08, 288.08   16.7 and 66.7
========== ============================================== ====================

That is a 50 um pitch for each rail, with VSS offset from VDD by half a pitch
in x. The chip's bump array must be aligned to these places when the block is
placed. The static IR analysis takes each bump as a 16 um pad centred on an
M9 strap of its rail and feeds it at three points 6 um apart along the strap
(y = 10.7, 16.7 and 22.7 um in the southern row, 60.7, 66.7 and 72.7 um in the
northern one).

The analysis runs at the typical corner (0.7 V) on the power of the bench's
sustained workload, which is full-rate unmerged lines in and out with every
register file active. The register files are taken at their Liberty's own
power, which charges a fixed energy on each edge of ``rclk`` and ``wclk``.
The block uses 2.4% of the supply for its own static drop at that power,
which is 3% at 1.25 times the power, measured from its M9 straps at the bump
points. The drop of the bumps, package and any chip grid above M9 adds to
this, and the chip must budget it from the rest of its supply tolerance. The
sign-off tool's drop at the workload's power is 1.35% in release 1.6 (run
release-16, 90.1 mW) and 1.69% in release 1.3 (run release-8, 104.8 mW).

Power figures
~~~~~~~~~~~~~

From release 1.4 the register files' clocks and the block's register banks
are gated (specification section Clock gating), so the block's power follows
its traffic. Figures at TT (0.7 V, 25 C) in mW, on the routed database with
the sign-off extraction:

=================================== ================== ==================
Figure                              Release 1.3        Release 1.4
                                    (release-8)        (release-12)
=================================== ================== ==================
Workload, sign-off tool             104.8              90.0
of which register files             66.5               58.9
of which clock network              10.3               9.4
Idle, every clock running           83.8               4.18
=================================== ================== ==================

The workload is the bench's sustained run: full-rate, unmerged 64-byte lines
in and out, 54.4 GB/s each way, every data register file read and written in
every cycle. The idle figure is the project's own (``make power-idle``): the
same analysis over the bench's longest quiet stretch, 272.8 to 4,952.1 ns of
test=tap, in which the block is empty on its reset configuration with
``clk``, ``hclk`` and ``tck`` running, and the TAP reads IDCODE and shifts its
bypass register. What the idle block still draws is mostly the register
files' leakage and the ``clk`` network above the gates: the trunk, the taps,
the gates' own clock pins and the leaves of the 183 core flops that stay on
the free clock.

TAP linking
-----------

The block's TAP has a 4-bit instruction register and an IDCODE of 0x0B0E0001.
The chip TAP selects this TAP as one of its linked TAPs, passing ``tap_tms``
and ``tap_tdi`` through and taking ``tap_tdo`` back. ``trst_n`` comes from the
chip's TAP reset. ``tap_tdo`` has no enable and is 0 outside Shift-IR and
Shift-DR.

``tap_tdo`` is launched on the rising edge of ``tck`` inside the block, which
gives the 10 ns outside budget a full period. IEEE 1149.1 requires TDO to
change on the falling edge at the package pin, so the chip's TAP linking must
retime ``tap_tdo`` to the falling edge of ``tck`` before the pin, with a flop
on the falling edge that follows the launching rising edge. The block's
constraint lets ``tap_tdo`` settle as late as that falling edge itself, so the
retiming flop's margin comes from the block's real delay. In run signoff-1
``tap_tdo`` settled 0.30 ns after the rising edge at the ``tck`` pin at SS.

Memory BIST
-----------

A run tests all 14 register files at once and takes 1,808 core cycles from
taking them to done. A start is a drain request. The block stops taking PCIe
beats, writes out the lines it holds, and waits until every AXI response has
returned, so the fabric must answer the block's writes for a run to start.
It then runs, and takes beats again. A run can be started from AHB-Lite or
from the TAP.

From AHB-Lite:

#. Write 1 to ``BIST_CTRL`` (0x00C). ``BIST_STATUS`` is cleared before the
   write completes.
#. Read ``BIST_STATUS`` (0x010) until bit 0 (done) is 1. ``BIST_CTRL`` reads 1
   until then.
#. Read the result from ``BIST_STATUS``, and ``BIST_CYCLES`` (0x014), which is
   1,808 for a complete run.

From the TAP:

#. Shift ``BIST_CTRL`` (4'b1000) into the instruction register.
#. Shift a 1 into the 1-bit data register and pass Update-DR. The request
   rises unless one is pending.
#. Capture and shift the same register until it reads 0, which happens once the
   core has acknowledged the end of the run.
#. Shift ``BIST_STATUS`` (4'b1001) into the instruction register, then capture
   and shift out its 16 bits, bit 0 first.

The TAP sees done through a two-stage synchronizer, and its status register
reads 0 in every bit until done has arrived, so a reading with bit 0 clear is
repeated. The TAP must not be read while AHB restarts BIST.

Both sides give the same status, in these bits:

================= ================ ===========================================
``BIST_STATUS``   TAP data         Meaning when 1
register bit      register bit
================= ================ ===========================================
0                 0                Done
1                 1                Fail: some register file failed
16 to 19          2 to 5           Lookup ways 0 to 3 failed
20 to 27          6 to 13          Line data 0 to 7 failed
28                14               Byte mask failed
29                15               Line address failed
================= ================ ===========================================

A pass is done with every other bit 0.

Scan
----

The block delivers 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``
with lengths within 2% of each other. The chip connects them to its scan
compression, which is outside the block. Every flop is in a chain except the
TAP controller, instruction register and BIST request (21 flops on ``tck``
with an asynchronous reset) and the three flops of the reset synchronizer.

``scan_en`` is the shift enable of every scan flop and the test enable of
every clock gate, so the chip drives it high for the whole shift and low for
capture, and holds it at 0 in func and bist. ``test_mode`` must be static, 1
for scan shift and capture and 0 otherwise. It reaches only the reset
bypass. The scan shift simulation (``make scan-shift``) holds ``rst_n``,
``ahb_hresetn`` and ``trst_n`` low and ``test_mode`` and ``scan_en`` high, and
drives the three clocks from one clock.

The chains are stitched by placement, so their order changes with every
layout. The tables below are generated by ``make scan-table``
(``scripts/scan_table.py``), which traces each chain in the netlist from
``scan_in`` to ``scan_out`` and stops if it differs from the stitcher's chain
file. A chain marked inverted delivers at ``scan_out`` the complement of what
was shifted in at ``scan_in``, because the flops pass their inverted output to
the next scan input. A lockup latch (``DLLx1``) sits at each change of domain,
open while the launching clock is low.

The tables are still release 1.1's, from the final netlist of its release run
release-2 (commit 6b440fa), and will be generated again from release 1.3's
final netlist. Release 1.1 has no ``CFG.STRICT``, so its chains lack the two
flops of that bit, ``req_wdata_q[11]`` on ``hclk`` and ``cfg_q[11]`` on
``clk``. From release 1.3 on the flow stitches them with the other flops, so
every chain holds 794 or 795 flops.

.. include:: scan_chains.inc

Release 1.2 delivered ``CFG.STRICT`` as an ECO on release 1.1, which put the
two flops into chain 0 (797 flops) and left the other chains as above. Its scan
table and hand-off views are built at commit c80eb29 (``make
strict-scan-table`` and ``make views-strict``, runs/eco-strict.rst).

Hand-off views
--------------

``make views`` writes the hand-off views of the routed block into
``build/views``, with their checksums in ``SHA256SUMS``. It reads the final
database and the parasitics of the sign-off run, so ``make signoff`` runs
first. ``make check-views`` reads every view back against the database and the
sign-off run, and ``make check-views-bad`` must see planted faults in the views
fail that read-back.

===================================== ===========================================
File                                  Content
===================================== ===========================================
``punakha_iwb.gds``                   Layout of the routed block, with its filler
                                      and decap cells
``punakha_iwb.lef``                   Abstract: outline, pins and obstructions
``punakha_iwb.v``                     Netlist without physical cells
``punakha_iwb_physical.v``            Netlist with filler, decap and tap cells
``punakha_iwb_SS_late.lib``,          Timing models in func at SS, TT and FF,
``_TT_late.lib``, ``_FF_late.lib``    for setup
``punakha_iwb_SS_early.lib``,         Timing models in func at SS, TT and FF,
``_TT_early.lib``, ``_FF_early.lib``  for hold
``punakha_iwb_SS.spef``,              Parasitics of the sign-off extraction, one
``_TT.spef``, ``_FF.spef``            per corner
``punakha_iwb_func.sdc``,             Constraints of each mode
``_shift.sdc``, ``_bist.sdc``
===================================== ===========================================

A top level reads the late model of its corner as the max library, for setup,
and the early model as the min library, for hold (in OpenSTA,
``read_liberty -max punakha_iwb_SS_late.lib`` and
``read_liberty -min punakha_iwb_SS_early.lib``). The late model's
clock-to-output arcs come from each output's latest path and the early
model's from its earliest. Both carry the same setup and hold arcs, so a tool
that reads one model only still has those right, but it then takes one
clock-to-output for both checks. The models agree with the block as signed
off within 0.6 ps at 5 fF on the outputs, and within about 2 ps at 20 fF
(SS and FF).

The models already carry the func derates of the block's sign-off (5% on
cells and nets, 10% on the register files), so the top level must not derate
the block again. A top that derates every cell should set a derate of 1.0 on
the block's instance or on the library cell ``punakha_iwb``. The models
contain the block's clock trees, so they are meant for propagated clocks.

A top that times the block flat, from ``punakha_iwb.v``, the SPEF and the
bist SDC, needs care with the clock gates. The kit's ``ICGx*`` cells have a
condition on their falling-only ``CLK`` to ``GCLK`` arc, and when the bist
SDC's case analysis holds a gate's enable at 1 (the BIST controller's gate
and the 28 register-file gates), OpenSTA then passes no rising edge, and
every register and register-file pin behind those 29 gates goes untimed
without a warning. The sign-off run, the flow and the views' read-back read
the sequential Liberty with that condition removed (``scripts/kit_liberty.tcl``).

The register files have a typical Liberty view only, so every figure of the
block's timing models on a path through a register file is an estimate.
