Runs
====

Each row is one run of the flow on the full RTL. Timing is at SS (0.63 V,
100 C) in func with 5% OCV, 10% on the register files and 35 ps of setup
uncertainty. Before the clock tree the clocks are ideal and parasitics are the
placement estimate. Overflow is the global placer's routing estimate
(``GPL-0041``), since no global route has been run yet. A dash means the stage
does not give the figure.

======= ============= ======== ======== ========= ======== === ========== ====== ===================
Run     Stage reached WNS (ps) TNS (ps) Hold (ps) Overflow DRC Area (um2) Cells  Record
======= ============= ======== ======== ========= ======== === ========== ====== ===================
synth-1 synthesis     \-       \-       \-        \-       \-  9,178      70,855 first-synthesis.rst
place-1 placement     -3,135   \-       \-        \-       \-  \-         \-     first-placement.rst
place-2 placement     -20.7    -75.7    +11.8     130.6    \-  14,443     77,441 first-placement.rst
place-3 placement     -17.4    -139.2   +11.7     122.8    \-  14,443     77,403 first-placement.rst
======= ============= ======== ======== ========= ======== === ========== ====== ===================

place-1 left ``scan_en`` free in the flow's SDC, and repair strung its 12,504
loads on a 4.2 ns buffer chain. place-2 bounded it by the shift mode's budget.
place-3 is the committed flow, which CI reruns at every landing. A CI run on a clean clone of commit 3f8e768 reproduced it exactly (WNS -17.35 ps, TNS -139.18 ps, worst hold +11.74 ps). Area is the
design area with macros; the synthesis row gives standard cells alone.
