lane-route-trial: the clock tree and routing of the placed lane
================================================================

The lane placed by the CI flow (RTL of commit c7eefc9, scan order of 00244d9) was
taken through the clock tree, global routing and detailed routing with eight
threads, to try the tree and routing settings before the RTL of the bank read
data and the codeword slice was placed. The run used the tree builder's own
clustering and hung the SRAM clock pins straight on the nearest leaf net.

Clock tree
----------

The builder split ``clk_core`` into a tree for its 43 clock gates and one for
the 3,324 ungated flops, chose clusters of 20 sinks within 50 um, and built seven
buffer levels above the register leaves. One SRAM landed on a leaf of the
clock-gate tree::

   Clock clk_core
    rise -> rise
      224.06  network latency u_pack.u_buffer.g_bank[0].u_sram.u_macro/clk
      415.93  network latency u_pack.u_aligner.g_slot[2].data_q[27]$_DFFE_PP_/CLK
      191.87  skew

The flops alone lay between 350 and 416 ps (2,975 flops from 350 to 375 ps,
5,719 from 375 to 400 ps), of which about 78 ps is the input port's driving cell,
which the top replaces with its own tree. Hold repair after the tree inserted
8,237 buffers (4.2% more area), most of them on scan inputs between flops of the
gated and ungated trees. Setup after repair was +0.08 ps and hold +9.6 ps at
placement parasitics.

Global routing
--------------

=======  ==========  ========  ===========
Layer    Resource    Demand    Usage
=======  ==========  ========  ===========
M2       486,743     177,849   36.5%
M3       677,553     283,213   41.8%
M4       519,049     49,346    9.5%
M5       560,475     66,971    12.0%
M6       407,881     41,435    10.2%
=======  ==========  ========  ===========

There was no overflow, and repair at global-route parasitics left setup at
+0.1 ps with 220 more hold buffers. Pin access took 8 of the stage's 17 minutes.
Detailed routing took more than 30 minutes for its first pass, with 17 GB.

What the run changed
--------------------

- SRAM clock pins get a buffer of their own beside the pin, driven from the
  parent of the nearest ungated leaf that clocks flops (``sram_clocks.tcl``).
- Register clusters of up to 40 sinks within 80 um, to take levels off the
  register tree (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``).

Not checked here: hold at the fast corner after routing, and the lane's
insertion and skew with the new clusters, which ``lane-route-1`` measures.
