Sixth pass of the masq revision: the fourth pass's route resumed
==================================================================

Run masq_route_04 ended its detailed route at its cap of 15 passes with 45 router markers, and the count was still
falling (206, 113, 45 over the last three passes). This run asks whether more passes alone clear the masq revision's
patch under the south mouth of the channel between banks 2 and 3. It takes the routed database of run masq_route_04
(RTL ``8806d73`` with the masq patch, flow of commit ``c187046`` to the detailed route) and routes it again in place
with ``make route_resume`` (flow of commit ``b276e01``, ``DRT_END_ITERATION=20``, seven threads): the wires stay, and
the router's passes repair at the markers.

The first attempt stopped in its first pass on a pin without access point (``[ERROR DRT-1231] Pin
u_hcache_data.channel_stage\[1\].row_word\[4\].value\[17\]$_DFF_P_/D does not have access point``), as the ECO stage's
route of run base_route_10 had. The retry of the ECO route, which takes that net's wires off and starts again, moved
to ``flow/route_retry.tcl`` and now serves the resumed route too; the second attempt ran to the end.

Markers
-------

.. code-block:: text

   route_resume: ...value\[17\]$_DFF_P_/D has no access point; net net5117 taken off and routed again
   markers after each pass   103 73 72 72 31 31 30 30 29 29 29 29 29 29 30 29 29 29
   [INFO DRT-0267] cpu time = 05:56:02, elapsed time = 01:14:12, peak = 16173.48 (MB)

The route went from 45 to 29 markers and stood at 29 or 30 over its last ten passes. 26 of the 29 lie at x 105.3 to
116.1 um and y 28.3 to 32.8 um, under the south mouth of the middle channel, where the base's funnel stands: on M2 15
Lef58EolKeepOut, 4 Lef58SpacingEndOfLine, 1 metal spacing and 3 shorts, between the read data of banks 2 and 3 leaving
the channel, the read chain's link nets and repair buffer nets; on M3 2 spacings to VDD; on M4 1 short. Two more are M2
spacing between net ``net16313`` and the edge of bank 3 in the channel (x 112.3 um, y 82.3 and 117.5 um), and one is
the short between VDD and net ``_32156_`` at x 121.4 um, y 122.8 um that LVS found in run masq_route_04.

Under the mouth
---------------

Registers at detailed placement in the south band under the middle channel (x 90 to 130 um, y 14 to 35 um), by name
with indices left out, from the databases ``8_detail_place`` of runs base_route_10 and masq_route_05:

.. list-table::
   :header-rows: 1

   * - Registers
     - base_route_10
     - masq_route_05
   * - ``u_restore_inserter.g_fifo_entry[].data[]``
     - 498
     - 549
   * - ``u_hcache_post.bank_stage[].capture[].whole.beat[]``
     - 219
     - 239
   * - ``u_hcache_post.bank_stage[].capture[].destination_low.beat[]``
     - 30
     - 12
   * - ``u_restore_inserter.payload_beat[]``
     - 84
     - 9
   * - others
     - 34
     - 31

The restore path's FIFO entries fill most of the band below the mouth in both revisions, with the header capture
slots of banks 2 and 3 beside them, and the read data of both banks and the read chain's links cross them to reach
the link cells. Keeping the FIFO entries out of the band under the mouth has not been tried.

Result
------

More passes do not clear the masq patch: the router settles at 29 markers, all but two of them at the middle mouth.
Together with run masq_route_05, where the funnel and the padding moved the crowd beside the funnel, this leaves the
cause where run masq_route_05 put it: the masq revision's band under that mouth carries more wire than the base's
(17,705 global-route guide boxes on M2 to M4 at x 96 to 124 um and y 20 to 35 um in run masq_route_05, against 16,360
in run base_route_10, with 231 against 226 um2 of cells there). The routed database is not taken further (its front
end is the flow of ``c187046``, before the base's later fixes), and the masq revision's newest full sign-off stays that
of run masq_route_04.
