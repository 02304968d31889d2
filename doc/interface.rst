Punakha-IWB interface
=====================

Punakha-IWB takes posted host writes from the PCIe controller's transaction
layer, holds them as 64-byte lines in a 128-entry store, and writes them to the
memory fabric as single-beat 512-bit AXI4 writes. Configuration, counters and
memory BIST are reached from an AHB-Lite slave, and BIST also from an IEEE
1149.1 TAP. This document gives what is seen at the ports and registers. The
internal structure is in the specification.

All buses are little-endian: byte k of a 512-bit data bus is bits 8k+7 to 8k,
and byte enable or strobe bit k belongs to byte k.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

=============== ===== ================================================================
Port            Dir   Description
=============== ===== ================================================================
``clk``         in    Core clock, 850 MHz (1.176 ns). Every PCIe and AXI port is on it.
``rst_n``       in    Core reset, active low, asynchronous to ``clk``. Also the reset of
                      the AXI link, shared with the fabric's port.
``hclk``        in    AHB fabric clock, 400 MHz, asynchronous to ``clk``.
``ahb_hresetn`` in    AHB reset, active low, asserted and released in step with ``hclk``.
``tck``         in    TAP clock, 50 MHz, asynchronous to both other clocks.
``trst_n``      in    TAP reset, active low, asynchronous.
=============== ===== ================================================================

PCIe write stream (north edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================= === ==========================================================
Port                    Dir Description
======================= === ==========================================================
``pcie_wr_valid``       in  A beat is presented.
``pcie_wr_ready``       out The block takes the beat at this edge. Driven by a flop.
``pcie_wr_sop``         in  First beat of a write.
``pcie_wr_eop``         in  Last beat of a write (a one-beat write has both).
``pcie_wr_addr[47:0]``  in  Byte address of the first payload byte, dword aligned
                            (bits 1:0 are zero). Read on the ``sop`` beat only.
``pcie_wr_data[511:0]`` in  Payload, packed from byte 0 of the first beat upward.
``pcie_wr_be[63:0]``    in  Byte enables of the beat, by payload position.
``pcie_wr_rid[15:0]``   in  Requester ID. Read on the ``sop`` beat only.
``pcie_wr_ro``          in  Relaxed-ordering attribute. Read on the ``sop`` beat only,
                            and ignored while ``CFG.STRICT`` is set.
======================= === ==========================================================

A beat is transferred at a rising edge of ``clk`` where ``pcie_wr_valid`` and
``pcie_wr_ready`` are both high. The source must hold a beat stable until it is
taken. Payload byte ``j`` of a write (counting over all its beats, 64 a beat) goes
to byte address ``addr + j``, and is written only where its enable is set. Beats
between ``sop`` and ``eop`` may have any enables, so the first and last dword
enables of a PCIe write and a short last beat are all expressed by
``pcie_wr_be``. A write must not cross a 4 KB boundary, as PCIe requires.
Positions of the last beat past the end of the payload carry no enables and may
lie past the boundary.

A write is cut into lines at 64-byte boundaries. Each line is a write of its
own from then on, with the write's requester ID and ordering attribute. A line
whose enables are all zero is dropped. A write whose start address is not
64-byte aligned produces one line more than it has beats when its last beat
spills into the next line, and ``pcie_wr_ready`` is then low for one cycle
after that last beat.

``pcie_wr_ready`` is low while the core is in reset and from at least one cycle
before the core logic is reset. After the core reset is released the block
discards beats until the next ``sop``. It is also low while the line queue is
full, and while a BIST run is waiting for the block to drain or is running. A
line that must wait for a way in its set, for a free entry or for its epoch
holds every younger line behind it, so the queue fills and ``pcie_wr_ready``
falls a few cycles later.

AXI4 write master (south edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== =========================================================
Port                  Dir   Description
===================== ===== =========================================================
``axi_awvalid``       out   Write address valid.
``axi_awready``       in    Write address ready.
``axi_awid[3:0]``     out   ``CFG.AXI_ID``.
``axi_awaddr[47:0]``  out   Line address, bits 5:0 zero.
``axi_awlen[7:0]``    out   0 (one beat).
``axi_awsize[2:0]``   out   3'b110 (64 bytes).
``axi_awburst[1:0]``  out   2'b01 (INCR).
``axi_awcache[3:0]``  out   ``CFG.AWCACHE``.
``axi_awprot[2:0]``   out   ``CFG.AWPROT``.
``axi_awuser[16:0]``  out   Bit 16 is the relaxed-ordering attribute and bits 15:0 the
                            requester ID of the write that opened the entry.
``axi_wvalid``        out   Write data valid.
``axi_wready``        in    Write data ready.
``axi_wdata[511:0]``  out   Line data.
``axi_wstrb[63:0]``   out   Byte strobes: the union of the enables of every write held
                            in the entry.
``axi_wlast``         out   1.
``axi_bvalid``        in    Write response valid.
``axi_bready``        out   High except in core reset.
``axi_bid[3:0]``      in    Not used; responses are taken in issue order.
``axi_bresp[1:0]``    in    OKAY (2'b00) or EXOKAY (2'b01) frees the entry normally.
                            SLVERR or DECERR also frees it, and is counted.
===================== ===== =========================================================

Every write leaves on one ID, so the fabric must keep the block's writes in
order to memory and return their responses in issue order (see the
integration notes). The AW and W channels are independent: either may run up to
four lines ahead of the other. ``axi_awvalid`` and ``axi_wvalid`` stay high
until their handshake, and the address, ID and user fields of a waiting address
never change. A response that arrives with no write outstanding is ignored.

AHB-Lite slave (west edge, ``hclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================== ===== =======================================================
Port                   Dir   Description
====================== ===== =======================================================
``ahb_hsel``           in    Slave select.
``ahb_haddr[11:0]``    in    Byte address; bits 1:0 are ignored.
``ahb_htrans[1:0]``    in    IDLE, BUSY, NONSEQ or SEQ. NONSEQ and SEQ start a transfer.
``ahb_hwrite``         in    Write.
``ahb_hsize[2:0]``     in    Ignored: every access reads or writes the whole word.
``ahb_hwdata[31:0]``   in    Write data, in the data phase.
``ahb_hready``         in    Bus ready, as AHB-Lite defines it.
``ahb_hreadyout``      out   Low while a transfer waits for the core; high in reset.
``ahb_hrdata[31:0]``   out   Read data, valid when ``ahb_hreadyout`` is high.
``ahb_hresp``          out   Always OKAY (0).
====================== ===== =======================================================

Every register lives in the core clock domain. A transfer to any address is
passed to the core by a four-phase request and acknowledge, and
``ahb_hreadyout`` stays low until the acknowledge returns (the integration notes
give the wait states). While ``rst_n`` holds the core in reset the acknowledge
cannot come, and the transfer waits until the core is released.

TAP (west edge, ``tck``)
~~~~~~~~~~~~~~~~~~~~~~~~

============ ===== ===================================================================
Port         Dir   Description
============ ===== ===================================================================
``tap_tms``  in    Test mode select, sampled on the rising edge of ``tck``.
``tap_tdi``  in    Test data in, sampled on the rising edge of ``tck``.
``tap_tdo``  out   Test data out, launched on the rising edge of ``tck``.
============ ===== ===================================================================

Scan (west edge)
~~~~~~~~~~~~~~~~

===================== ===== ==========================================================
Port                  Dir   Description
===================== ===== ==========================================================
``test_mode``         in    Static test mode: 1 for scan shift and capture, 0 otherwise.
                            It bypasses the core reset synchronizer.
``scan_en``           in    Shift enable. Also the test enable of every clock gate.
``scan_in[15:0]``     in    Chain inputs.
``scan_out[15:0]``    out   Chain outputs.
===================== ===== ==========================================================

The chains are stitched after synthesis. In the RTL ``scan_in`` is unread and
``scan_out`` is tied low. In shift mode ``clk``, ``hclk`` and ``tck`` are driven
from one 10 ns tester clock, in phase.

Write ordering
--------------

Writes are numbered in the order in which their lines leave the ingress (the
acceptance order). Each line of a PCIe write is a write of its own. A line's
ordering attribute is fixed when it leaves the ingress, and is the one that
``axi_awuser[16]`` shows when the line opens an AXI write. It is strict
whenever ``CFG.STRICT`` is set at that moment.

* **Same line.** Writes to one line reach the AXI port in acceptance order. A
  later write can be merged into the transfer of an earlier one, and where two
  merged writes enable the same byte the later one's byte is sent. A transfer
  never carries a byte of a write that is newer than a write whose bytes it
  leaves out on the same line.
* **Strict write** (``ro`` = 0). Every byte of every older write, to any line,
  leaves in an AXI write issued no later than the one that carries the strict
  write. When they share a transfer, that transfer is the strict write's.
* **Relaxed write** (``ro`` = 1). It may pass older writes to other lines, and
  may be passed by younger relaxed writes. The order among relaxed writes to
  different lines is free.
* The AW order and the W order on the AXI port are the same, and responses are
  expected in that order.

Whether a write merges depends on timing. A write merges into the newest entry
of its line while that entry has not yet become eligible for issue with room
in the output queue. A relaxed write may merge into such an entry whatever
came after it. A strict write merges only into a strict entry that is the
newest entry in the whole store, counting one that is being allocated in the
same cycle. Under AXI back-pressure entries stay open and merging goes on, so
a checker must accept both a merged and an unmerged outcome, within the rules
above.

Outcomes where requests meet
----------------------------

===================================================== =========================================================
Requests that meet                                    Outcome
===================================================== =========================================================
Two writes to one line, any distance apart            Acceptance order is kept, as above. The later bytes win.
A write to a line whose entry is being issued         The write takes a new entry behind it, so the issued
                                                      line is never changed after it is read.
A response frees a line's newest entry while a write  The write still lands after the freed entry. If it takes
to that line is being looked up                       a new entry, that entry is the head of its line's chain.
A write to a set whose four ways hold other lines     The write waits (back-pressure) until a way is free.
A write when all 128 entries are in use               The write waits until a response frees an entry.
A strict write when 15 older strict writes are        The write waits until the oldest of them is taken for issue.
still waiting
Response with SLVERR or DECERR                        The entry is freed, ``ERR_COUNT`` counts it, and
                                                      ``ERR_INFO`` keeps the first one's response code.
Counter event and counter clear in one cycle          The clear wins; that event is not counted.
BIST start while lines are held or in flight          Beats stop at once. Lines already taken are written out,
                                                      and BIST takes the macros once the ingress, lookup and
                                                      store are empty and no response is outstanding. A write
                                                      cut off mid-way keeps its partial line and goes on after
                                                      the run.
BIST start from AHB and TAP together                  One run serves both. A request made during a run gets a
                                                      run of its own after it.
BIST start while a run is in progress                 From AHB: ignored. From the TAP: served after the run.
``CFG`` write while writes are outstanding            New issues stop. The setting is applied once no issued
                                                      line waits for its address, data or response, then
                                                      issue resumes and the AHB write completes. Lines keep
                                                      arriving and merging meanwhile.
``CFG`` write that changes ``STRICT`` in mid-traffic  Lines that left the ingress before the write keep their
                                                      attribute, and lines accepted after its acknowledge take
                                                      the new setting. A line held in the ingress across the
                                                      write may take either (for example the residue line of
                                                      an unaligned write, waiting there for line queue credit).
===================================================== =========================================================

Registers
---------

Addresses are byte offsets on ``ahb_haddr``. Unlisted addresses read 0 and
ignore writes, and so do bits without a field. Reset values apply after
``rst_n``, since every register is in the core domain. ``ahb_hresetn`` alone
resets no register.

====== =============== ==== ========== =======================================================
Offset Name            Type Reset      Fields
====== =============== ==== ========== =======================================================
0x000  ``ID``          RO   0x0B0E0100 Block identification.
0x004  ``CFG``         RW   0x00000030 [3:0] ``AXI_ID``, [7:4] ``AWCACHE``, [10:8] ``AWPROT``,
                                       [11] ``STRICT``.
0x008  ``STATUS``      RO   0          [7:0] entries in use (0 to 128), [8] ``CFG`` write
                                       pending, [9] BIST requested, draining or running,
                                       [10] ingress stopped for BIST.
0x00C  ``BIST_CTRL``   RW   0          [0] write 1 to start a run. Reads 1 while a run
                                       is requested, draining or running.
0x010  ``BIST_STATUS`` RO   0          [0] done, [1] fail, [29:16] fail map: bits 16 to 19
                                       ways 0 to 3, 20 to 27 data 0 to 7, 28 byte mask,
                                       29 line address.
0x014  ``BIST_CYCLES`` RO   0          Core cycles of the last run, from taking the macros
                                       to done.
0x020  ``CNT_WRITES``  RO   0          PCIe writes accepted (``eop`` beats), without those
                                       discarded after a core reset.
0x024  ``CNT_LINES``   RO   0          Lines merged or allocated, each once.
0x028  ``CNT_MERGES``  RO   0          Lines merged into an open entry.
0x02C  ``CNT_ISSUED``  RO   0          AXI write addresses accepted.
0x030  ``ERR_COUNT``   RO   0          Responses with SLVERR or DECERR.
0x034  ``CNT_REPLAYS`` RO   0          Lookups replayed because the line had to wait.
0x038  ``CNT_CLEAR``   WO   n/a        Writing any value clears the counters at 0x020 to
                                       0x034 and ``ERR_INFO``. Reads 0.
0x03C  ``ERR_INFO``    RO   0          [1:0] response code of the first error since the last
                                       clear, [2] an error has been seen.
====== =============== ==== ========== =======================================================

Counters are 32 bits and wrap. ``BIST_STATUS`` is cleared when a run starts;
its fail bit and fail map gather during the run and are final once done is
set. AHB reads show them as they gather; the TAP's copy reads 0 until done.
A ``CFG`` write is acknowledged only when the new setting is in force, so a
read of ``CFG`` always returns the setting in use.

While ``CFG.STRICT`` is set, every line is taken as strict whatever
``pcie_wr_ro`` says, so every AXI write carries ``axi_awuser[16]`` = 0 and
leaves only after every older write. The bit is meant for a host or fabric that
mishandles reordered writes. A receiver may always ignore relaxed ordering, so
it can be set or cleared at any time. It is read/write, reset to 0 by
``rst_n``, and applied together with the rest of ``CFG`` once no issued write
is outstanding.

Release 1.2 delivered ``CFG.STRICT`` as an ECO on release 1.1 (commit c80eb29,
``runs/eco-strict.rst``), and it is in the base design from release 1.3 on. In
release 1.1 bit 11 reads 0 and writes to it are ignored.

Memory BIST
-----------

A run tests all 14 macros at once through both of their ports. It writes and
reads March C- with a solid background and again with a checkerboard, then
writes a pseudo-random pass from a 64-bit LFSR and reads it back. A run takes
exactly 1,808 core cycles from taking the macros to done: each of the 14
March and LFSR elements steps through 129 addresses (reading address ``a`` on
the edge that writes ``a - 1``), and two cycles flush the last compare. A start
from either side is a drain request: the block
stops taking beats, finishes what it holds, runs, and then resumes taking
beats. The store is empty after a run, and needs no reset.

A run can be started in two ways:

* **AHB.** Write 1 to ``BIST_CTRL``, then poll ``BIST_STATUS`` until ``done``.
* **TAP.** Load ``BIST_CTRL`` into the IR, shift a 1 into the 1-bit data register
  and pass Update-DR. The TAP raises its request, which stays high until the
  core acknowledges the end of the run. Then load ``BIST_STATUS`` and shift out
  its 16 bits.

The TAP sees done through a two-stage synchronizer. A Capture-DR of
``BIST_STATUS`` on one of the first three rising edges of ``tck`` after the core
edge that sets done reads 0 in every bit, and one on the fifth edge or later
reads the result. On the fourth edge it reads either. The request flag falls
with the same delay, so once a capture of ``BIST_CTRL`` reads it 0, the scan
that loads ``BIST_STATUS`` into the IR gives done time to arrive. When a new
run starts, a capture on the first three rising edges of ``tck`` after the
core clears its status (four if the first stage resolves late) still reads the
last result, and later ones read 0 until that run is done. A run started from
AHB less than three ``tck`` cycles after the previous done can reach the TAP
before its copy of the result is taken, so the TAP is not read while AHB
restarts BIST.

TAP instructions
~~~~~~~~~~~~~~~~

The instruction register is 4 bits. Capture-IR loads 4'b0001. After ``trst_n``
or Test-Logic-Reset the instruction is ``IDCODE``. Unlisted codes select
``BYPASS``.

=========== ====== ======= ===========================================================
Instruction Code   Length  Data register
=========== ====== ======= ===========================================================
IDCODE      0001   32      0x0B0E0001 (bit 0 is 1, as IEEE 1149.1 requires).
BIST_CTRL   1000   1       Capture loads the request flag. Update with 1 raises the
                           request if none is pending.
BIST_STATUS 1001   16      Capture loads [0] done, [1] fail, [15:2] fail map in the
                           order of ``BIST_STATUS``, or 0 in every bit until done
                           has reached ``tck``.
BYPASS      1111   1       Capture loads 0.
=========== ====== ======= ===========================================================

Every data register shifts toward bit 0, with ``tap_tdi`` entering at the top.
``tap_tdo`` changes only just after a rising edge of ``tck``. After the rising
edge on which the controller enters Shift-IR or Shift-DR, ``tap_tdo`` shows bit 0
of the selected register, and after each later rising edge in that state the
next bit. A tester samples it before the next rising edge. Outside those states
``tap_tdo`` is 0. The chip retimes it to the falling edge at its pin.

Resets
------

Each reset affects its own domain only.

* ``rst_n`` resets the core. It is synchronized at assertion and at release.
  ``pcie_wr_ready`` falls at least one cycle before the core is reset, and rises
  no earlier than the first cycle after the core is released. ``axi_awvalid``
  and ``axi_wvalid`` fall within two cycles of ``rst_n`` falling. Lines held or
  in flight are lost, configuration and counters return to their reset values,
  and any BIST run stops. A BIST request still held by the TAP is served after
  the release.
* ``ahb_hresetn`` resets the AHB slave. ``ahb_hreadyout`` is high during the
  reset. A transfer that is cut off may or may not have taken effect. The first
  transfer after the release is taken normally.
* ``trst_n`` resets the TAP controller, the instruction register and the BIST
  request asynchronously, with ``tck`` running or stopped. A run in progress
  completes, and its result stays readable from AHB. A request withdrawn before
  its run starts may or may not be run.
