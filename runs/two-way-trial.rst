Two lookup ways: a synthesis trial
==================================

The specification accepts 2 to 4 lookup ways after trial synthesis, and the
plan had sized the block near 50,000 instances. The first synthesis of four
ways gave about 71,000 cells, so we synthesized a two-way copy of the current
RTL to see how much the way count moves. The RTL in the repository keeps
four ways.

Change in the copy
------------------

The copy of ``rtl/`` is ``build/two-way/rtl``, and only
``iwb_chain_lookup.sv`` was edited there. The way count drops to two, the per-way
vectors follow it, way macros 2 and 3 go, and their BIST fail bits are tied
low. The way number stays 2 bits wide on the ports, so the store's
back-pointers and the BIST's 14-bit fail map are unchanged. Excerpt of the
diff:

.. code-block:: diff

   -  localparam int WAYS = 4;
   +  localparam int WAYS = 2;
   ...
   -  logic [SETS-1:0][3:0] way_valid_q;
   +  logic [SETS-1:0][WAYS-1:0] way_valid_q;
   ...
   -  logic [3:0]   way_hit;
   +  logic [WAYS-1:0]   way_hit;
   ...
   -  assign set_full = way_valid == 4'hf;
   +  assign set_full = &way_valid;
   ...
   -  iwb_rf_64x64 u_way2 (
   -    .clk          (clk),
   -    .raddr        (index_set),
   ...
   -    .bist_fail    (bist_fail[3])
   -  );
   +  assign bist_fail[3:2] = 2'b00;

Eleven more per-way vectors (``set_valid``, ``take_near``, ``take_far``,
``read_hit``, ``read_open``, ``read_strict``, ``read_newest``,
``way_valid``, ``way_merge``, ``way_wen``, ``tail_live``) were resized the
same way, and the constants of ``hit``, ``merge`` and two assertions were
written for any width.

Both netlists came from the flow's own synthesis (``make synth``, ORFS with
``flow/config.mk``) on one thread, with ``RTL_SOURCES`` pointed at the copy
for the trial. They took 4.3 and 3.4 minutes::

   make synth BUILD=build/four-way/pd THREADS=1
   make synth BUILD=build/two-way/pd THREADS=1 RTL_SOURCES="$(ls build/two-way/rtl/*.sv | grep -v iwb_clock_gate.sv)"

Results
-------

From the two ``synth_stat.txt`` reports::

   four ways     73854 1.32E+04 cells
                 Chip area for module '\punakha_iwb': 13153.291040
   two ways      70545 1.23E+04 cells
                 Chip area for module '\punakha_iwb': 12320.709780

The four-way report is the same, line for line, as that of the second run's
synthesis (second-run.rst). Standard-cell area is the chip area less the
register files' Liberty area (275.19 um2 for a 128x64 and 229.32 um2 for a
64x64).

=============================== ========== ========= =================
Figure                          Four ways  Two ways  Change
=============================== ========== ========= =================
Cells, register files included  73,854     70,545    -3,309 (-4.5%)
Standard-cell area              9,484.1    9,110.2   -373.9 um2 (-3.9%)
Flops                           12,740     12,478    -262
Register files                  14         12        -2
=============================== ========== ========= =================

Of the 262 flops, 256 are the way-valid bits of ways 2 and 3 and the upper
bit of the 128 back-pointers, which synthesis drops once no way above 1 can
be chosen. The other six are the two wrappers' fail flops and single bits of
way numbers and the fail map. The rest of the 3,309 cells are the two
wrappers' BIST muxes and compares and the compare, select and forwarding
logic of two ways.

Two ways give 70,545 cells, 41% above 50,000, so the way count does not bring
the block near the planned size. The block keeps four ways and its 14
register files, which the scope names, and the specification now states the
measured size.

Not checked
-----------

Only synthesis was run. The two-way copy was not simulated, placed or timed,
so its effect on replays and throughput is not known.
