Punakha-IWB design review
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Findings R1 to R12 come from that review,
S1 to S5 from a second reading of the plan, M1 from the protocol models, and
T1 from a reading of the RTL's clock-domain crossings.
Every fix is part of the specification, and each case names the bench runs,
models or layout runs that cover it. A bench run is one ``+test`` run of the
testbench, and ``make -C model faults`` plants each known fault in the models
and fails unless every one is caught.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two writes to one line, two apart. The second merges into the first's
       entry in the cycle it is granted, and its bytes land on the read edge and
       are lost.
     - serious
     - An entry closes to merges at the first edge at which it could be picked,
       one edge before its earliest read.
     - bench runs test=ordering (seeds 1 and 2) and test=axi_stalls, model
       iwb_messages, model iwb_pipeline, ``make -C model faults``
   * - R2
     - A relaxed then a strict write to one line, back to back. The strict
       entry is linked behind an entry granted on that edge, never becomes a
       head, and its epoch never drains.
     - serious
     - An entry appended behind a predecessor that is freed, granted, or in the
       scheduler's grant register is itself its chain's head.
     - bench run test=ordering (seeds 1 and 2), model iwb_messages, model
       iwb_pipeline, ``make -C model faults``
   * - R3
     - AW taken but W stalled while the next line arrives. A single output
       stage overwrites the waiting data, and the fabric pairs the wrong address
       and data. A registered ready halves the throughput.
     - serious
     - A 4-slot output queue with separate AW and W flags, readies acting on
       flags, pointers and clock-gate enables only, grants against queue credit.
     - bench runs test=axi_stalls and test=workload
   * - R4
     - Two new lines in one set, back to back. The second misses the first's
       way allocation, takes the same way, and the first line's chain is lost.
     - serious
     - Forwarding by set from the lines one and two ahead.
     - bench runs test=same_set and test=ordering (seeds 1 and 2), model
       iwb_pipeline, ``make -C model faults``
   * - R5
     - A response frees a chain's tail while a write to that line is in lookup.
       The way-valid bit is cleared after the append, and a later write starts a
       second chain that can overtake.
     - serious
     - An append sets way-valid and wins over a clear on the same edge, and a
       free clears it only if the entry is still the tail after the write stage.
     - bench runs test=same_set, test=ordering (seeds 1 and 2) and
       test=axi_stalls, model iwb_messages, model iwb_pipeline,
       ``make -C model faults``
   * - R6
     - Seventeen strict writes behind a stall reuse epoch 0, so a young strict
       write issues early or the scheduler deadlocks.
     - serious
     - A strict write waits while the epoch it would open still has ungranted
       entries (extended in M1).
     - bench run test=ordering (seeds 1 and 2), model iwb_messages, model
       iwb_pipeline, ``make -C model faults``
   * - R7
     - BIST started with lines queued overwrites them, and a core reset with AW
       taken and W pending leaves the fabric pairing the next data with the old
       address.
     - serious
     - BIST start is a drain request. ``rst_n`` is also the AXI link reset,
       shared by the fabric port, and the ingress drops beats until the next
       ``sop`` after release.
     - bench runs test=bist and test=resets
   * - R8
     - ``ahb_hresetn`` and ``trst_n`` through release synchronizers miss an
       access or TMS edges just after reset, and HREADYOUT is not high in reset.
     - serious
     - ``ahb_hresetn`` is used directly as a synchronous reset with
       ``ahb_hreadyout`` high, and ``trst_n`` resets the TAP asynchronously.
     - bench runs test=resets and test=tap
   * - R9
     - TDO launched on the falling edge with a 10 ns output budget leaves no
       time inside the block.
     - serious
     - TDO is launched on the rising edge, and the chip retimes it to the
       falling edge at its pin.
     - bench run test=tap, placed timing in func and bist
       (``runs/first-placement.rst``)
   * - R10
     - TCK at 20 ns in shift while the other chains shift at 10 ns loses every
       second bit at the lockup latch.
     - serious
     - All three clocks come from one 10 ns tester clock in shift, and TAP pins
       get the 4.5 ns shift budget.
     - shift-mode timing (``flow/constraints/shift.sdc``) now. The scan shift
       simulation comes with scan stitching, which is not yet built, so it has
       not been run.
   * - R11
     - The AXI ID changes with writes outstanding, so a strict write on the new
       ID completes early and its response frees the wrong entry.
     - minor
     - Datapath settings change only with no response outstanding (made
       precise in S5).
     - bench run test=registers
   * - R12
     - The lookup budget left out the unshared clock-path derate and the
       logic's own derate, about 790 ps of logic rather than 860.
     - minor
     - Budget restated, and the way macros' clock pins are placed on the
       branches of the outcome flops.
     - placed timing, ``runs/first-placement.rst``
   * - S1
     - A BIST start while an accepted write is still in the ingress or lookup
       pipeline, with the store already empty. BIST takes the macros and the
       line is written into them during the run.
     - serious
     - The drain also waits for an empty ingress, line queue and pipeline
       stages and for no final residue line.
     - bench run test=bist
   * - S2
     - A strict write merges into the store's newest entry while another set's
       write is being allocated in the same cycle, so the strict write leaves
       ahead of that older write.
     - serious
     - An allocation in the write stage counts as newer than the tail unless it
       is the tail itself.
     - bench run test=ordering (seeds 1 and 2), model iwb_messages, model
       iwb_pipeline (two sets), ``make -C model faults``
   * - S3
     - With ``tck`` stopped, nothing resets the TAP's BIST request, which can
       start a run at power-up.
     - serious
     - ``trst_n`` resets the request flop asynchronously, and the flop stays
       out of the chains.
     - bench runs test=tap (core started with ``tck`` stopped) and
       test=resets
   * - S4
     - ``rst_n`` asserted asynchronously into flops with synchronous reset.
       ``pcie_wr_ready`` can go metastable and a beat is taken into logic in
       reset.
     - serious
     - The reset is synchronized at assertion and release, and ready falls one
       cycle before the core is reset.
     - bench run test=resets
   * - S5
     - A new AXI ID changes under a waiting address, or never takes effect
       under continuous traffic.
     - serious
     - A pending ``CFG`` write stops new grants and is applied, and
       acknowledged, once no granted line waits for issue or response.
     - bench run test=registers
   * - M1
     - Fifteen strict writes wait in epochs k-14 to k with the older epochs
       drained. A 16th passes the R6 wait and takes epoch k+1, which is the
       epoch just before the oldest of them. The oldest then waits for the
       newest, the newest for epoch k, and the block deadlocks.
     - serious
     - A strict write also waits while the strict entry that opened epoch k+2
       has not been granted (``strict_busy``).
     - model iwb_messages, model iwb_pipeline, ``make -C model faults``, bench
       run test=ordering (seeds 1 and 2) with 16 to 20 strict writes behind a
       W stall
   * - T1
     - The last read of a run fails on the core edge that also sets done. A
       Capture-DR of ``BIST_STATUS`` in that ``tck`` cycle can take done as set
       and the fail bit as still clear, which reads as a pass.
     - serious
     - Done reaches ``tck`` through a two-stage ``iwb_sync``, and the TAP loads
       its copy of the fail map only on the first ``tck`` cycle of
       synchronized done. Until then the register reads 0.
     - bench run test=bist_fault (24 runs whose captures step across the edge
       that sets done, with a stuck bit that the last read also sees), and
       ``make tap-status-bad``, where that run must fail on a TAP that
       captures the status raw

Release 1.2 ECO
---------------

The plan for release 1.2, which adds ``CFG.STRICT`` as an ECO on release 1.1's
routed database, was reviewed in the same way. Findings E1 to E6 come from that
review.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - An ECO started from the routed database before release 1.1's Vt swaps
       leaves every path outside the touched cone at the routed figures (WNS
       -54.7 ps, hold -4.1 ps). One started from the filled final database has
       no free site.
     - serious
     - Start from the final database after the swaps, remove only the fill
       where new cells go (listed as exceptions), and refill. The ECO has its
       own make target and build folder.
     - frozen check on the ECO database, ECO sign-off timing
   * - E2
     - The ECO's repair reads the flow's constraints, where hold between
       ``hclk`` and ``clk`` is false. Sign-off's shift mode times
       ``req_wdata_q[11]`` to ``cfg_q[11]`` from one tester clock, and release
       1.1's shift hold at FF is +3.0 ps, so a new capture leaf up to 21 ps
       late fails it.
     - serious
     - ``cfg_q[11]`` is clocked from ``cfg_q[10]``'s leaf, and hold is
       repaired again in a session that reads the shift constraints.
     - sign-off shift hold at FF on the ECO database
   * - E3
     - Extraction in the ECO session drops the router's 99,491 M2 patches
       before the database is saved (third run: 17,497 V1.M2.EN.2 markers and
       123 LVS opens).
     - serious
     - Timing is read from a SPEF written by a separate extraction process,
       and the database is saved before any extraction in the session.
     - drc and lvs on the ECO database
   * - E4
     - A residue line of a relaxed write waits in the ingress for credit across
       a ``CFG`` write that clears ``STRICT``, then leaves relaxed, against
       "lines accepted before the write keep their attribute".
     - minor
     - The setting is taken when a line leaves the ingress, and a line held
       there across the write may take either. Lines that left before the
       write keep theirs.
     - bench run test=strict, residue line held across a ``CFG`` write that
       clears and one that sets ``STRICT``
   * - E5
     - One new flop in each of two chains flips both chains' inversion (SDFH
       passes QN), which the integration notes publish.
     - minor
     - Both new flops go into chain 0 (797 flops, 0.4% over 794).
     - scan rules and shift on the ECO netlist, scan table
   * - E6
     - A rerouted-nets goal set from the edited nets alone fails, since the
       detailed router also moves neighbours.
     - minor
     - The bound covers the nets inside the new nets' route boxes.
     - frozen goals

Release 1.3 base spin
---------------------

The plan for release 1.3, a new spin of the base layers that takes back the
setup margin lost between global route and the routed extraction, was
reviewed in the same way. Findings G1 to G5 come from that review. Release
run release-8 (runs/release-1.3.rst) is the covering run where a row names
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Long nets forced onto M5 to M7 keep only M6 for east-west runs, since
       M5 and M7 are vertical. The 256 byte lanes of data 0 to 3 cross the
       157 um between the third and fourth data macros twice, so at least 512
       long nets would share one layer with the macro stacks, the grid's pads
       and the clock trunk. Global routing did not converge with a quarter of
       M4 to M7 held back.
     - serious
     - The range is M4 to M7, which still keeps the nets off M2 and M3, and it
       is tried through global route before the flow adopts it.
     - global-route trials layer-range-1 to layer-range-4, with overflow and
       congestion map (``runs/layer-range.rst``). Three attempts missed, so
       the range is off. Routed correlation by endpoint with ``make
       gap-trace`` on release-7, whose route release-8 repeats: 45.1 ps
       between global route and the routed extraction at the worst endpoint,
       against the aim of 25 ps (not met)
   * - G2
     - The 320 ps insertion aim rested on the delay cells. Without them the
       latest register still arrives near 378 ps, and removing the padding
       brings back 98 ps of raw skew. The clocks take only about 2 ps of the
       routing gap, so a shorter tree gives back only OCV.
     - serious
     - An own trunk is tried at the clock tree stage first, and adopted only
       if it brings the latest leaf earlier with fewer delay cells at a skew
       within 45 ps. The trial's figures set the insertion aim.
     - clock tree trials trunk-1 to trunk-3 (``runs/clock-trunk.rst``);
       ``make check-clock-tree`` on release-8: ``clk`` skew 51.0 ps at SS
       and 28.4 ps at FF, insertion 346.1 ps at SS against 398.9 ps in
       release-2, 1,376 delay cells on ``clk`` against 1,807. Release-7, before the
       ECO's skew step, read 63.7 ps at SS and failed
   * - G3
     - A setup repair aiming higher swaps the hold and port buffers of
       ``scan_in[0]`` to SLVT (run grt60-1: shift hold -15.1 ps at SS while
       the flow's hold read +3.3 ps). An ECO that runs func and then shift once
       can end with shift hold failing, or with a shift hold fix that takes
       back func setup.
     - serious
     - The scan ports' hold and port buffers are found by query and kept out
       of every setup repair, and the post-route ECO ends with a func check
       after the shift and bist sessions.
     - The ECO stage's setup swaps leave the scan ports' cells out
       (``scan_port_names`` in ``flow/scripts/eco_swaps.tcl``), and a shift
       session with sign-off's shift constraints follows the func swaps.
       Sign-off on release-8 after the ECO: shift hold +2.0 ps at SS, +4.2
       at TT, +4.7 at FF; func setup +5.2 ps at SS. Release-7, whose ECO had
       no shift session, failed shift hold at SS by 2.5 ps. The opt-in repair
       chain's closing check: ``make eco-check-bad``
   * - G4
     - A list of net names from release 1.1 names nothing once the folded RTL
       is synthesized again, and a list from this spin needs a routed run
       before the global route that it steers, so a clean build would route
       twice.
     - minor
     - Nets are chosen by query in the global-route stage, by length and
       slack. Only per-layer figures carry from one run to the next.
     - ``route_upper_nets`` in ``flow/scripts/grt.tcl`` selects by query
       (the range is off, G1); ``make signoff`` from an empty build folder
       routes once: release-7 and release-8 each reached 0 markers in one
       detailed route of 8 passes. The layer fit on release-7 is recorded
       and not adopted (``runs/layer-rc-fit.rst``)
   * - G5
     - The BIST controller near x = 177 um drives the wrapper muxes at the
       first and last data macros, 145 to 163 um away, timed only with BIST
       active. Neither a func nor a shift ECO session sees those paths fall
       under the +10 ps aim, and a func buffer on a shared net can slow them
       unseen.
     - minor
     - The post-route ECO has a bist setup session (opt-in repair chain,
       ``ECO_CELLS=1``). The default ECO stage times the flow's SDC, in which
       the BIST select is free, so its setup swaps see the BIST paths with
       the func ones; it has no session of its own for bist.
     - Sign-off setup at SS in bist on release-8: +5.2 ps, the same path as
       func's (``u_store.free_entry_q[0]`` to ``u_lookup.way_valid_q[59]``).
       The sign-off report lists only the worst paths, so the slack of a
       BIST-controller path of its own was not read

Release 1.4 clock gating
------------------------

The plan for release 1.4, which gates the register files' clocks and the wide
register banks for power, was reviewed in the same way. Findings P1 to P5 come
from that review. The rows name the bench runs, checks and release runs that
cover each case. The final-netlist runs are on release-10's and
release-12's ``final.v`` (``make gate-tests``, runs/release-1.4.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Core flops take ``rst_n`` through their data inputs. If ``rst_n``
       falls while an entry holds a line under AXI back-pressure, the first
       reset edge clears the write stage, grant and free flops, so no event
       opens the entry-flag gates and the entry's ``valid`` never clears.
       After the release the old line leaves on AXI, its response takes the
       free count past 128, and the store never reads empty again.
     - serious
     - The core reset, from the reset synchronizer's last flop, is in the
       enable of every gated bank with a synchronous reset.
     - Restart bench run ``test=held_reset`` (six rounds of AXI holds, a full
       store among them) on the RTL from four starts (``make
       restart-bench``) and on a netlist (``make gate-restart``): the
       synthesized netlist of 0a704aa and release-10's final netlist, where
       ``held_reset`` and ``reset_access`` pass from one random start. Its
       planted case, the reset taken out of the store's valid and grant
       gates, fails ``held_reset`` and ``reset_access`` (``make
       restart-planted``). The idle-edge check counts a reset as a load
       (``make gate-check``)
   * - P2
     - A BIST controller gate opened by BIST-active alone misses the run's
       start edge and the edge that takes the macros. A second run without a
       reset then reads and writes no macro, ends after 256 cycles, and reads
       a stuck bit as a pass.
     - serious
     - The gate opens on the start request, the drain flop, the edge that
       takes the macros, BIST-active and the core reset. The request
       synchronizer and the state flops stay on the free clock.
     - Restart bench run ``test=bist_twice``: four runs back to back, each
       checked for a cleared status, 1,808 cycles and its time to done; with
       a stuck bit in every run (sign-off's extra bench) and, through the
       probe top, in the second run alone. The planted gate opened by
       BIST-active alone fails every variant (``make restart-planted``).
       Release-10's final netlist: BIST in 1,808 cycles, the stuck bit of
       data macro 5 flagged (status 02000003) after 1,838 cycles as on the
       RTL (``make gate-bist gate-bist-fault``), and ``bist_twice`` in
       ``make gate-restart`` passing with and without stuck bits, 1,838
       cycles each, the stuck bit in the second run alone among them.
       Release-12's final netlist: the same BIST and stuck-bit figures
       (``make gate-tests``)
   * - P3
     - An ``ICGx1`` at a 25 fF register-file clock pin takes about 184 ps at
       SS with a 357 ps edge, past the pin's 227 ps table. Either the tree
       passes its 450 ps insertion limit or the way macros launch late and
       the lookup cycle loses about 140 ps.
     - serious
     - The register-file gates are ``ICGx8DC`` at the pins (``DRIVE`` = 8 in
       ``iwb_clock_gate``), fed beside the nearest free register, and the
       tree balances both ``rclk`` and ``wclk`` with the flops.
     - Clock tree run cts-17 (``runs/clock-gates.rst``): macro pin slew
       34.9 ps at SS, gate delay 40.5 ps against 46.5 ps for release 1.3's
       leaf buffer, lookup cycle +33.4 ps at the stage, insertion 446.4 ps
       at SS. Release-10, routed: sign-off's worst clock-pin slew 41.5 ps
       at TT over all 12,741 pins, the 28 register-file pins at 405.2 to
       411.7 ps at SS within a ``clk`` insertion of 449.1 ps, setup
       +10.8 ps at SS. Release-12, routed: 41.4 ps, the register-file pins
       at 394.4 to 410.9 ps within 427.2 ps, setup +7.7 ps at SS
   * - P4
     - Way write gates opened by the write stage's valid flop pass every
       edge at full rate, so the four ways' ``wclk`` still draw about 9 mW,
       and the idle-edge check fails in every run.
     - serious
     - Each register-file gate's enable is its port's own enable in the
       wrapper, ORed with BIST-active.
     - The idle-edge check in every bench run (``make gate-check``, 20 runs,
       no idle edge), with each port's load taken from the pipeline flops
       that the specification names, and its planted cases, among them the
       enable held high at the wrapper (``make gate-check-bad``). Workload
       power by macro in release-10's sign-off: each way 2.83 mW of internal
       power against 4.58 mW in release 1.3, its ``wclk`` open about one
       cycle in four
   * - P5
     - The line queue loads its write slot at every edge, valid line or not,
       so that slot's gate passes every idle edge and 635 flops stay clocked
       when idle.
     - minor
     - The slot gate opens only for a valid line.
     - The idle-edge check, whose slot condition is the ingress's
       ``line_valid`` with its own slot count, and its planted case of slot
       gates held open (``make gate-check-bad``). Idle power: release 1.3's
       83.8 mW by ``make power-idle`` (``runs/power-before.rst``); release
       1.4's 4.18 mW on release-10's and on release-12's database, 0.28 mW
       of it sequential
