Trial global route before the clock tree
========================================

The channel width of 5.18 um was to be confirmed by a trial global route of the placed design (``flow/congestion.tcl``,
layers M2 to M7, adjustment 0.3). It ran on the database of run ``base_place_03`` (RTL ``685db84``), with six
threads, after ``scan_en`` had been buffered. It did not finish: the run was stopped by its 50-minute limit in the
44th of 50 extra iterations to remove overflow, and wrote no congestion report.

.. code-block:: text

   [INFO GRT-0019] Found 0 clock nets.
   [WARNING GRT-0281] Net core_clk has a large fanout of 3975 terminals.
   [INFO GRT-0002] Maximum degree: 3975
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 44/50

Before the clock tree, the router treats ``core_clk`` as one signal net of 3,975 terminals (the registers outside
the clock gates), so the trial measures a net that will not exist after the tree. The next trial runs after clock
tree synthesis, or leaves the clock nets out, and reads the congestion map on M4 to M6 around the three pin
channels. Until then the row width that global route needs is not confirmed, and the channel width rests on the
pin count of the banks alone.
