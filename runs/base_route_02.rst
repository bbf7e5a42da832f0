Second full pass of the base revision
=====================================

The build is the one that ran on at commit ``1dbb252`` in run base_groute_03 (build combo3): the RTL of ``5922ca4``
(51,398 cells after synthesis), the frozen outline, the pins in byte order, the power grid of run base_pdn_01 and the
clock tree of run base_clock_01. Placement, the tree and the post-tree repair ran on eight threads with the scripts
of ``82e056b``, the global route stage on six threads with those of ``48edb89``, and the detailed route on twelve.

Global route
------------

CUGR at 0.3 with the layer range of ``flow/route_layers.tcl`` left 2,585 of wire overflow, against 145,925 in the first
pass (runs/base_groute_03.rst). The repairs on the routed estimates took setup from -541 ps to -11 ps (TNS -53 ps) and
hold to +4.3 ps, with 1,500 buffers for slew and capacitance and 16 hold buffers. The bar of zero overflow before a
detailed route was not met.

Detailed route
--------------

A first detailed route with the flow's 64 passes allowed was stopped in its second pass, after 20 minutes, since it
would not have ended in time for a sign-off run; its first pass ended with 79,001 markers. The route was started again
capped at seven passes (``make detail_route DRT_END_ITERATION=6``, twelve threads, peak 15.3 GB):

.. list-table:: Router markers after each pass
   :header-rows: 1

   * - Pass
     - Markers
     - Minutes
   * - 0
     - 79,001
     - 19
   * - 1
     - 28,676
     - 17
   * - 2
     - 25,654
     - 13

After pass 2 the markers lay mostly on M2 and M4 (4,440 and 4,054 end-of-line keep-out, 2,634 and 2,183 shorts), the
layers that the global route had over capacity in the bands' middle. The first pass of run base_route_01 had 18,522
after its pass 1 with guides on M4 and M6 only.
