..
   ------------------------------------------------------------------
   slice_first_pass.rst  First synthesis and placement of gre_slice
   ------------------------------------------------------------------

####################################
gre_slice: first synthesis and place
####################################

1. Synthesis counts
===================

The first synthesis of the slice RTL, at the default HALO_QUEUE_DEPTH of
16, gave more than twice the planned 20,000 cells. The halo-copy queue in
gre_unfold holds most of them. The depth was also synthesized at 8 and 24,
outside the flow, by defining GRE_HALO_QUEUE_DEPTH, to show how the count
moves with it. These three runs used ABC's default mapping with a delay
target of 909 ps.

.. table:: Cells of gre_slice by queue depth (Yosys count, default ABC script)

   =====  ======  ==========  ========  =============  ==========
   Depth  Cells   gre_unfold  gre_fold  gre_transpose  Area (um2)
   =====  ======  ==========  ========  =============  ==========
   8      35,387  13,649      11,945    5,778          4,190
   16     45,060  23,314      11,945    5,778          5,403
   24     54,992  33,238      11,945    5,778          6,610
   =====  ======  ==========  ========  =============  ==========

Each queue entry costs about 1,240 cells. Only a depth of 8 stays under
the ceiling of 40,000 cells in the locked limits, and no depth reaches the
planned 20,000, because the slice without its queue is already about
25,500 cells.

2. First placement: the fold loop missed by 77 ps
=================================================

The first placement at SS with ideal clocks ended at a WNS of -77.1 ps and
a TNS of -1,339 ps, against the target of -45 ps. Every one of the worst
paths ran from a bank's read data through the fold adder to a sum
register::

   Startpoint: u_transpose/u_bank_s0_l0/u_macro
   Endpoint: u_fold/g_lane[0].g_set[1].data[31]$_DFF_P_
     239.80  239.80 v u_transpose/u_bank_s0_l0/u_macro/rdata_out[3] (fakeregfile_128x64)
      31.10  279.46 ^ u_fold/_15398_/Y (OA222x2_ASAP7_75t_SL)
      ... sixteen OA211x2 stages of the carry ...
      30.87  896.43 ^ u_fold/_15599_/Y (XNOR2x2_ASAP7_75t_SL)
     -77.08   slack (VIOLATED)

The carry was a chain of sixteen OA211 cells, although synthesis maps
carries to a Kogge-Stone tree. Synthesis keeps every module, so ABC maps
gre_fold on its own, with the bank data arriving at time zero at the
module's inputs. Against a 909 ps target the adder then looked fast
enough, and ABC traded the tree back for area.

The flow now maps with a script that restructures every cone for depth,
whatever the target. That script alone put 28% of the cells in SLVT, the
limit, so ABC maps to LVT and RVT only, and the timing repair after
placement swaps the cells of failing paths to SLVT.

.. table:: Slice before and after the mapping change (HALO_QUEUE_DEPTH 16)

   ===========================  ===================  ===================
   Figure                       Default mapping      Depth mapping
   ===========================  ===================  ===================
   Cells after synthesis        45,052               48,560
   Cell area (um2)              5,402.6              5,798.3
   Flip-flops                   7,396                7,396
   SLVT share                   7.1% at synthesis    0.1% after placement
   Core (um)                    120.096 x 119.880    123.120 x 122.580
   Utilization at floorplan     53.8%                54.0%
   WNS at SS (ps)               -77.1                +9.1
   TNS at SS (ps)               -1,338.8             0.0
   Worst hold, ideal (ps)       +34.8                +30.1
   Placement stage runtime      256 s                211 s
   ===========================  ===================  ===================

3. Worst paths after the change
===============================

The worst paths now start at the read command ports and end in the bank
read address registers of gre_transpose. Between them lie about eight
levels of the address computation (an XOR, then OA211, AOI21, AO221 and
OA22 cells), after the 545 ps that the port budget gives the top::

   Startpoint: read_index[4] (input port clocked by core_clk)
   Endpoint: u_transpose/read_address[37]$_DFFE_PP_
     545.00  545.00 v input external delay
     864.61   data arrival time
       9.14   slack (MET)

These ports are not registered at the slice boundary before the address
logic, so this path sets the slice's own share of each hop. The fold loop
now has margin.

4. Not done
===========

Clocks are ideal at this stage, so hold is not meaningful yet. The banks
have a typical-only view, so every figure that rests on their timing is an
estimate. The scan shift and MBIST modes were not timed by the flow, which
reads the functional constraints only. Global routing was not run, so the
channels' congestion is not known yet.
