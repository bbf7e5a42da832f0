Scan enable buffered at placement repair
========================================

The first placement left ``scan_en`` as one net of 15,402 sinks, because the functional SDC holds it at 0 and
repair skips a constant net. Global route warned about it (``GRT-0281``). This run repeated the repair and
detailed placement stages of the same database (RTL at commit 82dd91a) with the case analysis lifted during
``repair_design`` and a fanout limit of 24, and the case analysis set again for ``repair_timing``.

Figures are at the slow corner with placement parasitics and ideal clocks, as in the first run.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Scan enable buffered
   * - sinks on the ``scan_en`` port net
     - 15,402
     - 1
   * - buffers inserted by ``repair_design``
     - 279
     - 3,479 (668 nets, 530 fanout violations)
   * - worst setup slack after ``repair_timing``
     - +9.6 ps
     - +0.2 ps
   * - worst setup slack after detailed placement
     - +12.6 ps
     - -49.5 ps
   * - TNS after detailed placement
     - 0
     - -144.5 ps
   * - cell mix
     - LVT 33.5%, RVT 62.8%, SLVT 3.6%
     - LVT 33.1%, RVT 63.2%, SLVT 3.7%
   * - cell area, utilization
     - 9,508 um2, 49.9%
     - 9,806 um2, 51.4%

The fanout limit buffers every net above 24 sinks, so ``repair_design`` left the design 409 ps short before
``repair_timing`` brought it back. Legalization then moved buffers out of the pin channels by up to 44 um, and one
path lost 50 ps:

.. code-block:: text

   -49.5   7  u_hcache_data.row_select_1[0]$_DFF_P_/QN   u_hcache_data.u_data_bank_1.u_sram/wd_in[11]
    -7.0  10  u_restore_inserter.stage3_rotate[13]$_DFF_P_/QN   u_restore_inserter.u_output_skid.output_data[157]$_DFFE_PP_/D
    -4.3   7  svc_tx_tready   u_strip_aligner.u_output_skid.skid_data[151]$_DFFE_PP_/D

The detailed placement stage now runs a short setup repair after legalization and legalizes again. The write data
of bank 1 is selected by ``row_select_1`` in the cycle it is written, seven cells deep; the restore rotator and
the ``svc_tx_tready`` hold enable are the next paths that the RTL could shorten.

The floorplan check first failed on this database for all 15,319 scan flops, because it compared each SE pin
with the port net and the enable now reaches them through buffers. It now traces SE back through buffers to
``scan_en``, as it already did for the clocks, and passes.

The next run (base_place_03, RTL at commit 685db84, the same flow with the repair after legalization) found 59
endpoints failing after legalization, repaired them with 7 buffers removed, 3 inserted and 3 cells swapped to a
faster Vt, and ended at +1.3 ps worst setup slack with no TNS, 51.4% utilization, the floorplan check passed and
the early sign-off run at SIGNOFF PARTIAL (lock, placement, constrained, exceptions and sdc passed). Its timing
report stage was not run.
