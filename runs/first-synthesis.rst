First synthesis of the full RTL
===============================

The first synthesis of the complete RTL sets the outline. It ran through ORFS
at the slow corner (WC libraries, LVT first, then RVT and SLVT), with an empty
adder map, ``SYNTH_ARGS = -noabc`` and ``DFFHQx4`` barred (``make synth``).

=============================== ===========
Figure                          Value
=============================== ===========
Cells, flat netlist             70,855
Standard-cell area              9,178 um2
Macro area (LEF)                3,745 um2
Flops (``DFFHQNx1``)            12,501
Flops with asynchronous reset   21
Clock gates (``ICGx1``)         6
Core at 48%                     331.56 x 81.27 um
Die (4:1)                       333.72 x 83.43 um
Macro pitch                     23.68 um
=============================== ===========

The core area (26,946 um2) is fixed in ``flow/settings.tcl`` from this count,
so pins and bumps no longer move with the netlist.

Cells per unit
--------------

A second synthesis that keeps every module (``make unit-cells``) gives the
split below. It holds 75,157 cells, about 6% more than the flat netlist,
because logic is not merged across module boundaries. Each figure counts the
unit's own cells. The 14 register-file wrappers (BIST port mux and read
compare) come on top with 330 to 335 cells each, 4,670 in all, and the four
``iwb_sync`` instances and six clock gates with 30.

============ ================== ======== ==========
Unit         Module             Cells    Area (um2)
============ ================== ======== ==========
u_ingress    iwb_ingress        8,583    1,010
u_lookup     iwb_chain_lookup   18,500   2,550
u_store      iwb_entry_store    18,834   2,290
u_sched      iwb_drain_sched    8,938    938
u_axi        iwb_axi_master     12,115   1,780
u_regs       iwb_ahb_regs       1,797    231
u_mbist      iwb_mbist          1,384    187
u_tap        iwb_tap            281      43
u_rst_sync   iwb_reset_sync     8        1
============ ================== ======== ==========

The lookup unit is the largest, with the four-way compare, the set
forwarding and 256 way-valid bits. The count is well inside the limit of
100,000 cells, so it leaves room for the four planned ways.
