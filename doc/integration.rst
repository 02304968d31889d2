Punakha-IWB integration notes
=============================

Punakha-IWB sits between the PCIe controller's transaction layer on its north
edge and one port of the AXI memory fabric on its south edge. Its AHB-Lite
slave, TAP and scan pins are on the west edge. This document gives what the
chip must provide around the block. The ports themselves are specified in the
interface document.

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

Resets
------

``rst_n`` is the reset of the core and also of the AXI link. The fabric port
that the block drives must be held in reset by the same ``rst_n``, because AXI
has one reset for both ends of a link. ``axi_awvalid`` and ``axi_wvalid`` fall
within two cycles of ``rst_n`` falling, and lines held in the block are lost. A
fabric port that stayed out of reset could pair the block's next data with an
address it took before the reset.

``ahb_hresetn`` must be asserted and released in step with ``hclk``, as AMBA
requires, since the block uses it directly as a synchronous reset. ``trst_n`` is
asynchronous and may be asserted with ``tck`` stopped. Each reset acts on its
own domain only.

Clocks
------

========= ========== ==================================================================
Clock     Period     Relationship
========= ========== ==================================================================
``clk``   1.176 ns   Core clock, also the clock of the PCIe and AXI ports.
``hclk``  2.5 ns     AHB fabric clock, asynchronous to ``clk``.
``tck``   20 ns      TAP clock, asynchronous to both.
========= ========== ==================================================================

The three clocks may have any phase relationship in functional use, at no more
than the frequencies above. In scan shift the chip must drive ``clk``, ``hclk``
and ``tck`` from one 10 ns tester clock, in phase, because chains cross between
the domains. The PCIe controller and the fabric port run on ``clk`` itself,
since their ports are timed against it with no crossing inside the block.

Port timing
-----------

The block's constraints assume the budgets below outside the block, with no
minimum delay outside, a ``BUFx4`` driver and a 5 fF load on every pin. The
neighbours must keep within them.

================ ============ =============== ===================================
Ports            Clock        Outside budget  Neighbour
================ ============ =============== ===================================
``pcie_*`` in    ``clk``      470 ps          Adjacent PCIe controller
``pcie_*`` out   ``clk``      500 ps          Adjacent PCIe controller
``axi_*``        ``clk``      590 ps          One router hop
``ahb_*``        ``hclk``     1.25 ns         AHB-Lite interconnect
``tap_*``        ``tck``      10 ns           Chip TAP linking
Every pin        shift clock  4.5 ns          Tester path in scan shift
================ ============ =============== ===================================

``axi_awready`` and ``axi_wready`` act inside the block in the same cycle, so
the fabric's router must drive them from a register or within the 590 ps budget.

Every AHB transfer to the block waits for a handshake with the core clock, so
``ahb_hreadyout`` stays low for about 8 ``hclk`` cycles per access. A write to
``CFG`` waits longer, until the block has no write outstanding on the fabric,
and a transfer made while ``rst_n`` holds the core in reset waits until the
core is released. The AHB interconnect must allow wait states of that length.

TAP linking
-----------

The block's TAP has a 4-bit instruction register and an IDCODE of 0x0B0E0001.
The chip TAP selects this TAP as one of its linked TAPs, passing ``tap_tms`` and
``tap_tdi`` through and taking ``tap_tdo`` back. ``trst_n`` comes from the chip's
TAP reset.

``tap_tdo`` is launched on the rising edge of ``tck`` inside the block, which
gives the 10 ns outside budget a full period. IEEE 1149.1 requires TDO to
change on the falling edge at the package pin, so the chip's TAP linking must
retime ``tap_tdo`` to the falling edge of ``tck`` before the pin.

Scan
----

The block delivers 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``
with lengths within 2% of each other, about 800 flops each. The chip connects
them to its scan compression, which is outside the block. ``scan_en`` is the
shift enable and also the test enable of every clock gate, so the chip drives
it high for the whole shift. ``test_mode`` must be static, 1 for scan shift and
capture and 0 otherwise, and it bypasses the core reset synchronizer so that
``rst_n`` is controlled directly in test.

Power and bumps
---------------

The block's power mesh uses M8 and M9 and expects the chip's bumps for each
rail on a 50 um pitch over the block, with VSS offset from VDD by half a pitch
in x. The M9 straps lie under those bumps. The chip's bump array must be
aligned to the block's M9 straps when the block is placed.

The block uses 2.4% of the supply for its own static drop at the workload's
power, measured from its M9 straps at the bump locations, which is 3% at 1.25
times that power. The drop of the bumps, package and any chip grid above M9
adds to this, and the chip must budget it from the remaining share of its
supply tolerance.
