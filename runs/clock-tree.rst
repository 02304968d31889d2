Clock trees
===========

The core clock ``clk`` reaches 12,520 registers, 28 register-file clock pins
(``rclk`` and ``wclk`` of the 14 macros) and six clock gates (``u_ingress``
beat and residue, the four ``u_axi`` slot gates, 572 to 641 registers each).
``hclk`` (76 sinks) and ``tck`` (60 sinks) are small trees at the west end.
Figures below are from ``flow/scripts/cts.tcl`` run on the reference
placement of run signoff-1 (``place.odb``), measured at the clock tree stage
with placement parasitics, one corner per session.

Cause
-----

The tree builder puts the six clock gates on its macro tree and builds each
gated subtree on its own. The slot gates' leaves came out at 306 to 320 ps
at SS, while most free leaves were at 320 to 370 ps. The register files, hung on the leaf net of the nearest
register after the tree, loaded those leaves with 50 fF (25 fF a pin) and arrived up to
20 ps after every register (``u_lookup.u_way0`` at 398.1 ps at SS). Leaf
clustering also let some gated leaves run along the south band, up to
212 um for 20 registers, which gave 158 ps of clock slew at SS and 153 ps at
TT. ``hclk`` and ``tck`` arrived at 77 to 91 ps at SS, against 300 to 400 ps
for ``clk``, so in shift mode, where one tester clock drives all three,
every path from ``hclk`` or ``tck`` into ``clk`` missed hold by up to 194 ps.

Fix
---

The tree is still built by ``clock_tree_synthesis`` with the flow's settings.
After it, the stage script:

1. gives each register file one ``BUFx12f`` leaf buffer of its own, fed from
   the net that feeds the leaf buffer of its nearest ungated register (the
   lookup registers for the way macros);
2. cuts each leaf whose registers span more than 50 um into parts of at most
   25 um, each part with a copy of the leaf buffer on the same feed net, so
   that no level is added;
3. balances the leaves. Every leaf (a cell whose net reaches only registers,
   latches, macros or dummy loads) gets ``BUFx2`` delay cells ahead of its
   input up to the latest leaf at the slow corner, in four passes. The first
   pass measures the cell, 32 ps at SS with the late derate. A leaf moved by
   less than that on its first cell, since its buffer then sees a sharper
   edge, so each later pass times the leaves again and adds what is still
   missing;
4. puts a chain of the same cell at the ``hclk`` and ``tck`` roots up to
   ``clk``'s mean arrival at its registers.

Settings are in ``flow/cts_settings.tcl``, which only this stage reads. The
place for a scan chain re-order after the tree is marked in the script.

Results
-------

Clock tree stage, reference placement, placement parasitics. Skew and
insertion are from ``scripts/check_clock_tree.tcl`` (``CORNER`` set, no
SPEF, so it estimates from placement). Slack is for ``flow.sdc`` and for
``shift.sdc`` in sessions of their own.

================================== ================ ================
Figure                             before           after
================================== ================ ================
clk skew, SS / FF                  98.3 / 74.0 ps   45.8 / 46.5 ps
clk insertion, SS / FF             398.1 / 246.9 ps 401.0 / 257.5 ps
hclk arrival, SS / FF              88-91 / 50-53 ps 402-405 / 223-226 ps
tck arrival, SS / FF               77-78 / 44-45 ps 393-394 / 218-219 ps
mean arrival (SDC) clk/hclk/tck SS 317 / 82 / 71 ps 358 / 377 / 368 ps
mean arrival (SDC) clk/hclk/tck FF 194 / 48 / 41 ps  213 / 211 / 205 ps
worst clock slew, SS / TT          158 / 153 ps     126 / 122 ps
clock pins over 60 ps, SS          344              4
leaf delay cells                   none             1,807
hold buffers added in the stage    9,845            9,685
flow WNS / TNS setup, SS           +4.0 / 0 ps      +9.0 / 0 ps
flow worst hold, SS / FF           +6.5 / +5.8 ps   +13.0 / +8.2 ps
shift hold hclk to clk, SS / FF    -194.0 / -141.1  +53.4 / +2.8 ps
shift hold tck to clk, SS / FF     -170.1 / -121.2  +49.9 / +1.9 ps
shift hold clk to hclk, SS / FF    +244.8 / +144.3  -25.5 / -5.9 ps
shift hold clk to tck, SS / FF     +230.0 / +133.6  -42.4 / -17.8 ps
shift hold clk to clk, SS / FF     -41.7 / -32.0 ps -25.1 / -19.1 ps
shift hold TNS, SS / FF            -6,112 / -6,903  -845 / -502 ps
shift hold endpoints failing SS/FF 52 / 150         34 / 31
AHB input setup / hold slack, SS   869.9 / 47.0 ps  788.4 / 38.0 ps
AHB input setup / hold slack, FF   1012.6 / 14.5 ps 975.5 / 11.2 ps
TAP input setup slack, SS          9708 ps          9643 ps
stage run time, 4 threads          13 min           36 min
================================== ================ ================

The whole stage above ran with the first version of the cut, which made
parts of equal count. That left four registers over 135 um on one part
(``clknet_split_25``), the worst clock slew in the table. The committed
script cuts parts of bounded length. It was run only up to the end of the
hclk and tck chains (no legalization and no repair), with these figures:

=============================== ================
Figure                          tree only
=============================== ================
clk skew, SS / FF               31.2 / 38.2 ps
clk insertion, SS / FF          391.8 / 247.9 ps
hclk arrival, SS / FF           369-372 / 206-209 ps
tck arrival, SS / FF            376-377 / 210-211 ps
worst clock slew, SS / TT       46.2 / 32.1 ps
leaf delay cells                1,513
=============================== ================

The port budgets count from the mean arrival, so the longer ``hclk`` and
``tck`` insertion leaves them in place, but the early and late derates now
act on about 400 ps of tree between the reference pin and the registers.
That costs about 10% of the insertion on port paths. The AHB inputs lost
81 ps of setup slack at SS (788 ps remain) and took hold buffers (38 ps of
hold slack at SS, 11 ps at FF). The TAP pins keep over 9.6 ns.

Open
----

* The shift hold misses that remain are port paths and the reset input.
  ``scan_in[0]`` enters a chain that starts in ``u_tap`` and ``scan_en``
  reaches ``u_regs`` flops, both constrained on ``clk`` and captured on
  ``tck`` or ``hclk``. The flow SDC bounds these as crossings with hold false,
  so hold repair never sees them. ``rst_n`` to ``u_rst_sync.stage_q[0]`` is
  false for hold in the flow but timed in shift.
* Shift hold from ``hclk`` and ``tck`` into ``clk`` is +1.9 ps at FF: the
  chains match the mean, not the registers that the crossings reach.
* The trunk is the tree builder's H-tree. No trunk of our own along the long
  axis was tried.
* Skew is 31 to 38 ps with the committed script and 46 ps after the whole
  stage with the first cut, against the aim of 40 ps before routing. The
  delay cell step (32 ps at SS) limits the balance to about half a cell.
* The committed script has not run the whole stage. Hold buffers, slack and
  shift hold above are from the first cut.
* Nothing here is routed or extracted. The routed skew, clock slew at TT and
  sign-off's clocks check are not yet run on this tree.
