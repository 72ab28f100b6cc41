First full pass of both levels
==============================

Both levels were taken from RTL to GDS by ``make gds`` with 4 threads per run, on the RTL of the commit that adds the flow past placement. Each stage's summary is in ``build/<level>/<stage>.rpt``. Slack is in ns, at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C), with 5% derates, 0.2 ns setup and 0.05 ns hold uncertainty. Utilization counts standard cells without fill or decap, plus macros, over the core.

.. image:: img/afc_stream_first_pass.png
   :width: 100%

.. image:: img/otaru_afc_first_pass.png
   :width: 60%

Partition
---------

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS / TNS
     - slow hold
     - fast setup
     - fast hold
     - overflow
     - router violations
     - utilization
   * - place (ideal clock)
     - -0.004 / -0.004
     - -0.559
     -
     -
     -
     -
     - 61.1%
   * - clock tree, before repair
     - -1.147 / -79.4
     - -0.946
     - 1.669
     - -0.391
     -
     -
     - 66.4%
   * - clock tree
     - 0.035 / 0
     - 0.129
     - 1.452
     - 0.088
     -
     -
     - 67.4%
   * - global route
     - -0.294 / -2.35
     - 0.196
     - 1.452
     - 0.037
     - 0
     -
     - 67.7%
   * - detailed route and fill, extracted
     - 0.098 / 0
     - 0.126
     - 1.477
     - 0.035
     - 0
     - 0, no antenna net
     - 67.7%

The first tree had 1.3 ns of skew. The tree builder clustered the 110 clock gates with the banks, ``of up to 4 and with maximum cluster diameter of 1569.0 um``. Limiting macro clusters to 8 sinks within 50 um brought the registers' arrivals at the slow corner to 2.05 to 2.61 ns. Repair first chased the path from ``scan_en`` to the gates' test pins, because the flow left ``scan_en`` free. It now repairs in functional mode, and the scan flops' data pins still get hold repair through their unconditional arcs. Detailed routing took 47 minutes with the closing notes' layer adjustments:

.. code-block:: text

   Metal2  88790  49145  55.35%  0 / 0 / 0
   Metal3 156680  87181  55.64%  0 / 0 / 0
   Total  737144 196287  26.63%  0 / 0 / 0

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS / TNS
     - slow hold
     - fast setup
     - fast hold
     - overflow
     - router violations
   * - place
     - 1.185 / 0
     - 0.268
     -
     -
     -
     -
   * - clock tree
     - 0.896 / 0
     - 0.119
     - 2.942
     - 0.090
     -
     -
   * - global route
     - 0.577 / 0
     - 0.117
     - 2.917
     - 0.098
     - 0
     -
   * - detailed route and fill, extracted
     - 0.505 / 0
     - 0.120
     - 2.980
     - 0.077
     - 0
     - 0, one antenna net

The first global route overflowed by 163, at the mouths of the 20 um channels, where the placer had put column logic. Soft blockages over the channels and margins removed all but 14, vertical across the column, which a Metal2 adjustment of 0.4 instead of 0.65 removed. The south pin row was wider than the east column and put ``ring_out_data[6]`` outside the die (``GRT-0209``), so the pins now end at the column's east edge. 924 antenna diodes stand beside the partitions' inputs and the gates that they drive.

Sign-off
--------

``signoff run`` was then run whole on the partition and on the top (``build/signoff/<level>``). On the partition, DRC (862 rules of the kit's deck, 62 minutes), LVS, the power grid, static IR drop, antennas, routing, placement, equivalence with the synthesized netlist, crossings, coverage and mutants passed. Its misses, from its report:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.14497 ns (at least 0), sine_odd[2]_reg/Q to
        u_derotator.shifted_q_odd[1]_reg/D; 12 of 8794 endpoints miss, by 0.4223 ns in all
   fail capacitance/func/slow_1p08V_125C: 9 pins over; worst u_bank0.u_sram/A_DOUT[4]
        88.24 fF (at most 64)
   fail port_buffers: 86 ports meet logic with no buffer or pad between

Sign-off's slow corner reads 1.12 times the nominal capacitance, while the flow timed the partition with the nominal rules, so the flow's +0.098 ns became -0.145 ns. The worst net is ``_37931_/Y`` (``sg13g2_xnor2_1``) driving 106.8 fF with a 1.375 ns slew inside the derotator. The bank outputs drive the capture registers over up to 88 fF against the macro's 64 fF limit, and no stage buffers the ports. These are the next run's fixes: ``buffer_ports`` at placement, ``repair_design`` with capacitance and slew margins after the tree and at global route, repair against the sign-off capacitance, and a clock-root fanout of 8 at the top. The top's ``tcxo_word[6]`` keeps an antenna ratio of 278 against 200 after one repair round. Gate simulation failed from random and all-ones starts because the bench judged the reset values before a clock edge had passed in reset, with every chip and crystal-loop value matching afterwards; the bench now waits two edges. The top's DRC and LVS had not finished when this record was written. The routed partition's utilization, 67.7% counting the banks, sets the outline at RTL freeze (specification, *Floorplan*).

The project's own checks ran on the same netlists. ``scripts/scan_shift_sim`` shifted a pattern through the partition's 8 chains (533 and 534 flops) and the top's 9 (longest 2,244), each in exactly its traced length. ``scripts/flat_timing_run`` read both levels' final netlists with sign-off's parasitics, each partition copy under its own path, after its annotation check was taught that the tree's dummy loads drive nothing and that a net crossing a partition's edge is annotated in two parts:

.. code-block:: text

   flat_timing: FAIL setup slack -0.461 ns at the slow corner
   Endpoint: u_stream2/u_derotator.shifted_q_odd[1]_reg (from u_stream2/sine_odd[2]_reg)
   flat_timing: FAIL hold slack -0.018 ns at the fast corner
   Endpoint: mirror[56]_reg (removal, from u_ring_reset.synchronized_rst_n_reg)

The setup miss is the partition's own derotator path, seen through the top's clock tree. The report lists the asynchronous group first, and its worst path, the core reset's recovery into ``u_stream3``'s NCO, met with 2.07 ns. An earlier reading of this record took that first path for the worst. Both misses are listed in ``signoff/pending``.

Not run in this pass: the stricter antenna deck on the top's GDS, and timing of the partition's views in ``shift``.
