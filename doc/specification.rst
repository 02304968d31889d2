Punakha-IWB specification
=========================

Punakha-IWB is the inbound posted-write buffer of the accelerator's PCIe host
interface. It takes host writes from the PCIe controller's transaction layer as
512-bit beats, realigns them into 64-byte lines, merges or chains them per line
in a 128-entry store, and writes them to the memory fabric as single-beat
512-bit AXI4 writes with byte strobes. It accepts one line and issues one line
per cycle at 850 MHz, which is 54.4 GB/s each way. It is one flat ASAP7 block,
``punakha_iwb``, with 14 two-port register-file macros, and it is timed at the
SS corner in three modes (``func``, ``shift`` and ``bist``).

What is seen at the ports and registers is given in the interface document.
This document describes how the block is built and derives its main sizes and
margins. The limits quoted here are the specification's, and the timing, layout
and bench limits also stand in ``signoff/punakha_iwb.limits.toml``.

Block diagram
-------------

A write passes through five units in a straight line, and three more units
serve configuration and test::

   PCIe stream (north)
        |
   iwb_ingress ---- line queue ---- iwb_chain_lookup (4 way macros)
                                          |
                                   iwb_entry_store (8 data, mask, address macros)
                                          |
                                   iwb_drain_sched
                                          |
                                   iwb_axi_master ---- AXI4 (south)

   iwb_ahb_regs (hclk)   iwb_tap (tck)   iwb_mbist (clk)

========================= ==============================================================
Unit                      Work
========================= ==============================================================
``iwb_ingress``           Input register, dword rotation by ``addr[5:2]``, residue for
                          payloads that straddle lines, split into line records.
``iwb_chain_lookup``      Line queue with replay, set hash, four way macros, way-valid
                          flops, one-cycle compare, forwarding and the merge decision.
``iwb_entry_store``       Free list, per-entry state and links in flops, the ten entry
                          macros, the issue stage.
``iwb_drain_sched``       Eligibility, epoch counters, one round-robin grant a cycle,
                          output-queue credit.
``iwb_axi_master``        Output queue with separate AW and W flags, issue-order response
                          tracking, entry release, error capture.
``iwb_ahb_regs``          AHB-Lite slave on ``hclk``, the register file on ``clk``, the
                          handshake between them.
``iwb_mbist``             March C- and LFSR passes on all 14 macros, drain control.
``iwb_tap``               IEEE 1149.1 TAP with IDCODE, BYPASS, BIST_CTRL and BIST_STATUS.
Wrappers                  ``iwb_rf_64x64`` and ``iwb_rf_128x64`` (macro with the BIST port
                          mux and compare), ``iwb_clock_gate``, ``iwb_sync``,
                          ``iwb_reset_sync``.
========================= ==============================================================

Clocks and modes
----------------

The block has three clocks. ``clk`` enters at the north centre and ``hclk`` and
``tck`` on the west edge. They are asynchronous to each other in ``func`` and
``bist``.

====== ========= ========= ======== ============================================================
Mode   ``clk``   ``hclk``  ``tck``  Case analysis
====== ========= ========= ======== ============================================================
func   1.176 ns  2.5 ns    20 ns    ``test_mode`` = 0, ``scan_en`` = 0, BIST-active flop = 0
shift  10 ns     10 ns     10 ns    ``test_mode`` = 1, ``scan_en`` timed as an input
bist   1.176 ns  2.5 ns    20 ns    ``test_mode`` = 0, ``scan_en`` = 0, BIST-active flop = 1
====== ========= ========= ======== ============================================================

In ``shift`` the three clocks come from one 10 ns tester clock and are in phase,
so data moves between domains in a chain at the same rate. The BIST-active flop
selects the macro inputs in the wrappers, and case analysis on its output
separates the functional paths into the macros from the BIST paths.

Setup uncertainty is 35 ps on ``clk`` and 75 ps on ``hclk`` and ``tck`` (75 ps
on every clock in ``shift``), and hold uncertainty is 8 ps on every clock.
Clock gates are cells behind ``iwb_clock_gate``, ``ICGx8DC`` at the register
files' clock pins and ``ICGx1`` elsewhere, as described under Clock gating.
Their test enable is ``scan_en``, so every gated clock runs while the chains
shift. The clock trees and their bounds are described under Physical design.

The signals that cross between domains are few and each has one scheme.

============================= ================ ===========================================
Signal                        From, to         Scheme
============================= ================ ===========================================
AHB request                   hclk, clk        Two-stage ``iwb_sync``. Address, write flag
                                               and data are held stable while it is high.
Core acknowledge              clk, hclk        Two-stage ``iwb_sync``. Read data is held
                                               stable until the request falls.
TAP BIST request              tck, clk         Two-stage ``iwb_sync``.
BIST acknowledge              clk, tck         Two-stage ``iwb_sync``.
BIST done                     clk, tck         Two-stage ``iwb_sync``.
BIST fail map                 clk, tck         Held from done until the next run. The
                                               TAP takes it on the first ``tck`` cycle
                                               of synchronized done.
``rst_n``                     pin, clk         ``iwb_reset_sync``, three stages.
``ahb_hresetn``               pin, hclk        Synchronous to ``hclk``, timed as an input.
``trst_n``                    pin, tck         Asynchronous reset, not timed against
                                               ``tck`` in func and bist; the controller
                                               holds Test-Logic-Reset at the release
                                               while ``tap_tms`` is high or ``tck`` is
                                               stopped.
============================= ================ ===========================================

Pipeline
--------

Cycle k lies between edge k and edge k+1, and edge 0 is the edge that accepts
the last beat of a write. A write to a line with no pending chain, meeting no
contention, goes through these stages.

===== ======== ==========================================================================
Cycle Stage    Work
===== ======== ==========================================================================
0     align    Rotate the beat, join the residue, write the line record into the line
               queue at edge 1.
1     index    The queue issues the line, the set index is hashed and drives the way
               macros' read address (captured at edge 2), and the set is compared with
               the lines in the lookup and write stages.
2     lookup   Way words arrive 218 ps after edge 2 and way-valid bits come from flops.
               Compare, forward, and decide merge, append, new chain or replay. The
               outcome is registered at edge 3.
3     write    Data, mask, address and way macros are written (captured at edge 4),
               and the way-valid bit and entry flops are set at edge 4. The queue slot
               is released.
4     pick     The entry can be picked. The scheduler registers a grant at edge 5.
5     issue    The grant drives the read address of the ten store macros (captured at
               edge 6).
6     read     Data, mask and address arrive and are written into an output-queue slot
               at edge 7.
7     out      ``axi_awvalid`` and ``axi_wvalid`` are high, and the fabric can take the
               line at edge 8.
===== ======== ==========================================================================

The idle latency is therefore 8 cycles, counted from the edge that accepts the
last beat to the first edge that samples ``axi_wvalid`` high (edge 8). This is the bench's
``idle_latency_cycles`` figure, and the specification's limit is 10. A write
that is not 64-byte aligned can leave a final residue line, which enters the
queue one cycle later and reaches the port in 9 cycles. The last cycle of the
bound is kept for one more stage if timing needs it.

Every internal stall is registered before it fans out, so no ready signal runs
combinationally through the 576-bit datapath. ``pcie_wr_ready`` comes straight
from a flop. The AXI readies are the exception and are described with the
output queue.

Ingress
-------

The ingress registers each beat at the boundary. On the ``sop`` beat it takes
the address, requester ID and relaxed flag, and the dword offset ``addr[5:2]``
sets the rotation for the whole write. The rotated beat fills the rest of the
current line, and the bytes that spill over are kept as the residue for the next
line. Each completed line leaves as a line record with the line address
``la[41:0]`` (byte address bits 47:6), 512 data bits, 64 byte-valid bits, the
requester ID and the relaxed flag. A line whose byte-valid bits are all zero is
dropped. While ``CFG.STRICT`` is set, the relaxed flag of every line record is
cleared, as described under Strict mode.

For example, a 96-byte write to address 0x1030 arrives in two beats. The first
beat fills bytes 48 to 63 of line 0x1000 and bytes 0 to 47 of line 0x1040. The
second beat fills bytes 48 to 63 of line 0x1040 and leaves its remaining enabled
bytes as the residue for line 0x1080. Since that residue is the write's last
line, the ingress holds ``pcie_wr_ready`` low for one cycle to send it.

The ingress accepts a beat only when it holds a credit for a line queue slot.
After the core reset is released it drops beats until the next ``sop``. A BIST
drain request stops acceptance at once, and the residue of a write that is cut
off mid-way stays in the ingress until the run is over.

Line queue and replay
---------------------

A line waits in the line queue from edge 1 until its outcome is committed in the
write stage. The queue is read in the cycle after the write, so an empty queue
adds no cycle. The index, lookup and write stages carry only the slot number and
the set, and the write stage takes the data from the slot.

A line that cannot proceed in the lookup stage is replayed. This happens when
it needs a new entry and the set has no free way, when no free entry is left
after the write stage's own allocation, or when it is strict and the epoch it
would open is still busy. The replay decision is registered at the end of the
lookup cycle. In the next cycle it squashes the lines then in lookup and index
and rewinds the queue's issue pointer to the stalled line, which re-enters the
index stage one cycle later. Every replay is counted in ``CNT_REPLAYS``.

We use a queue here rather than a single skid register. Because the stall is
registered before it fans out, two younger lines are already past the queue
when it takes effect, and they must be replayed in order with the stalled line.
Keeping every line in its slot until it commits makes that a pointer rewind.

The queue has 5 slots, and the ingress holds a credit for each. It takes a
credit at the edge that accepts a beat (edge 0). The release, ``lq_release``, is
the write stage's valid flop, high in cycle 3, and the closing edge of that
cycle frees the slot. The ingress adds the release to its count in the same
cycle, so its credit register holds it from cycle 4. Since ``pcie_wr_ready`` is
a flop, the ready decided in cycle c is for the beat taken at edge c+2, and the
beats taken at edges c-2 to c+1 still hold credits then. With the release in
cycle K, the beats of K+1 edges hold credits at each decision, so full rate
needs at least K+2 slots, which is 5 for K = 3. A register added to the release
or ready path adds one slot.

Chain lookup
------------

The set index is the XOR fold of the line address in 6-bit pieces,
``la[5:0] ^ la[11:6] ^ la[17:12] ^ la[23:18] ^ la[29:24] ^ la[35:30] ^ la[41:36]``.
The tag is ``la[41:6]``, 36 bits, so tag and index together give back the full
address. The fold spreads writes at a 4 KB stride over all sets (byte addresses
0x0000, 0x1000 and 0x2000 fall in sets 0, 1 and 2). Aliases still exist, and
byte addresses 0x0000 and 0x1040 both fall in set 0.

Each set has four ways, one in each way macro. A way word names the tail entry
of the pending chain for one line, and a way-valid flop per set and way (256 in
all) says whether the word is in use.

============ ======== ===========================================
Way word     Bits     Content
============ ======== ===========================================
tag          [35:0]   ``la[41:6]``
tail         [42:36]  Entry number of the chain's newest entry
unused       [63:43]  Zero
============ ======== ===========================================

In the lookup cycle the four words and way-valid bits are compared with the
line's tag. A hit names the tail entry E of the line's chain, and a miss takes
the lowest free way of the set for a new chain.

The lookup forwards by set, because the macro read at edge t misses the two
allocations just ahead of it. For a line in lookup in cycle t:

* The line one ahead is in the write stage and writes its way word at edge t+1.
  If it allocates in the same set, its way counts as valid with its own tag and
  new entry.
* The line two ahead wrote its way word at edge t, the same edge as our read, so
  the macro returns a corrupt word for that way. A register holding the last way
  write replaces that way's word when the set matches. Its way-valid bit is
  already in the flops.

The set comparisons are made in the index stage against the lines then in
lookup and write, registered, and qualified by those lines' registered outcomes,
so a squashed line forwards nothing. The forward muxes sit on the macro output
ahead of the tag compare.

Entry store
-----------

An entry holds one line. Its data and masks are in macros and its control state
in flops. Control state that a one-cycle decision reads is never kept in a
macro.

================ ===== ===========================================================
Entry flop       Bits  Meaning
================ ===== ===========================================================
valid            1     Allocated and not yet freed.
closed           1     No longer takes merges.
granted          1     Granted to the output queue.
head             1     Oldest ungranted entry of its chain.
strict           1     Opened by a write without relaxed ordering.
has_next, next   1, 7  Link to the next entry of the chain.
epoch            4     Ordering epoch.
set, way         6, 2  Back-pointer to the way word, for the way-valid clear.
================ ===== ===========================================================

The ten store macros are addressed by entry number.

================ ===================================================================
Macro            Word
================ ===================================================================
Data k (0 to 7)  Line bytes 8k to 8k+7. The write mask is the byte-valid bits
                 expanded to eight bits each, on allocation and on merge alike.
Byte mask        Bit i is 1 when byte i holds data. On allocation the word is written
                 whole with the line's byte-valid bits. On a merge the write mask is
                 the line's byte-valid bits and the data all ones.
Line address     ``[41:0]`` line address, ``[57:42]`` requester ID, ``[58]`` relaxed
                 flag, ``[63:59]`` zero. Written on allocation only.
================ ===================================================================

The line address macro holds no epoch. Only the scheduler uses the epoch, and it
needs it in the same cycle for every entry, so the epoch lives in the entry
flops. The requester ID and relaxed flag are kept for ``axi_awuser``, which
carries them as ``{ro, rid}`` so that the fabric keeps the origin and ordering
attribute of each write.

The free list is a vector of 128 flops. The store registers the lowest free
entry and the free count one cycle ahead, accounting for the allocation and
frees of the current edge, so no priority encoder sits in the lookup or write
paths.

Ordering and merge rules
------------------------

Open and closed
~~~~~~~~~~~~~~~

An entry is open from its allocation until the first edge at which it could be
picked, meaning eligible, with output-queue credit and no configuration hold.
From that edge it is closed. A lookup in cycle t treats an entry as open only if
it is valid, not closed and not pickable in cycle t.

This closes an entry one edge before its earliest read. A merge decided in
cycle t writes the store macros at edge t+2, and an entry that is pickable in
cycle t can be granted at edge t+1 and read at edge t+2. The rule keeps that
merge out. Under AXI back-pressure no entry is pickable, so entries stay open
and keep merging.

A line directly behind an allocation to the same line merges into the entry
being allocated. The lookup forwards that entry from the write stage as open and
as the newest entry, with the write stage's strict flag. This is safe under the
same rule. For a line in lookup in cycle t, the entry is written at edge t+1 and
the merge at edge t+2, and the entry can first be pickable in cycle t+1, so its
earliest read is at edge t+3. The pipeline model leaves this merge out
(``model/README.rst``).

Merge rule
~~~~~~~~~~

A line merges into its tail entry E when E is open and either the line is
relaxed, or E is strict and E is the newest entry in the store. E is the newest
when the write stage is allocating E in that cycle, or when the write stage is
allocating nothing and E was the last entry allocated. An allocation in the
write stage for another line counts as newer than E. Without that, a strict
write could merge into E while another set's write is being allocated, and then
leave ahead of it.

Otherwise the line takes a new entry. On a hit it is appended behind E in the
same way, and the way word's tail becomes the new entry. On a miss it starts a
new chain in the lowest free way of the set.

Chains and heads
~~~~~~~~~~~~~~~~

When the write stage appends entry F behind E and E is still valid, it sets E's
link to F. F starts as the head of its chain when E is no longer valid, is
already granted, or is in the scheduler's grant register in that cycle. A new
chain's entry is always its head.

The store acts on a registered grant at the next edge. It sets the entry's
granted flop and makes its successor, if any, the head, and the epoch counter
drops at the same edge. That promotion reads E's link before F's append lands,
which is why the head rule above tests the grant register. Without it F would
never become a head, and its epoch would never drain. In the cycle between, the
scheduler masks the entry in its grant register out of the eligible set and
counts its epoch decrement as done.

Epochs
~~~~~~

The lookup stage keeps a 4-bit current epoch. A strict allocation increments it
at the lookup edge and its entry takes the new value, and every other allocation
takes the current value. The scheduler keeps a counter of ungranted entries for
each of the 16 epochs, incremented at allocation and decremented at grant.

An entry is eligible when it is valid, ungranted and the head of its chain and,
if it is strict with epoch k, when the counter of epoch k-1 is zero. A strict
entry of epoch k-1 can only have been granted after epoch k-2 had drained, so a
zero counter at k-1 means every older entry has been granted. Epoch k-1 also
counts as drained when its only ungranted entry is the one in the grant
register, so strict writes to different lines are granted one per cycle.

A strict line waits, by replay, while epoch k+1 has ungranted entries or the
strict entry that opened epoch k+2 has not been granted, where k is the current
epoch. The first test keeps the new epoch off a live one. The second covers the
wrap, which the protocol models found. With 15 strict writes waiting in epochs
k-14 to k and the older epochs drained, a 16th would pass the first test and
take epoch k+1. That is k-15 modulo 16, the epoch just before the oldest of the
15, so the oldest would wait for the newest, the newest for epoch k, and the
block would deadlock. Only the strict entry of an epoch tests the epoch before
it, so once the strict entry of epoch k+2 is granted, the counter of k+1 is read
by the new write alone. The scheduler keeps one flop per epoch for this
(``strict_busy``), set when a strict entry is allocated in the epoch and cleared
at the edge after its registered grant.

Frees and way-valid
~~~~~~~~~~~~~~~~~~~

A free is registered three times. The AXI master registers the response at
the port and the free after it has counted the response, and the store
registers the free again before it acts on it, so an entry is freed at the
third edge after its response is taken. If it has no successor and the write
stage is not appending behind it in the cycle before that edge, it is still its
chain's tail, and its way-valid bit is cleared through the back-pointer. An append or a new chain sets the way-valid bit, and a set wins
over a clear of the same bit on the same edge. A line that hit a tail freed
while it was in lookup therefore appends behind it, becomes the head of its
chain, and keeps the way valid for the next write to the line.

Scheduler and output queue
--------------------------

The scheduler picks one entry a cycle among those that are eligible, with
output-queue credit and no configuration hold, by round robin over the entry
numbers, and registers the grant. The granted entry's number drives the read
address of the store macros in the issue cycle, and its data, mask and address
are written into an output-queue slot at the end of the read cycle.

The round robin runs over 16 groups of eight entries, with one mask register
for the groups and one for the entries of each group. Every group encodes its
own pick (entry number, epoch and strict flag) while the group pick settles, so
the group pick passes only one 16-way select on its way to the grant register.
Beside the entry number, the grant register holds the granted group and the
entry's place in it as one-hot vectors, which mask the granted entry out of the
eligible set, and the entry's epoch as a one-hot vector. Each epoch counter
also has a zero flag and a one flag, registered from its next value, so the
epoch test of every entry starts from flops. No event moves by a cycle, and the
loop from the grant register through the eligible set into the next grant is
shorter.

The output queue has 4 slots with separate AW and W valid flags and read
pointers. ``axi_awready`` and ``axi_wready`` act in the same cycle on those
flags and pointers only, never on the data flops or their clock gates, whose
enables come from the read stage's valid flop and the queue's write pointer.
After the 590 ps input budget and the flops' setup, this path has about 510 ps.
A slot is released when both its address and its data have been taken, so
either channel can run up to four lines ahead of the other.

The scheduler holds a credit counter, 4 at reset, which drops by one at each
grant and rises by one at each slot release. The depth follows from the credit
loop. A grant registered at edge g fills its slot at edge g+2, the earliest
handshake is at edge g+3, and the released credit is counted at that edge, so
it allows a new grant at edge g+4. Four grants are in flight over that loop, and
4 slots sustain one line per cycle.

Each line read out pushes its entry number into an issue-order list of 128
entries.
Every response pops the oldest and frees that entry, whatever ``axi_bid`` says,
because every write uses one AXI ID and the fabric returns responses in issue
order. SLVERR and DECERR free the entry too and are counted. A response with no
write outstanding is ignored.

Configuration hold
------------------

Every register is in the core domain. An AHB transfer reaches it through the
four-phase handshake, and ``ahb_hreadyout`` stays low until the acknowledge
returns.

A write to ``CFG`` changes the AXI ID, cache and protection fields, which must
not change under a waiting address or while responses are outstanding. The
write is therefore held pending, which stops new grants. Entries stay open and
lines keep arriving and merging. The setting is applied when no grant is in the
issue or read stage, the output queue is empty and no response is outstanding.
Only then is the AHB write acknowledged and granting resumes. Applying the
setting whenever the block falls idle would not be enough, since under
continuous traffic it might never fall idle.

The hold flag starts at the register block, at the west end of the row, and
the scheduler registers it again next to its pick. A grant can therefore still
be registered at the edge after the hold rises, and the scheduler reports
itself busy until its own copy of the hold is set. The earliest apply is in
the second cycle of the hold.

Resets
------

Each reset acts on its own domain only.

``rst_n`` resets the core. ``iwb_reset_sync`` passes it through three plain
flops, synchronized at both assertion and release, because the core flops take
reset through their data inputs. An asynchronous assertion could reach some
flops inside their setup window, and ``pcie_wr_ready`` could go metastable and
take a beat into logic in reset. The synchronizer's ``ready_allow`` output, from
its second and third stages, forces ``pcie_wr_ready`` low one cycle before the
core is reset and keeps it low until after release. It also gates
``axi_awvalid`` and ``axi_wvalid``, which fall within two cycles of ``rst_n``
falling. The fabric's AXI port shares ``rst_n``, as the integration notes
require. In ``test_mode`` the synchronizer is bypassed and ``rst_n`` drives the
core reset directly. Lines held in the store are lost, configuration and
counters return to their reset values, and a BIST run stops. A TAP BIST request
that is still held is served after the release.

``ahb_hresetn`` is used directly as the synchronous reset of the ``hclk`` logic
and is timed as an AHB input, so an access in the first cycle after release is
taken. ``ahb_hreadyout`` is high during reset. The first request after the
release waits four ``hclk`` cycles (``RESTART_CYCLES``) and then for the
synchronized acknowledge to be low. If the reset cuts off a handshake, that
wait must outlast the core's sight of the old request, which ends two or three
``clk`` cycles after the request falls, and the return of an acknowledge that
the core raised for it, two or three ``hclk`` cycles. Counting late resolution
in both synchronizers, four cycles cover a ``clk`` period up to about 1.4 times
``hclk``'s and fail from about 1.5 times: the core then takes the new request
for the old one and answers it with the old one's result, or applies a held
``CFG`` write with the new request's data. The integration notes therefore
require ``clk`` to run at least as fast as ``hclk`` while ``ahb_hresetn`` is in
use. The rated periods, 1.176 and 2.5 ns, give 0.47.

``trst_n`` resets the TAP controller, the instruction register and the TAP's
BIST request flop asynchronously, so it works with ``tck`` stopped. These are
plain flops and stay out of the chains. Every other flop has a synchronous reset
or none, because no ASAP7 scan flop has an asynchronous one. A run in progress
completes, and its result stays readable from AHB.

Memory BIST
-----------

A BIST start from AHB or the TAP is a drain request. The ingress stops taking
beats at once. The BIST takes the macros only when all of these hold:

* no beat is in the ingress input register and no final residue line is waiting
  (the residue of an unfinished write may stay),
* the line queue and the index, lookup and write stages are empty,
* no entry is valid,
* no response is outstanding.

During the run the BIST-active flop switches every wrapper to the BIST port
inputs, and all 14 macros are tested at once through both ports at the core
clock. Each element steps through 129 addresses. Step s reads address s through
the read port while the write port writes address s-1, so a read never meets a
write to the same address on one edge. The 64-word ways take part for addresses
0 to 63 and are idle for the rest of each element.

The run makes three passes:

1. March C- with a solid background, ``w0``, ``r0 w1`` up, ``r1 w0`` up,
   ``r0 w1`` down, ``r1 w0`` down, ``r0``.
2. March C- with a checkerboard background (0x5555... at even addresses and its
   inverse at odd ones).
3. A write of 128 words from a 64-bit LFSR, then a read that compares with the
   same sequence. The LFSR is x^64 + x^63 + x^61 + x^60 + 1, maximal length, in
   the form given in "A test data compression method based on LFSR state
   correlation", section 1.1. It starts from the seed 0x0123456789ABCDEF for
   each of the two elements.

A run takes exactly 1,808 cycles, which is 14 elements of 129 steps and 2 flush
cycles that carry the last compare into the fail map. The specification's limit
is 20,000. ``BIST_CYCLES`` counts the run from taking the macros to done. The
bench's ``bist_cycles`` figure is 1,838, because it counts from its own write to
``BIST_CTRL`` until its AHB read sees the run done, which adds the AHB accesses,
the drain and the polling. A write to ``BIST_CTRL`` with bit 0 clear starts
nothing.

Each wrapper compares its read data with the expected word and registers a fail
bit, which the BIST collects into the fail map. After the run the store is
empty and all control state is in flops, so no reset is needed and the block
resumes taking beats. A TAP request made during the run holds the drain through
the cycle in which the run ends, and its own run's drain follows at once, so no
beat is taken between the two runs.

The last compare of a run reaches the fail map on the edge that sets done, so
the TAP must not take the two together. It passes done through its own
two-stage synchronizer and loads its copy of the fail map only on the first
``tck`` cycle in which synchronized done is high, when the map has been still
for at least one ``tck`` cycle. A capture therefore reads done from the fourth
rising edge of ``tck`` after the core sets it (the fifth if the first stage
resolves late), and 0 in all bits before that. The copy holds while
synchronized done stays high, so a new run that clears the core's status after
the copy is taken does not show through as a pass. A run started from AHB
within three ``tck`` cycles of the previous done, before the copy is taken, is
not covered, and the TAP must not be read while the AHB side restarts BIST.

Scan
----

Every functional flop is a scan flop except the TAP controller, the instruction
register, the TAP's BIST request flop and the reset synchronizer. These stay out
of the chains so that test control holds while the chains shift. There are 16
chains with lengths within 2% of each other, stitched by placement so that no
scan connection is longer than 30 um. Wherever a chain passes from one clock
domain to another, a ``DLLx1`` lockup latch on the launching clock holds the
bit for half a cycle. ``scan_en`` is also the test enable of every clock gate,
and ``test_mode`` is static. The chains are stitched after synthesis, so the RTL
leaves ``scan_in`` unread and ``scan_out`` low.

Clock gating
------------

The register files' Liberty charges a fixed energy on every edge of ``rclk``
and ``wclk``, whatever the enables say, and a flop that holds its value
through an enable mux still draws its clock power. Release 1.3 clocked every
macro port and 8,836 of its 12,589 core flops on every edge, so the block drew
nearly its peak power while idle. From release 1.4 on, each register-file port
and each bank of 32 or more core flops that holds its value in most cycles, or
whenever the block is idle, has a clock gate of its own. Nothing that the ports
or registers show changes, and no enable adds a cycle, so the idle latency
stays 8 cycles and a BIST run 1,808 cycles.

Every gate is an ``iwb_clock_gate``. Its parameter ``DRIVE`` selects the cell
in the synthesis view, ``flow/cells/iwb_clock_gate.v``. The gates at the 28
register-file clock pins take ``DRIVE`` = 8, which is
``ICGx8DC_ASAP7_75t_L``, and the bank gates the default of 1, which is
``ICGx1_ASAP7_75t_R``. A macro clock pin is 25 fF, and an ``ICGx1`` would drive
it in about 184 ps at SS with a 357 ps edge, past the end of the pin's 227 ps
slew table. The behavioural model in ``rtl/iwb_clock_gate.sv`` is the same for
both. The test enable of every gate is ``scan_en``.

The gates follow these rules:

* A macro gate's enable is its port's own enable in the wrapper, the ``ren``
  or ``wen`` that reaches the macro pin, ORed with the BIST-active flop. It is
  never a superset. At full rate the write stage is valid in every cycle, but
  each way is written in only about one cycle in four.
* A bank gate's enable is the bank's own load condition, and the bank's flops
  take their data directly, with no hold mux.
* Core flops take ``rst_n`` through their data inputs, so the enable of every
  bank with a synchronous reset includes the core reset. That term comes from
  the reset synchronizer's last stage, a flop. Without it, a line held under
  AXI back-pressure when ``rst_n`` falls would keep its valid flag and leave on
  AXI after the release.
* Every enable comes from flops of the cycle before, through a few gates. A
  bank gate's clock arrives earlier than its flops' clock by the subtree below
  it, about 60 to 100 ps at SS, so an enable out of a long cone would miss the
  gate's setup. Where the exact load is decided late in the cycle (the
  scheduler's pick, a link behind a live entry, the entry inside a group), the
  gate opens on a condition from flops that covers it, and the bank keeps a mux
  for the late decision.
* Banks whose flops follow the data macros are cut by byte lane, so that each
  gate's flops lie within about 50 um of each other. This applies to the
  ingress and output-queue gates of release 1.3 too, which were one gate per
  register. No gate drives fewer than 32 flops.

In ``shift`` every gate is open through ``scan_en``. In ``bist`` the
BIST-active flop holds every macro gate and the BIST controller's gate open,
so a run goes through both ports of every macro on every edge, as the macro
models' BIST monitor expects.

OpenSTA passes no rising edge through a kit gate whose enable or test enable
is held at 1, so in ``bist`` the register files and the BIST controller's
flops would go untimed (4,201 unconstrained endpoints in run cts-17). The
flow's sessions therefore read the kit's sequential Liberty from a copy
without the condition on the gates' falling-only arc
(``flow/scripts/setup.tcl``), and sign-off times these gates the same way.

Register files
~~~~~~~~~~~~~~

Each wrapper, ``iwb_rf_64x64`` and ``iwb_rf_128x64``, has a ``u_rclk_gate`` on
``rclk`` and a ``u_wclk_gate`` on ``wclk``. The table gives each port's enable
before the OR with BIST-active, and the pipeline cycle in which it is known.

========================== ======================================== ====================================================
Macro                      Read port, ``u_rclk_gate``               Write port, ``u_wclk_gate``
========================== ======================================== ====================================================
``u_lookup.u_way0`` to     ``index_issue``, the line that the queue An allocation into this way, ``ws_valid_q``,
``u_way3``                 issues: cycle 1, from ``waiting_q`` and  ``ws_alloc_q`` and ``ws_way_q``: cycle 3
                           ``stall_q``
``u_store.u_data0`` to     ``grant_valid``, the scheduler's grant   ``ws_valid_q`` and a byte of the macro's lane in the
``u_data7``                register: cycle 5                        line's mask, from ``ws_slot_q`` and the slot's mask
                                                                    flops: cycle 3
``u_store.u_mask``         ``grant_valid``: cycle 5                 ``ws_valid_q``: cycle 3
``u_store.u_addr``         ``grant_valid``: cycle 5                 An allocation, ``ws_valid_q`` and ``ws_alloc_q``:
                                                                    cycle 3
========================== ======================================== ====================================================

A line writes the data macros only in the lanes where it has bytes, and the
address macro is written on allocation only, so a short write leaves most of
the store's write clocks idle.

Register banks
~~~~~~~~~~~~~~

The table lists every bank gate, 164 in all. Index i is a queue slot, k a byte
lane (bytes 8k to 8k+7), g a group of eight entries and c one of the six event
counters of ``iwb_ahb_regs``. The cycle numbers are those of the pipeline
table. An allocation is ``ws_valid`` and ``ws_alloc`` of the write stage, both
flops.

======================================== ======== ================================ ==============================================
Gate                                     Gates x  Bank                             Enable, from flops of the cycle before the
                                         flops                                     edge
======================================== ======== ================================ ==============================================
``u_ingress.u_beat_gate``                1 x 65   Input register: ``sop``,         ``accept``: the ``pcie_wr_valid`` and
                                                  ``eop``, offset, line address,   ``pcie_wr_sop`` pins with ``ready_q`` and
                                                  requester ID, relaxed flag       ``discard_q``, in the cycle before edge 0
``u_ingress.g_lane[k].u_beat_gate``      8 x 72   Input register: data and byte    ``accept``, as above
                                                  enables of lane k
``u_ingress.g_lane[k].u_residue_gate``   8 x 72   Residue: data and mask of lane k ``beat_valid_q``: cycle 0
                                                  (68 in lane 7, where synthesis
                                                  drops the mask of the top dword,
                                                  which is never residue)
``u_lookup.g_slot[i].u_gate``            5 x 59   Line queue slot i: line address, ``slot_load_q[i]`` and ``line_valid``: cycle
                                                  requester ID, relaxed flag       0, from the beat register, the residue,
                                                                                   ``residue_pending_q`` and ``credit_q``
``u_lookup.g_slot[i].g_lane[k].u_gate``  40 x 72  Line queue slot i: data and mask As the slot's own gate
                                                  of lane k
``u_lookup.u_stage_gate``                1 x 38   Lookup stage (slot, set, the two ``index_issue`` or ``lookup_active``: cycles 1
                                                  set compares) and the write      and 2, from ``waiting_q``, ``stall_q`` and
                                                  stage's fields beside            ``lookup_valid_q``
                                                  ``ws_valid_q``
``u_lookup.u_last_write_gate``           1 x 45   Way, tag and entry of the last   An allocation in the write stage: cycle 3
                                                  way write
``u_lookup.u_way_valid_gate``            1 x 256  Way-valid bits                   An allocation in the write stage, a free in
                                                                                   the store's free stage (``free_stage_valid``),
                                                                                   or the core reset
``u_store.u_valid_gate``                 1 x 128  Valid flags                      An allocation, ``free_valid_q``, or the core
                                                                                   reset
``u_store.u_grant_gate``                 1 x 256  Granted and head flags           An allocation, ``grant_valid``, or the core
                                                                                   reset
``u_store.u_close_gate``                 1 x 128  Closed flags                     An allocation, ``pick_allowed``, or the core
                                                                                   reset
``u_store.u_alloc_gate``                 1 x 256  Strict and has-next flags        An allocation, or the core reset
``u_store.u_free_gate``                  1 x 128  Decoded free entry,              The AXI master's ``free_valid``,
                                                  ``free_select_q``                ``free_valid_q`` to clear it again, or the
                                                                                   core reset
``u_store.g_group[g].u_field_gate``      16 x 96  Epoch and way-word back-pointer  An allocation with ``alloc_next_q[6:3]`` = g
                                                  of entries 8g to 8g+7
``u_store.g_group[g].u_link_gate``       16 x 56  Next-entry links of entries 8g   An append with ``ws_pred[6:3]`` = g, from
                                                  to 8g+7                          ``ws_valid_q``, ``ws_alloc_q``,
                                                                                   ``ws_pred_valid_q`` and ``ws_tail_q``
``u_sched.u_grant_gate``                 1 x 176  Grant register and round-robin   ``pick_allowed`` or ``grant_valid_q``, or the
                                                  masks                            core reset
``u_sched.u_epoch_gate``                 1 x 176  Epoch counters, their zero and   An allocation, ``grant_valid_q``, or the core
                                                  one flags, strict entries        reset
                                                  waiting per epoch
``u_axi.g_slot[i].u_gate``               4 x 59   Output queue slot i: line        ``rd_valid`` (the store's ``read_valid_q``)
                                                  address, requester ID, relaxed   with ``write_pointer_q`` = i: cycle 6
                                                  flag
``u_axi.g_slot[i].g_lane[k].u_gate``     32 x 72  Output queue slot i: data and    As the slot's own gate
                                                  strobes of lane k
``u_axi.g_group[g].u_gate``              16 x 56  Issue-order entry list, places   ``rd_valid`` with ``fifo_write_q[6:3]`` = g:
                                                  8g to 8g+7                       cycle 6
``u_regs.u_rdata_gate``                  1 x 32   Read data held for the ``hclk``  ``access_now``, from ``req_core``, ``ack_q``,
                                                  side                             ``cfg_hold_q``, ``req_write_q`` and
                                                                                   ``req_address_q``
``u_regs.g_counter[c].u_gate``           6 x 32   Event counter c                  Its event flop, a counter clear, or the core
                                                                                   reset
``u_mbist.u_bist_gate``                  1 x 336  BIST status, sequencer, LFSR and ``run_start``, ``drain_q``, ``active_q``, or
                                                  macro bus registers              the core reset
======================================== ======== ================================ ==============================================

Three enables open on a condition wider than the load itself:

* ``pick_allowed``, which opens the scheduler's grant gate and the store's
  close gate, is output-queue credit and no hold (``credit_q``, ``hold_q``)
  with at least one epoch counter above zero (``epoch_empty_q``). Every entry
  that can be picked is valid and ungranted, so it is counted in its epoch,
  and no pick or close can happen while every counter is zero. The pick
  itself, ``grant_valid_next``, comes late in the cycle from the eligible set.
  The assertion ``pick_only_when_allowed`` in ``iwb_drain_sched`` checks the
  cover in every bench run.
* The way-valid gate opens on every free in the store's free stage, whether or
  not the free clears a bit, because ``clear_valid`` reads the freed entry's
  link through a 128-way select.
* A link gate opens on every append in its group, and the entry's own flops
  keep the test that the predecessor is still valid.

Inside the field, link and entry-list groups each entry keeps the select of
its own number, ``alloc_next_q[2:0]``, ``ws_pred[2:0]`` or
``fifo_write_q[2:0]``.

The line queue's slot gates open only for a valid line (``line_valid``). The
test for bytes in the line is taken from the beat's dword enables and the
residue before the rotation, which keeps ``line_valid`` within about nine gates
of the flops. It is still the deepest enable of the block. The enable of
``u_ingress.u_beat_gate`` and its eight lane gates is the only one that starts
at pins. It reads ``pcie_wr_valid`` and ``pcie_wr_sop``, which arrive 470 ps
into the cycle, through two gates.

The BIST controller's gate opens on the start request, which clears the status
at the start edge, and stays open from the rise of ``drain_q`` until the run
ends. That covers the edge that takes the macros and resets the pass, element
and step, and every edge of the run. The state flops (``state_q``,
``drain_q``, ``active_q``, ``idle_seen_q``), the TAP request flops and the
request synchronizer stay on the free clock, because the gate's enable comes
from them.

Banks left on the free clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 183 core flops left on the free clock are control registers of 1 to 12
flops, such as the queue pointers and flags, the outcome flops that reset,
``cfg_q`` and the wrappers' BIST fail flops. The groups of 30 or more flops
below, two of them on the other clocks, are not gated.

================================== ======= ============================================================================
Bank                               Flops   Reason
================================== ======= ============================================================================
``u_regs`` ``hclk`` side:          32, 34  On ``hclk``, outside the core clock that the gating covers. A gate would add
``hrdata_q`` and the request               a subtree to the 76-flop ``hclk`` tree, whose arrival is matched to
fields                                     ``clk``'s for shift.
``u_tap``: data register shift and 32, 15  On ``tck``, outside the core clock, for the same reason.
status
``u_store`` allocation, free and   38      Seven registers of 1 to 8 flops (``alloc_next_q``, ``free_count_q``,
read registers                             ``last_alloc_q``, ``free_valid_q``, ``free_entry_q``, ``read_valid_q``,
                                           ``read_entry_q``), each with a load of its own, none near 32.
``u_axi`` response tracking        30      ``fifo_write_q``, ``fifo_read_q``, ``fifo_count_q`` and ``awaiting_q``,
                                           under 32 flops and moved by three different events.
================================== ======= ============================================================================

Figures
~~~~~~~

``make synth`` of the gated sources as first committed (0a704aa) gave the
figures below, against release-8's synthesized netlist of release 1.3. The
sources of release 1.5 differ from those by one OR in the BIST drain, and
their synthesis in run release-13 gave 63,799 cells.

============================================ ======================== ========================
Figure (``make synth``)                      Release 1.3 (release-8)  Gated sources (0a704aa)
============================================ ======================== ========================
Cells                                        73,528                   63,828
Standard-cell area (um2)                     9,436                    8,624
Flops                                        12,742                   12,739
Of these, on ``clk``                         12,589                   12,586
On ``clk`` behind a gate                     3,753 (29.8%)            12,403 (98.5%)
On ``clk`` on the free clock                 8,836                    183
``ICGx1_ASAP7_75t_R``                        6                        164
``ICGx8DC_ASAP7_75t_L``                      0                        28
Register-file clock pins behind a gate       0 of 28                  28 of 28
============================================ ======================== ========================

Physical design
---------------

The block is laid out by the stage scripts in ``flow/scripts``, with their
settings in ``flow/settings.tcl`` and ``flow/cts_settings.tcl``. The figures
below are from run signoff-3 (``runs/third-run.rst``), and each table names it
in its heading or in the sentence before it. The release run of release 1.1,
release-2 (``runs/release-1.1.rst``), has the same floorplan, grid, RTL and
clock tree scripts. Its placement adds one buffer on ``test_mode``, and its
placement and clock tree figures equal signoff-3's, so the figures of those
stages hold for it too. Where the later stages change a figure, the release
run's is given beside it. Both runs are of release 1.1's RTL, which has no
``CFG.STRICT``. Release 1.3 (run release-8, ``runs/release-1.3.rst``) keeps
the floorplan and pins; its clock trees are described below from that run,
and its other figures (fanout bound, macro-grid stacks, the ECO stage, power,
IR drop and timing) are in its record and the README's targets table. The
other tables of this section were not measured again on release 1.3.

Floorplan
~~~~~~~~~

The outline is 4:1 at 48% utilization, counting cells, taps and macros over the
core. The ten 128x64 macros are 8.36 by 33.6 um and the four 64x64 macros 8.36
by 28 um, which gives 3,745 um2 of macros. The synthesis of the frozen RTL
gives 9,208 um2 of standard cells (``runs/first-signoff.rst``), and
(9,208 + 3,745) / 0.48 = 26,984 um2. Rows and the 4:1 aspect, snapped to the
site and row grid, make that a core of 331.56 by 81.27 um (26,946 um2, 48.1%)
inside a die of 333.72 by 83.43 um (27,842 um2), with a ring of 1.08 um on
every side. This is the outline that the limits take at RTL freeze. The flow
keeps it (``core_area_um2`` in ``flow/settings.tcl``) rather than deriving it
from the netlist that it reads, so that pins and bumps do not move. The RTL of
run signoff-3 synthesizes to 9,484 um2 of cells, 49.1% of the same core.

The core holds 301 rows of 6,140 sites of ``asap7sc7p5t`` (0.054 by 0.27 um),
with VDD and VSS rails on alternate row edges.

The 14 macros stand in one row across the middle of the core, all in
orientation R0 with their pins on the west side. From west to east the row
holds D0 to D3, the four lookup ways, the byte mask and the line address macro,
then D4 to D7. The floorplan stage divides the core width into 14 slots of
23.68 um and places each macro at the east end of its slot, at least 2.16 um
short of the slot's end, with x snapped down to 0.432 um and y centred on the
core and snapped to 2.16 um. In run signoff-3 that gave these positions.

========= ========================== ================== ===============
Macro     Instance                   x (um)             y (um)
========= ========================== ================== ===============
D0        ``u_store.u_data0``        13.824 to 22.184   25.92 to 59.52
D1        ``u_store.u_data1``        37.584 to 45.944   25.92 to 59.52
D2        ``u_store.u_data2``        61.344 to 69.704   25.92 to 59.52
D3        ``u_store.u_data3``        85.104 to 93.464   25.92 to 59.52
Way 0     ``u_lookup.u_way0``        108.864 to 117.224 28.08 to 56.08
Way 1     ``u_lookup.u_way1``        132.624 to 140.984 28.08 to 56.08
Way 2     ``u_lookup.u_way2``        155.952 to 164.312 28.08 to 56.08
Way 3     ``u_lookup.u_way3``        179.712 to 188.072 28.08 to 56.08
Mask      ``u_store.u_mask``         203.472 to 211.832 25.92 to 59.52
Address   ``u_store.u_addr``         227.232 to 235.592 25.92 to 59.52
D4        ``u_store.u_data4``        250.992 to 259.352 25.92 to 59.52
D5        ``u_store.u_data5``        274.752 to 283.112 25.92 to 59.52
D6        ``u_store.u_data6``        298.080 to 306.440 25.92 to 59.52
D7        ``u_store.u_data7``        321.840 to 330.200 25.92 to 59.52
========= ========================== ================== ===============

Each instance is the ``u_macro`` inside the wrapper named in the table. The
snap makes the macro pitch 23.76 um, except 23.33 um before way 2 and D6. The
logic channel in front of each macro's pins is therefore 15.40 um wide, or
14.97 um before way 2 and D6, where the plan had 15.32 um throughout. D0's
channel reaches 12.74 um to the west edge of the core, and D7 ends 2.44 um from
the east edge. The 128x64 macros leave a band of 22.8 um above them and
24.8 um below.

The tap cell step cuts the rows within 2.16 um of each macro, so no cell is
placed in that ring, and the 301 rows become 2,050 row pieces. No other
placement blockage is set. ``TAPCELL_ASAP7_75t_L`` cells stand in the rows at
the step's distance of 25 um, 1,114 of them, and the same cell closes both ends
of every row piece, another 4,100. No cell lies more than 12.42 um from a tap
(run signoff-3, sign-off placement check).

Every pin is one track wide and 0.5 um long, on M5 at the north and south edges
and on M4 at the west edge, and lies on a routing track. PCIe data and
byte-enable pins are ordered along the north edge by byte lane, and AXI data
and strobe pins along the south edge the same way, so lane k lies over or under
the data macro that holds it. Bytes 0 to 31 are at D0 to D3 and bytes 32 to 63
at D4 to D7. The 72 pins of one data macro's eight lanes are spread evenly over
0.8 of the slot width, centred on the macro, and D7's stop at the east edge of
the core. The 69 PCIe address and control pins sit at the north centre over the
ways, mask and address macros, in two halves on either side of ``clk`` and
``rst_n``, which take the middle 2 um of the edge. The 102 AXI address, ID,
response and handshake pins take the same span on the south edge. The 127 west
pins are spread evenly over the core height, with ``hclk`` and the AHB pins at
the top, then the TAP pins, ``test_mode`` and ``scan_en``, and the scan ports
at the bottom. The integration notes give the span of each group and a pin map.

Global placement is routability- and timing-driven at a target density of
0.60. No region or fence is set, so the units settle by their connections to
the pins and the macros, and the bands of the plan are not enforced. In run
signoff-3 the placer put them as below, counted by their flops, which keep
their unit's name in the netlist. North is above the 128x64 macros
(y of 59.52 um or more) and south below them (y under 25.92 um).

.. image:: images/placement.png
   :width: 100%

The picture shows the cells of run signoff-3's final database by unit:
``u_store`` green, ``u_lookup`` red, ``u_ingress`` blue, ``u_axi`` purple,
``u_sched`` orange, ``u_mbist`` pink, ``u_regs`` brown, ``u_tap`` cyan, other
cells light grey and the register files dark grey. Hatched areas hold no
cell, among them the ring around each register file. It was drawn by
``scripts/placement_dump.tcl`` and ``scripts/layout_picture.py``.

============== ====== ===== ====== ===== ============
Unit           Flops  North Centre South Mean x (um)
============== ====== ===== ====== ===== ============
``u_ingress``  1,222  91%   5%     5%    264
``u_lookup``   3,546  30%   43%    26%   249
``u_store``    3,366  59%   25%    17%   103
``u_sched``    356    10%   39%    51%   59
``u_axi``      3,500  0%    0%     100%  179
``u_mbist``    345    0%    34%    66%   177
``u_regs``     318    0%    77%    23%   10
``u_tap``      77     0%    0%     100%  10
============== ====== ===== ====== ===== ============

The output queue and most of the ingress took their planned bands, and the
register block and TAP the west end. The lookup, most of whose flops are the
line queue, spreads over all three bands east of the ways. The scheduler lies
toward the west end and the BIST controller in the south band near the middle,
not in the places that the plan gave them. Signal routing uses M2 to M7, and M1
holds only the cells' own shapes and the rails.

=================================================== ================== ==================
Final database                                      signoff-3          release-2
=================================================== ================== ==================
Standard cells, tie cells included                  82,660, 11,648 um2 83,464, 11,773 um2
Of these, registers                                 12,740             12,740
Of these, clock buffers, delay cells and gates      2,684              not counted
Of these, hold buffers                              4,426, 322.7 um2   4,443, 323.9 um2
Tap and end cells                                   5,214              not counted
Register files                                      14, 3,745 um2      14, 3,745 um2
Fill and decap cells                                102,575            102,317
Utilization, cells, taps and macros over the core   57.7%              58.2%
=================================================== ================== ==================

Power grid
~~~~~~~~~~

The grid is built by pdngen from ``flow/scripts/grid.tcl``, with its widths and
pitches in ``flow/settings.tcl``. The cells draw from M1 and M2 rails on the
row edges. Each M9 strap is stacked straight down to every M2 rail of its own
net that it crosses, so along a rail the stacks of its net stand 5.556 um
apart. M8 straps tie the M9 straps together across the block, and each
macro has M5 straps of its own, stacked up to M8. M3 to M7 carry no straps,
only the landing pads of the stacks. A stack is two cuts wide, which leaves
M3 to M7 beside it free for signals.

===================== ================================================= ======== ============= ===============
Layer                 Shapes                                            Width    Pitch of one  signoff-3,
                                                                        (um)     rail (um)     VDD / VSS
===================== ================================================= ======== ============= ===============
M1, M2                Rails on the row edges, the two nets alternating  0.018    0.54          1,021 / 1,017
                                                                                               pieces a layer
V1                    Cuts of 18 nm along the whole of each rail        \-       0.036 along   \-
                                                                                 a rail
V2 to V8              Stacks from M2 to M9 wherever an M9 strap crosses \-       5.556 along   7,180 / 7,118
                      a rail of its net, two cuts 114 nm apart on each           a rail
                      level but V5, which has one
M8                    Straps across, each over a rail of its own net,   0.36     2.16          38 / 74
                      one VDD and two VSS in every 2.16 um
M9                    Straps up, the two nets alternating 2.778 um      1.6      5.556         60 / 60
                      apart
V8 (mesh)             3 by 14 cuts, 114 nm apart, where an M8 and an    \-       \-            2,280 / 4,440
                      M9 strap of one net cross
M5 (macros)           Straps up over each macro, the two nets 1 um      0.216    2.0           56 / 56
                      apart
V4 (macros)           Two bar cuts where a strap crosses a macro's M4   \-       \-            2,048 / 2,064
                      supply pin
V5 to V7 (macros)     Stacks from M5 to M8 of 12, 12 and 15 cuts, 78 nm \-       \-            808 / 1,696
                      apart, where a strap meets an M8 strap of its net
===================== ================================================= ======== ============= ===============

The stacks from the rails use a cut pitch of 114 nm because they include V8,
whose 40 nm cuts need 57 nm of space. Where a stack meets an M8 strap its two
V8 cuts then fall on two of the mesh's own, since 14 columns at that pitch fit
in an M9 strap and 3 rows in an M8 strap, both centred. The macro stacks end at
M8 and keep 78 nm. VSS has two M8 straps to each VDD strap, because it has no
bump east of x = 288 um and its current there runs along M8.
``check_power_grid`` passes on both nets in the pdn stage, and the sign-off
grid check found both connected and fed (run signoff-3).

The block assumes the chip's bumps on a 50 um grid for each rail, in two rows
at y = 16.7 and 66.7 um. VDD bumps stand at x = 13.08 um and every 50 um to
313.08 um (seven columns), and VSS bumps 25 um along from each, from 38.08 to
288.08 um (six columns). A bump is a 16 um pad centred on an M9 strap of its
rail, which is why there are nine M9 straps of each rail in 50 um. The nearest
pitch on the manufacturing grid is 5.556 um, so the straps drift up to 24 nm
from the eastern bumps. The sign-off configuration lists the bumps as the
sources of the static IR analysis, each fed at three points 6 um apart along
its strap (y = 10.7, 16.7 and 22.7 um, and 60.7, 66.7 and 72.7 um), which
makes 42 points for VDD and 36 for VSS, all at the ideal supply.
``flow/scripts/grid_drop.tcl`` reads the same list, so a change to the grid can
be judged on a placed database before a full run. The grid was sized that way
after signoff-1's drop of 4.13% on VDD and 4.33% on VSS
(``runs/power-grid.rst``).

Static IR drop
~~~~~~~~~~~~~~

The specification's limit is under 3% per rail at 1.25 times the peak workload
power. Static drop scales with current, so that is 2.4% at the workload's own
power, which is what the sign-off check measures. The workload is full-rate
unmerged lines in and out with every macro active (bench run test=workload).
The specification assumes 2 mW for each macro, but the register files'
Liberty gives each about 4.75 mW in the workload (4.58 mW internal, 0.13 mW
leakage and the rest switching). Power and drop are analysed with the Liberty
figure alone, so the analysis is conservative for the macros. That Liberty is
a typical view only, so power and drop are estimates.

=============================== ========== =================== ===================
Figure                          Limit      signoff-3           release-2
=============================== ========== =================== ===================
Workload power at TT            \-         106.1 mW            106.2 mW
Of it in the 14 register files  \-         66.6 mW             66.6 mW
Worst VDD drop                  2.4%       2.00% (14.0 mV)     2.00% (14.0 mV)
Worst VSS drop                  2.4%       1.84% (12.9 mV)     1.84% (12.9 mV)
Average VDD / VSS drop          \-         4.2 / 3.6 mV        not read
=============================== ========== =================== ===================

The worst VDD point is a clock buffer at (214.70, 52.11) um, in the macro row
between the two bump rows, and the worst VSS point is at (319.09, 57.78) um,
east of the last VSS bump column. The plan estimated about 2.7 W/mm2, or 73 mW
over the core. The block draws 106.1 mW, 3.9 W/mm2, and 66.6 mW of that is the
register files' Liberty figure.

Clock trees
~~~~~~~~~~~

The three trees are built by ``flow/scripts/cts.tcl``, and from release 1.3
``clk`` has a trunk of the block's own ahead of the tree builder
(``flow/scripts/clock_trunk.tcl``, settings in ``flow/cts_settings.tcl``).
Their buffers and delay cells are LVT like the flops, and the ``ICGx1`` clock
gates are RVT. Before routing, clock wires are estimated on M5. Releases 1.1
and 1.2 left the whole ``clk`` tree to the builder from the port; that tree and
its figures are in ``runs/clock-tree.rst`` and ``runs/release-1.1.rst``.

The stage first takes the clock pins of the register files' gates off the
net, because the tree builder would give them a tree of their own, clocked well
ahead of the flops. It then builds the trunk:

- A ``BUFx16f`` root 2 um below the ``clk`` pin, in the middle of the north
  edge, drives the trunk's centre buffer on the trunk line at y = 41.7 um, the
  middle of the die's height.
- Two binary levels below the centre, 2 and 4 ``BUFx16f`` buffers at the
  centres of equal slices of the core's width, all on the trunk line, so the
  trunk runs east and west along the long axis.
- Up to 16 taps, one for the registers and bank gates north and one for those
  south of the line in each of 8 equal slices, each a ``BUFx16f`` at the
  centre of its sinks and fed from the level-2 buffer of its slice. In run
  release-8 the taps carried 210 to 939 registers. With the gates of release
  1.4 only 183 core flops stay on the free clock, and in run cts-17 the 13
  taps that have sinks carry 0 to 45 registers and 1 to 50 bank gates.

The trunk's nets route at double spacing with the layers' own width, since
M2 to M7 carry rectangle-only rules and width tables with no double width
(``runs/spin.rst``). The bank gates stay off the tap nets while
``clock_tree_synthesis`` builds a tree below each tap and each gate output only
(``-clk_nets``), from ``BUFx16f`` buffers with leaves of up to 20 registers
within 40 um, and the small ``hclk`` and ``tck`` trees. Then:

- Each bank gate joins the tap of the slice where it stands once the tree is
  built. The gates of each 25 um square share a ``BUFx16f`` feed buffer on the
  tap's net, and a gate alone in its square hangs on the tap's net. On the bare
  tap nets up to 47 gates came out 85 ps behind the tap at SS.
- Each register-file gate (``ICGx8DC``) moves to its pin and is fed from the
  net that feeds the leaf buffer of the nearest free register, and for the way
  macros the nearest free lookup register, which keeps the unshared clock path
  of the lookup cycle short. Only free leaves qualify, since a gated feed would
  gate the macro twice. The nearest such register is 8.8 to 51.6 um away in
  run cts-17, where release-8's leaf buffers found one 3.6 to 16.9 um away.
- A leaf whose registers span more than 50 um (width plus height) is cut
  along its longer side into parts no longer than 25 um, each with a copy of
  the leaf buffer on the same feed net. Run release-8 cut 77 leaves, most of
  them under the slot gates, and run cts-17 cut 48.
- A leaf buffer whose farthest register lies more than 40 um away (Manhattan,
  pin to pin) moves to its registers' centre, so that the long wire is on the
  net that feeds it, and the builder's dummy loads on a leaf net stand beside
  their leaf buffer. The builder left the lane 0 leaves of the ``u_axi``
  slots at their branch points, 91.6 to 95.6 um from their registers, which
  gave 62.4 ps of clock-pin slew at TT in run release-15. Run release-16
  moved 52 leaf buffers and 62 dummy loads, and left 3 of 1,322 leaves
  reaching past 40 um, none past 42.0 um, at the tree stage
  (``scripts/leaf_reach.tcl``).
- The scan chains are re-ordered along the built leaves
  (``flow/scripts/restitch.tcl``): leaf changes along the chains went from
  6,437 to 2,671 in run release-8, and from 9,945 to 5,027 over 1,316 leaves
  in run cts-17.
- Branch lift: the leaves of one tap or one gate come out early or late
  together, so ``BUFx2`` cells ahead of a tap or gate move them all. Taps are
  lifted first and the gates below them by what is still missing, each until
  its latest leaf is within one cell of the tree's latest (15 cells over three
  rounds in run release-8, 423 in run cts-17).
- Leaf balance: every ``clk`` leaf, a register-file gate included, is delayed
  with ``BUFx2`` cells up to the latest leaf at the slow corner, in four
  passes, leaving any leaf within 4 ps of the latest alone. No pass puts a leaf
  past the latest.
- Every round of the lift and the balance is timed after legalization, since
  legalizing stacked delay chains made leaves up to 23 ps later than the
  balance had seen.

=============================================== ============ ===================
``clk`` tree (run release-8)                    Cell         Count
=============================================== ============ ===================
Root under the pin, trunk centre and two levels ``BUFx16f``  1 and 7
Taps, 210 to 939 registers each                 ``BUFx16f``  16
Gate branches and gates                         ``BUFx16f``, 2 and 6
                                                ``ICGx1``
Builder's trees below taps and gates, with      ``BUFx16f``  835, 77 of them
``hclk`` and ``tck``                                         copies of cut leaves
Register-file leaves                            ``BUFx12f``  14
Branch lift, leaf balance, ``hclk`` and ``tck`` ``BUFx2``    1,390
root chains
Builder's dummy loads                           various      80
=============================================== ============ ===================

Release 1.4's tree at the clock tree stage of run cts-17
(``runs/clock-gates.rst``); its routed figures are under Skew and insertion
below:

=============================================== ============ ===================
``clk`` tree (run cts-17)                       Cell         Count
=============================================== ============ ===================
Root under the pin, trunk centre and two levels ``BUFx16f``  1 and 7
Taps, 0 to 45 registers each                    ``BUFx16f``  13
Feed buffers of the bank gates                  ``BUFx16f``  26
Bank gates                                      ``ICGx1``    164
Register-file gates                             ``ICGx8DC``  28
Builder's trees below taps and gates            ``BUFx16f``  1,653, 48 of them
                                                             copies of cut leaves
Branch lift and leaf balance                    ``BUFx2``    1,397
``hclk`` and ``tck`` root chains                ``BUFx2``    17 and 18
=============================================== ============ ===================

At that stage ``clk`` reaches its registers and register files at 413.1 to
446.4 ps at SS and 245.4 to 280.1 ps at FF, a skew of 33.3 and 34.8 ps, and
the gates at the register-file pins give those pins a 35 ps edge at SS. The
insertion at SS is 3.6 ps inside its limit, because the flops of the wide
banks (the BIST controller, the store's field groups, the line queue's lanes)
are placed 100 to 230 um apart and take 150 to 190 ps below their gates.

``hclk`` (77 clock pins) and ``tck`` (78) have small trees at the west end.

The tree stage repairs setup and hold at SS and FF with 10 ps margins. The
flow's SDC leaves hold between the three clocks untimed, as in ``func``, so
hold in ``shift`` is repaired by a stage of its own, described below.

After routing, the ECO stage (``flow/scripts/eco.tcl``) moves groups of the
tree's sinks by a flavour swap on the topmost buffer above them. While the
latest sink at SS is past 445 ps, each topmost buffer that drives such a sink,
and whose sinks all stand at least 15 ps after the earliest one, goes one
flavour faster. Then, while the sinks spread over more than 55 ps, each
topmost buffer that drives a sink more than 55 ps before the latest, and whose
sinks all stand at least 15 ps before the latest, goes one flavour slower. A
swap moves its sinks by less than 15 ps, so neither end of the spread can
pass the other's limit. Routing moves leaves against each other because the
estimate on M5 does not see the routed layers. In run release-10 the gated
tree's sinks spread from 389.1 to 449.1 ps at SS, where the stage of that
release, which slowed only buffers whose sinks were all early, took 257
buffers one flavour slower for a 45 ps aim. On the same routed database the
two feed buffers of tap 5 north made faster bring the latest sink to 441.5 ps
and the spread to 52.5 ps.

Global and detailed routing take clock nets on M3 to M7. The trunk's nets
carry the double-spacing rule, and the tree builder gives its own root nets a
rule of default width and double spacing; every other clock net routes with
the default rule. The routed clock wire by layer was not measured for
release 1.3 (release 1.1's is in ``runs/release-1.1.rst``).

Skew and insertion
^^^^^^^^^^^^^^^^^^

The trees are held to the bounds below at SS and at FF, over every register,
latch and macro clock pin of each clock. A clock gate's own clock pin stands
ahead of its subtree and is left out, since its enable is timed by the
clock-gating check. ``scripts/check_clock_tree.tcl`` measures them on the
routed database with its extracted parasitics (``make check-clock-tree``).

============================= ================= ================= =================
Figure, run release-8         ``clk``           ``hclk``          ``tck``
============================= ================= ================= =================
Clock pins, gates included    12,623            77                78
Arrival at SS (ps)            295.1 to 346.1    353.6 to 356.3    361.7 to 363.9
Arrival at FF (ps)            184.9 to 213.3    196.8 to 199.8    201.9 to 204.4
Of these, the 28 register     313.5 to 339.5    \-                \-
file pins at SS (ps)
Of these, the 28 register     192.2 to 208.2    \-                \-
file pins at FF (ps)
Six gates at SS (ps), not     88.8 to 150.0     \-                \-
judged
Six gates at FF (ps)          59.9 to 90.5      \-                \-
Skew at SS / FF (ps)          51.0 / 28.4       2.7 / 3.0         2.2 / 2.4
Skew limit (ps)               60                100               100
Insertion at SS / FF (ps)     346.1 / 213.3     356.3 / 199.8     363.9 / 204.4
Insertion limit (ps)          450               450               450
============================= ================= ================= =================

Release 1.4 (run release-12), with the 192 gates of the clock gating section:

==================================== ============== ============== ==============
Figure, run release-12               ``clk``        ``hclk``       ``tck``
==================================== ============== ============== ==============
Clock pins, gates included           12,806         77             78
Arrival at SS (ps)                   388.9 to 427.2 411.0 to 414.5 427.8 to 429.7
Arrival at FF (ps)                   231.5 to 257.7 228.6 to 232.2 237.1 to 239.1
The 28 register file pins at SS (ps) 394.4 to 410.9 \-             \-
The 28 register file pins at FF (ps) 232.1 to 241.2 \-             \-
192 gates at SS (ps), not judged     207.4 to 371.1 \-             \-
192 gates at FF (ps)                 130.6 to 220.9 \-             \-
Skew at SS / FF (ps)                 38.3 / 26.2    3.5 / 3.6      1.9 / 2.0
Skew limit (ps)                      60             100            100
Insertion at SS / FF (ps)            427.2 / 257.7  414.5 / 232.2  429.7 / 239.1
Insertion limit (ps)                 450            450            450
==================================== ============== ============== ==============

The latest ``clk`` pins are the ingress's beat flops of lane 7, 22.8 ps inside
the insertion limit at SS. In release-10 the same pins stood at 449.1 ps: the
ingress lanes beside the PCIe ports came out of routing 9 to 18 ps earlier in
release-12 (``runs/release-1.4.rst``). ``clk`` reaches its registers 80 to
95 ps later than in release 1.3, and ``hclk`` and ``tck``, which follow its
mean, about 60 ps later. The sign-off clocks check reads 41.4 ps of clock-pin
slew at TT against 60 ps.

In release 1.6 (run release-16, ``make check-clock-tree``) ``clk`` has
53.4 ps of skew at SS and 53.2 ps at FF, and an insertion of 444.1 and
283.9 ps; ``hclk`` 2.8 ps and 428.3 ps, ``tck`` 3.3 ps and 430.8 ps at SS.
The routed tree's latest sink came 16.3 ps after the tree stage's estimate,
and the ECO stage's clock step took 12 flavour swaps to bring it from
460.5 ps to 444.1 ps. The sign-off clocks check reads 36.2 ps of clock-pin
slew at TT, with the far leaves moved (Clock trees above).

The 60 ps on ``clk`` is 5% of its period and also the 15 to 45 ps of derate on
the unshared path that the lookup budget below allows. An insertion of 450 ps
carries at most about 23 ps of OCV derate into any path. In release-2, with
the builder's tree from the pin, the same check gave ``clk`` a skew of
52.0 ps at SS and 48.2 ps at FF and an insertion of 398.9 ps and 249.7 ps,
with 1,807 delay cells. The trunk takes 52.8 ps off the insertion at SS and
uses 1,376 delay cells on ``clk`` (1,361 in the leaf balance and 15 in the
branch lift). The sign-off clocks check reads 25.1 ps of clock-pin
slew at TT, worst of 12,744 pins, against its limit of 60 ps, and finds the
``clk`` registers on port paths within 30.9 ps of their mean arrival at SS
(run release-8). The clock network draws 10.3 mW at TT on the workload,
against 10.8 mW in release-2.

Shift mode
^^^^^^^^^^

In ``shift`` one tester clock drives all three trees, and a chain passes from
one domain to another. On signoff-1's placement the plain trees brought
``hclk`` and ``tck`` to their registers at 77 to 91 ps at SS, against 300 to
400 ps for ``clk``, and paths from them into ``clk`` failed hold by up to 194
ps (``runs/clock-tree.rst``). The stage therefore puts a chain of ``BUFx2``
cells ahead of the ``hclk`` and ``tck`` roots and lengthens it, in at most four
rounds, until the clock's mean arrival at its registers is within 6 ps of
``clk``'s or later. The chains follow the trunk's earlier mean. ``flow/scripts/cts_shift.tcl``
then reads the shift constraints on the built tree and repairs hold across the
three clocks and at the scan ports before routing, and the ECO stage swaps
for shift hold again on the routed database. Shift takes every input at 0 ps
after its clock's mean arrival, so the paths from the ports hold by the hold
buffers behind them. The stage lists the hold and port buffers of every such
path with less than 30 ps of shift hold, and global route's setup repair in
func leaves them alone. Without that, in run release-10, the setup repair
sped three of the four buffers behind ``scan_in[0]`` to SLVT, and the routed
block missed shift hold by 27.3 ps on the flow's timer until the ECO swapped
them back.

=============================================== ===================================
Shift balance (run release-8)                   Figure
=============================================== ===================================
Mean arrival at the tree stage, SS              ``clk`` 348.5, ``hclk`` 353.1,
                                                ``tck`` 354.4 ps
Worst shift hold before and after               -57.9 ps, +10.0 ps with 31 hold
``cts_shift.tcl``                               buffers
ECO stage's shift session                       3 swaps
Shift setup and hold at sign-off, SS            +4,062.5 ps, +2.0 ps
Shift hold at sign-off, TT and FF               +4.2 ps, +4.7 ps
=============================================== ===================================

The tree stage figures are on the placement estimate.

Sizes and margins
-----------------

Lookup cycle
~~~~~~~~~~~~

The lookup cycle is the critical one. The way words arrive after the macro's
218 ps access, and the compare, way select, forwarding and merge decision must
finish within the same cycle.

=========================================== ===========
Item                                        ps
=========================================== ===========
Period                                      1176
Setup uncertainty                           -35
Macro access, 218 ps with a 10% derate      -240
Scan-flop setup                             about -38
Derate on the unshared clock path           -15 to -45
Left for logic                              818 to 848
=========================================== ===========

That leaves about 820 ps at the worst end. The logic carries its own 5% derate,
so about 790 ps of SS logic delay fits, for a 36-bit compare, a four-way select,
the forward muxes and the merge decision. The macro timing rests on the kit's
typical-only Liberty, so these figures are estimates. SLVT cells, at most 32% of
all cells, are kept for this path and the AXI ready paths.

Ports
~~~~~

Every port is registered at the boundary, with a buffer on every port that
switches. The AXI readies drive only the flags and pointers described above.

=============== ======== ============ ============================================
Port group      Period   Outside      Left inside, after uncertainty
=============== ======== ============ ============================================
PCIe in         1176 ps  470 ps       671 ps
PCIe out        1176 ps  500 ps       641 ps
AXI in and out  1176 ps  590 ps       551 ps
AHB in and out  2.5 ns   1.25 ns      1.175 ns
TAP             20 ns    10 ns        9.9 ns (func, bist)
Every pin       10 ns    4.5 ns       5.4 ns (shift)
=============== ======== ============ ============================================

``tap_tdo`` is launched on the rising edge of ``tck``, which gives the 10 ns
outside budget a full period.

Queues
~~~~~~

The line queue has 5 slots and the output queue 4 slots, from the loops derived
above. Both are sized for one line per cycle with no slack, so a register added
to either loop needs one more slot.

Cells and flops
~~~~~~~~~~~~~~~

The first synthesis of the full RTL gave the figures below
(``runs/first-synthesis.rst``). The plan had estimated about 50,000 instances
and 10,000 flops.

=============================== ==================
Figure                          First synthesis
=============================== ==================
Cells                           70,855
Standard-cell area              9,178 um2
Flops                           12,501
Flops with asynchronous reset   21, all in the TAP
Clock gates                     6
=============================== ==================

The flop count agrees with an estimate by part, in which the line queue
accounts for most of the difference from the plan. The plan had a single skid
register in its place.

================================= ==================
Part                              Flops (estimate)
================================= ==================
Ingress and residue               1,300
Line queue, 5 slots of 635 bits   3,200
Lookup stages and way-valid       600
Entry flops and free list         3,250
Scheduler                         150
Output queue and issue list       3,500
Registers, BIST and TAP           700
Total                             12,700
================================= ==================

The cell count is within the specification's ceiling of 100,000 synthesized
cells. Of the 12,501 flops, all but the three of the reset synchronizer go into
the chains, which gives chains of about 780 flops. Hold buffers must stay under
8% of the cell area, about 730 um2.

The lookup keeps four ways, and the block its 14 macros, which the scope
names. A synthesis of the current RTL with two ways gives 70,545 cells against
73,854 with four, 4.5% fewer (``runs/two-way-trial.rst``), so the way count
does not bring the block near 50,000 cells. The planned size is corrected to
the measured one, 73,854 synthesized cells with four ways.

Protocol models
---------------

The chain, merge, epoch and free rules were checked with two Murphi models in
``model/`` before the RTL of the lookup, store and scheduler was written. Both
check ownership, data, order and deadlock. ``make model`` runs them outside CI,
and ``make -C model faults`` plants each known fault in a copy of a model and
fails unless every one is caught. ``model/README.rst`` has the full tables.

The message model, ``iwb_messages``, takes one message per step (a write
accepted, a lookup outcome, the write stage landing, a grant, an AXI issue, a
response), so appends meet grants and frees in every order. The pipeline model,
``iwb_pipeline``, takes one clock edge per step and follows the pipeline above
cycle by cycle, with replay from the line queue, the way macros and their
corrupt read on a write edge, way-valid flops, forwarding by set, the entry
flops, the allocation register, the epoch counters, the grant register with
output-queue credit, the store read and the way-valid clear on a free.

============ ============================================================ ========= ======
Model        Size                                                         States    Time
============ ============================================================ ========= ======
iwb_messages 2 lines in one set of 2 ways, 4 entries, 2-bit epoch, line   1,307,085 23 s
             queue of 1, 2 output-queue slots, 3 writes pending per line
iwb_pipeline 3 lines (two in one set), 1 way per set, 3 entries, 1-bit    2,038,056 51 s
             epoch, line queue of 3, 1 output-queue slot, 2 writes
             pending per line
============ ============================================================ ========= ======

The pipeline model is cut down to 3 entries, because with 4 it passed 34 million
states without finishing in five minutes. Both models leave out byte masks and
data beyond a write id, the align stage and residue lines, separate AW and W
handshakes, configuration hold, BIST drain and resets. The pipeline model moves
read data into the output-queue slot one cycle earlier than the RTL, which only
shortens the time to a response.

Every planted fault is caught.

===================================== ================================= ====================
Rule removed                          Caught as                         Faults
===================================== ================================= ====================
R1, close when pickable               Merge lands on or after the read  pipeline 1,
                                                                        messages 6
R2, head behind a granted entry       Deadlock                          messages 1,
                                                                        pipeline 2 and 9
R4, forwarding by set                 Corrupt way word, two chains      pipeline 6 and 7
R5, way-valid clear and set-wins      Line out of order, two chains     messages 2,
                                                                        pipeline 12 and 13
R6, wait for the new epoch            Deadlock                          messages 3,
                                                                        pipeline 3
Wait on epoch k+2, the wrap           Deadlock                          messages 7,
                                                                        pipeline 8
Newest counts the write stage         Strict write before an older one  messages 4,
                                                                        pipeline 5
Allocation register                   Entry allocated while in use      messages 5,
                                                                        pipeline 11
===================================== ================================= ====================

Pipeline faults 4 and 10 each remove one half of the R5 rule and pass, since
either half is enough alone.

The models settled these decisions:

* A strict allocation also waits on epoch k+2, as described under Epochs. The
  models use the RTL's rule, which waits for that epoch's strict entry only,
  with the flag dropping one edge after its grant is registered.
* The pipeline model's 1-bit epoch makes k+2 the current epoch, so there a
  strict allocation still in the write stage also counts as busy. Without that
  term the 1-bit model deadlocks in 8 edges (planted fault 15). At 4 bits the
  write stage always allocates in the current epoch, never in k+1 or k+2, so
  the RTL needs no such term. This last step rests on that invariant and on
  reasoning, not on a 4-bit model run.
* In the pipeline model an entry opens when its valid flop is set, so the line
  one behind an allocation to the same line appends. The RTL merges it, as
  described under Open and closed.
* The message model closes an entry while it is pickable instead of keeping a
  closed flag. That allows more merges than the RTL and is safe because its
  grant waits for a pending merge.

Each counterexample became a bench case. Bench run test=ordering replays the
epoch-wrap trace with 16, 18 and 20 strict writes behind a W stall and 22
behind an AW stall, and the cross-set strict merge. Bench run test=same_set
covers the R4 and R5 way cases, and bench run test=store_full the allocation
faults with all 128 entries in use.

Strict mode
-----------

The configuration bit ``CFG.STRICT`` (bit 11) turns relaxed ordering off.
While it is set, the ingress hands every line to the lookup as strict, whatever
``pcie_wr_ro`` says, so every line leaves only after every older line. A
receiver may always ignore relaxed ordering, so the bit may be set or cleared
at any time. It is the workaround for a host or fabric that mishandles
reordered writes. Release 1.2 delivered the bit as an ECO on release 1.1's
routed database (commit c80eb29, ``runs/eco-strict.rst``), and it is part of
the base sources from release 1.3 on.

================= =================================================================
Module            Logic
================= =================================================================
``iwb_ahb_regs``  ``req_wdata_q`` and ``cfg_q`` are 12 bits wide. ``CFG`` reads
                  back bit 11 and resets to 0x030 with it clear. The bit is taken
                  at ``cfg_apply`` with the other fields, and ``rst_n`` clears it.
``iwb_ingress``   ``line_ro = beat_ro_q && !cfg_strict``.
``punakha_iwb``   ``cfg_strict`` (``cfg_q[11]``) runs from the registers to the
                  ingress.
================= =================================================================

Where a line's attribute is fixed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The attribute is taken once, at the edge where the ingress hands the line to
the line queue. From there on the merge rule, the entry's strict flop, the
epochs and ``axi_awuser[16]`` all read the stored flag, so the attribute stays
the same from lookup to issue and no unit behind the ingress knows about
``STRICT``. A line takes the setting in force when it leaves the ingress.

Most lines leave one edge after their last beat, so for them that is the
setting at acceptance. The exception is the residue line of an unaligned write,
which waits in the ingress for line queue credit as long as the queue is
stalled. Take a one-beat write of 64 bytes to 0x1020, accepted with the last
credit while a full set stalls the queue. Its first line, 0x1000, leaves with
that credit, and the 32 bytes for line 0x1040 wait. If a ``CFG`` write changes
``STRICT`` in the meantime, line 0x1040 takes the new setting although its
write was accepted before the ``CFG`` write began. The interface therefore lets
a line held in the ingress across a ``CFG`` write take either attribute. Lines
that left before the write keep theirs, and lines accepted after its
acknowledge take the new one.

Testbench
~~~~~~~~~

The reference model keeps the setting as the lines leaving the ingress see it.
From the start of a ``CFG`` write that changes ``STRICT`` until its
acknowledge, a relaxed line may take either attribute, and so may the lines of
the last beat taken before the write, which can still be in the ingress. When
such a line opens an AXI write, the model reads the attribute it took from
``axi_awuser[16]`` and, if it is strict, holds it to the strict rule. Every
other line must show exactly the attribute that the model gave it.

The bench has at most twelve runs. The ``STRICT`` cases therefore share one run,
test=strict, which also carries the ``STRICT`` workload, and the two ordering
seeds share the run ``+test=ordering +seed=1 +rounds=2``, which repeats the
test with seed 2 after seed 1.

=========================================== ============== ==============================================
Case                                        Run            Checked
=========================================== ============== ==============================================
Read-back of bit 11                         test=registers ``CFG`` reads 0xFFF after all ones are written,
                                            test=strict    and 0x030 after reset
Sustained full-rate lines with ``STRICT``   test=strict    Throughput, below
set, 6,000-cycle window
500 random writes with random               test=strict    Every line strict, and every AXI write after
``pcie_wr_ro`` and AXI stalls                              every line accepted before it
``STRICT`` set and cleared 12 times in      test=strict    Attributes as above, ``CFG`` read after each
traffic, with AXI stalls                                   write
Residue line held across a ``CFG`` write    test=strict    The line ahead of it and the lines in the queue
(design review E4), clearing and setting                   keep their attribute, lines after the
                                                           acknowledge take the new one
BIST start with ``STRICT`` set              test=strict    Lines taken before the start leave first, the
                                                           run passes, ``STRICT`` stays set
``ahb_hresetn`` alone with a ``CFG`` write  test=strict    The first read after the release returns the
of ``STRICT`` pending, 13 offsets                          old or the new value, and later lines follow it
``rst_n`` alone in mid-traffic with         test=strict    ``CFG`` read across the reset gives 0x030, and a
``STRICT`` set                                             relaxed write taken in the first cycle after the
                                                           reset leaves relaxed
=========================================== ============== ==============================================

In the residue case the spill line took the new setting both ways, relaxed
when ``STRICT`` was cleared and strict when it was set. In the ``ahb_hresetn``
case the AXI address channel is held through the reset, or released 1 to 12
``hclk`` cycles ahead of it. The write was dropped when the channel was held and
at 1 to 4 cycles, applied although its transfer was cut off at 5 to 10 and at
12, and completed at 11.

Results
~~~~~~~

On the sources at commit 9c04b38, ``signoff run signoff/punakha_iwb.toml
--only lock,design,bench`` passes all twelve runs, test=strict among them,
which take about 3 s together. The ``STRICT`` workload sends the same lines as
test=workload. Each strict line opens an epoch of its own, and an entry counts
the epoch before it as drained when only the entry in the grant register is
left there, so strict lines to different lines still leave one a cycle.

=============================== ============== ================ ===============
Workload                        Run            Ingress (GB/s)   Egress (GB/s)
=============================== ============== ================ ===============
Default setting                 test=workload  54.42            54.42
``STRICT`` set                  test=strict    54.42            54.42
=============================== ============== ================ ===============

``make signoff-tests`` on the same sources gives the coverage and the default
draw of mutants below, with no survivor. The ``--seed 2`` row comes from
release 1.2's ``make strict-tests`` at commit c80eb29, which ran on a patched
copy of the sources whose RTL and bench files are the same as those at
9c04b38. That draw leaves the five mutants 27, 93, 103, 104 and 106, which
survive on release 1.1 too and change nothing at the ports and registers
(``runs/mutants.rst``).

================================ ==================== ========================
Check                            Figure               Limit
================================ ==================== ========================
Line coverage                    97.1% (841 of 866)   90%
Branch coverage                  96.0% (357 of 372)   90%
Mutants, default draw            30 of 30, 20 of 20   26 of 30, 14 of 20
Mutants, ``--seed 2``            29 of 30, 16 of 20   26 of 30, 14 of 20
================================ ==================== ========================

At c80eb29 neither draw put a mutant in the logic of ``STRICT``, so we also
ran test=strict there on copies of the RTL with the ingress ignoring
``STRICT``, bit 11 missing from the ``CFG`` read, ``cfg_q[11]`` without its
reset, and ``axi_awuser[16]`` cleared at issue instead of at the ingress. The
run failed on each. The twelve runs also passed at gate level on release 1.2's
ECO database in run signoff-strict-1 (``runs/eco-strict.rst``). Release 1.3 has
no netlist yet, so the bench has not been run on one for it.

Protocol models
~~~~~~~~~~~~~~~

The Murphi models cover ``STRICT`` without a rule of their own. In both, the
attribute of every write is a free choice made when the write enters the line
queue, which is the point where the RTL fixes ``line_ro``. In ``iwb_messages.m`` the rule "accept write" is a
ruleset over the line and ``s: boolean``, its guard does not read ``s``, and
the only writes of the flag are ``line_queue[queue_count].strict := s`` there
and ``entries[e].strict := w.strict`` when the write lands. In
``iwb_pipeline.m`` the edge rule takes ``strict: boolean`` as a parameter,
restricted only when no line arrives (``new_line < LINES | !strict``), and the
flag is again written only into the new queue slot and into the entry that the
write lands in. Replay and the queue shift copy the whole record. Every
sequence of attributes is therefore explored, including all strict and a change
at any write, so ``STRICT`` adds no behaviour that the models do not already
check. The residue line and configuration hold stay outside the models.
