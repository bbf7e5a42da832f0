Write-data select and tready fanout shortened
=============================================

Two placements ran from a clean checkout with ``make report check early`` on eight threads, after the RTL took its
last port fixes (run 04, commit ``e693184``, as part of a CI run) and after the two longest paths were shortened in
the RTL (run 05, commit ``f83e94f``). Timing is at the slow corner with placement parasitics and ideal clocks, with
scan flops, clock gates, 5% derates and 30 ps setup uncertainty in, as in the earlier runs.

Run 04 ended short:

.. code-block:: text

   worst slack max -24.71
   tns max -181.11
   -24.7   9  u_hcache_data.row_select_1[0]$_DFF_P_/QN   u_hcache_data.u_data_bank_1.u_sram/wd_in[4]
    -7.4   8  svc_tx_tready   u_strip_aligner.u_output_skid.skid_data[215]$_DFFE_PP_/D

The bank write-data select had been written as eight per-slice copies, but synthesis merged them into one flop
that drove 256 muxes at the macro pins through a buffer tree. Each copy now stands in its own kept process, as do
the read-select copies of the shared read bus. The raw ``svc_tx_tready`` drove the load enable of both entries of
the output slice, 590 flops. The skid entry now loads on every accept, which is harmless because it is used only
while it is valid, so the port drives the output register's hold alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04 (``e693184``)
     - Run 05 (``f83e94f``)
   * - cells after synthesis
     - 57,518
     - 57,718
   * - worst setup slack, TNS
     - -24.7 ps, -181.1 ps
     - +1.3 ps, 0
   * - worst hold slack (ideal clocks)
     - +7.2 ps
     - +6.9 ps
   * - utilization (cells over core less macros)
     - 51.5%
     - 51.6%
   * - SLVT share of cells
     - 3.4%
     - 4.6%
   * - placed cells
     - 60,785
     - 60,999

The worst paths of run 05 now start at the input ports: ``svc_rx_tvalid`` and ``net_rx_tvalid`` reach the load
enables of their input slices through eight cells, with 400 and 500 ps taken outside. The floorplan check passed
(utilization 51.6%, 1,283 pins, 15,405 scan flops all on chains), and the early sign-off run passed lock aside
(placement, constrained, exceptions, sdc). No clock tree, routing or fast corner was run.

.. image:: base_place_05_layout.png
   :width: 480
