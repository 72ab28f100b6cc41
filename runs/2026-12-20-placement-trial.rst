Placement trial of both levels
==============================

Both levels were taken from RTL to detailed placement by ``make place`` (4 threads per run), with scan flip-flops, clock gates, 5% OCV derates and 0.2 ns setup uncertainty at the slow corner, and an ideal clock.

.. image:: img/afc_stream_place_trial.png
   :width: 100%

.. image:: img/otaru_afc_place_trial.png
   :width: 60%

Partition
---------

The outline is 2,756.16 by 434.70 um, derived in ``flow/floorplan_stream.tcl`` from the synthesized area at 52% of the core beside the banks. Bank 0 lies on the north edge in R0 and bank 1 on the south edge in MX, 200 um from the west edge, which leaves the 189.6 um band between their pin edges for the capture registers, alignment and interpolator.

The first placement missed by 4.93 ns. Three causes were found in the paths and fixed in the flow:

* A single ``sg13g2_tiehi`` drove 3,974 ``RESET_B`` pins (34 ns slew), because Yosys maps every flop without a reset to a flop with its reset tied high. ``repair_tie_fanout`` in the floorplan stage splits the ties.
* ``repair_timing`` strung 15 or more ``rebuffer`` cells of ``sg13g2_buf_1`` in series on the critical path. The place stage removes such chains and repairs again.
* Wirelength-driven global placement spread the derotator and the finger timing over the strip. Timing-driven global placement brought the partition from -0.52 to -0.094 ns.

.. code-block:: text

   wns_ns           -0.094
   tns_ns           -0.267
   hold_slack_ns    -0.467
   cells            33189
   cell_area_um2    534043
   utilization_pct  61.6

   Startpoint: u_sample_input.beat_phase[0]_reg
   Endpoint: u_derotator.shifted_i_even[7]_reg
                                       -0.094   slack (VIOLATED)

The worst paths run from the window phase through the zero-fill and phasor selection into one 8 by 8 multiply and add of the derotator, 41 cells deep. The derotator has no spare cycle, because the word must be readable eight cycles after its beat, so this path is left to placement and sizing and stays on the list for the clock-tree run. The hold figure is from the ideal clock. Its worst endpoints are the banks' data inputs, which synthesis shares between the two banks, and it will be repaired after the tree.

Utilization is 61.6% counting the banks, against the specification's 52% at the routed database. The outline is set at RTL freeze from the first routed run's cell area, as the specification says.

Top
---

The die is 2,945.76 by 1,840.86 um (1.60:1) with the four partitions stacked in stream order, 20 um channels and margins, and an east column of 129.6 um. The top's logic meets timing with 1.198 ns to spare. Its worst path runs from a configuration valid register to ``stat_alarm``.

.. code-block:: text

   wns_ns           1.198
   tns_ns           0.000
   hold_slack_ns    0.265
   cells            7519
   cell_area_um2    116550

Not checked in this run: clock trees, routing, scan stitching by placement (the chains are stitched in netlist order), and timing of paths inside the partition from the top, which the partition's placed timing views leave out.
