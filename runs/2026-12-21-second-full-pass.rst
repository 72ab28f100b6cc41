Second full pass of both levels
===============================

The first pass met setup in the flow and missed it by 0.145 ns at sign-off, drove the banks' outputs over their load limit and left the ports unbuffered. This pass changed the flow to time what sign-off times, and ran twice on the partition. The first run (trial, on the RTL of the first pass) showed two more faults, which the second run (the pass) fixed. Both runs were built by ``make`` from a fresh clone of the repository into an empty build folder. The pass used ``THREADS=6`` for every stage of both levels. Slack is in ns, at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C), with 5% derates, 0.2 ns setup and 0.05 ns hold uncertainty.

.. image:: img/afc_stream_second_pass.png
   :width: 100%

.. image:: img/otaru_afc_second_pass.png
   :width: 60%

Flow changes
------------

* The flow scales the kit's wire capacitance by 1.12 at the slow corner and 0.88 at the fast one, in its estimates and in its own SPEFs, as sign-off reads the extraction. On the first pass's routed partition, the nominal estimates read -0.026 ns, the scaled ones -0.269 ns, and sign-off -0.145 ns.
* A new stage, ``repair``, times the extracted routed database at both corners, repairs load, slew, setup (by sizing only) and hold, and routes the touched nets again. On the first pass's database it read exactly sign-off's -0.145 ns before repair.
* ``repair_design`` keeps 20% of margin on every load and slew limit after the tree, at global route and in the repair stage.
* The 64 capture registers of each bank are placed in three rows at their ``A_DOUT`` pins before global placement. The worst bank output load fell from 88.24 fF to 7.73 fF.
* Every port but the clocks gets a buffer after stitching (``port_buffers``: 86 ports without one before, 0 after).
* A clock net that still drives more than 8 pins after the tree gets one buffer for every 8. In the trial, the partition's discriminator operand clock drove 16 leaf buffers. In the pass no net of either level needed it.
* Antenna repair after detailed routing runs up to three rounds.

Trial on the first pass's RTL
-----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS / TNS
     - fast hold
     - utilization
   * - place (ideal clock)
     - 0.008 / 0
     -
     - 48.0%
   * - clock tree
     - -0.365 / -6.77
     - 0.082
     - 53.4%
   * - global route
     - -0.533 / -13.29
     - 0.068
     - 53.7%
   * - routed, extracted, before repair
     - -0.872 / -8.45
     - -0.024
     - 53.7%
   * - finish, extracted
     - -0.353 / -6.30
     - 0.056
     - 53.8%

After the tree, the worst paths ran from the despreader's finger select through the 24-way read of the accumulators and the 20-bit add into them (``u_backend.u_despreader.early[19]_reg``, -0.37 ns). The despreader now reads the accumulator in the point's own cycle and adds a cycle later. The sum written in between always belongs to another finger or kind, so the bench's results are unchanged (specification, *Despreaders*).

On the extracted routes the worst path was the reset's way into a clock-gate enable:

.. code-block:: text

   2.500    5.117 ^ input external delay
   1.233    6.680 ^ hold18551/X (sg13g2_dlygate4sd3_1)
   ...
   0.610    8.712 v _44344_/Y (sg13g2_nand2_2)
            8.751 v u_nco.u_window_gate.u_gate/GATE    slack -0.87

Hold repair at global route had put a 1.2 ns delay cell at the root of the reset tree, for removal checks that the reset's minimum input delay of 0 ns set. The reset comes from a register of the top through its test-mode mux and a buffer, so its minimum delay is now 0.25 ns (constraints, *Partition budgets*). The trial's whole sign-off run passed DRC, LVS, IR, antennas, electrical and gate simulation, and missed setup by -0.353 ns on the despreader path.

The pass
--------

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
     - -0.045 / -0.045
     - -0.611
     -
     -
     -
     -
     - 47.0%
   * - clock tree, before repair
     - -1.142 / -55.0
     - -1.068
     - 1.502
     - -0.492
     -
     -
     - 51.2%
   * - clock tree
     - -0.246 / -0.894
     - 0.222
     - 1.375
     - 0.086
     -
     -
     - 52.1%
   * - global route
     - -0.637 / -41.9
     - 0.299
     - 1.390
     - 0.054
     - 0
     -
     - 52.4%
   * - routed, extracted, before repair
     - -0.334 / -0.467
     - 0.271
     - 1.428
     - 0.063
     - 0
     - 0
     - 52.4%
   * - finish, extracted
     - 0.038 / 0
     - 0.278
     - 1.425
     - 0.097
     - 0
     - 0, no antenna net
     - 52.5%

The scaled estimates at global route read about 0.3 ns worse than the extracted routes, as the correlation above predicts. Before repair, two NCO phase bits missed setup on the extracted routes (``u_nco.phase_even[22]_reg``, -0.33 ns). The repair stage sized 1 cell, added 38 hold buffers and routed 288 nets again with no router violation. It took 25 minutes, almost all of it in the detailed router, which checks the whole layout again, and in one antenna round. Detailed routing took 39 minutes. The clock tree added 729 hold buffers, mostly on scan data inputs, and global route 222. Detailed routing used 40% of Metal3 and 20% of all tracks.

Sign-off of the partition
-------------------------

``signoff run signoff/afc_stream.toml --record`` ran whole in 14 minutes. Every check passed but ``rtl``:

.. code-block:: text

   pass setup/func/slow_1p08V_125C 0.03836 ns, u_sample_input.beat_phase[2]_reg/Q to u_derotator.shifted_i_even[8]_reg/D
   pass hold/func/fast_1p32V_m40C 0.097161 ns, u_backend.u_code.g_finger[3].u_pending.q[11]_reg/Q to ...u_x_init.q[11]_reg/SCD
   pass capacitance/func/slow_1p08V_125C 0 pins over; worst u_bank0.u_sram/A_DOUT[14] 7.73 fF (at most 64)
   pass port_buffers 0 ports meet logic with no buffer or pad between
   pass drop/VDD 0.086833 % (at most 2)
   pass deck ran 590 KLayout rules
   pass top/afc_stream compared 102026 instances, 36096 nets and 191 ports
   fail registers: 415 of 4317 registers' next states differ from the RTL

Gate simulation passed every bench run on the synthesized and the final netlist, from three random starts and from all ones. Equivalence of the final netlist with the synthesized one passed. The ``rtl`` check pairs the final netlist's registers with the RTL's, and 94 registers of the RTL found no partner. They are bank 1's write data and pipeline copies of finger numbers and flags, each of which synthesis merged with an equal register elsewhere, and the registers that they feed then fail to match. Listing them as retimed in the trial left 414 failing. This stays open in ``signoff/pending``. Its next fix is to remove the duplicate registers from the RTL.

DRC ran the kit's main rules, as a release does. The extra rules took 56 of the first pass's 62 minutes on the partition and found nothing there.

Top
---

The top's outline followed from the new partition: 3,332.64 by 2,082.78 um (1.60:1), channels of 20.16 um and an east column of 139.2 um. The top was built twice on the same partition. The first build met timing in the flow (+0.295 ns setup, +0.100 ns hold) and at sign-off, but flat timing then missed setup by 0.089 ns:

.. code-block:: text

   0.418    3.876 ^ u_core_reset.synchronized_rst_n_reg/Q (sg13g2_sdfrbpq_1)
   1.099    5.942 ^ fanout2810/X (sg13g2_buf_1)
   0.706    6.648 ^ u_stream0/fanout7027/X (sg13g2_buf_8)
   ...
   0.005    8.854 v u_stream0/u_finger_timing.finger[4].u_position_gate.u_gate/GATE
            -0.089   slack (VIOLATED)

The partition's first buffer took 0.71 ns behind the top's 1.1 ns edge, against 0.28 ns in the partition's own timing, and the view, written without a driving cell, gives ``rst_n`` a constant setup time of 1.41 ns whatever the edge. The top's own run therefore saw this path at about +0.58 ns. The views now limit every input's edge to 0.4 ns (0.25 ns could not be met: ``rst_n`` loads 0.17 pF, and the repair stopped with RSZ-0090), so the top's repair drives the partitions' inputs with sharp edges and sign-off holds it to them. The second build:

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS / TNS
     - slow hold
     - fast setup
     - fast hold
     - overflow
     - router violations
   * - place (ideal clock)
     - 0.616 / 0
     - 0.291
     -
     -
     -
     -
   * - clock tree
     - 0.164 / 0
     - 0.318
     - 2.760
     - 0.100
     -
     -
   * - global route
     - 0.075 / 0
     - 0.122
     - 2.846
     - 0.032
     - 0
     -
   * - routed, extracted, before repair
     - 0.351 / 0
     - 0.158
     - 2.868
     - 0.062
     - 0
     - 0
   * - finish, extracted
     - 0.351 / 0
     - 0.292
     - 2.868
     - 0.101
     - 0
     - 0, no antenna net

Detailed routing took 26 minutes and the repair stage 4, with 4 nets routed again. No clock net of the top needed splitting. ``tcxo_word[6]``, which kept an antenna ratio of 278 after the first pass's single repair round, passes. The worst edge at a partition input is now 0.294 ns (``u_stream2/cfg_data[16]``).

``signoff run signoff/otaru_afc.toml --record`` ran whole in 16 minutes and ended SIGNOFF OPEN: 28 checks passed, among them setup (+0.351 ns), hold (+0.101 ns), electrical, clocks, IR (0.148%), antennas, DRC with all 862 rules (the partition taken from its own passing DRC), LVS, gate simulation, equivalence, ``rtl``, crossings, coverage (99.1% of lines, 96.4% of branches) and mutants (26 of 30, 19 of 20). ``levels`` waits for the partition's ``rtl``. On the first build, ``equiv`` and ``rtl`` had stopped at once:

.. code-block:: text

   error run: [[inserted]] ports: u_stream*/scan_in* matches no port of the final netlist

That entry had tried to list the partitions' scan inputs, which the stitching rewires, as inserted ports. The RTL feeds ``u_stream0``'s scan inputs from the top's ports, and the layout from the top's last flop of each chain. With scan enable at 0 the partition ignores them, so the configuration now holds them at 0 for the comparison, and both checks pass.

Own checks
----------

``make checks`` ran on the pass's final netlists and sign-off's parasitics, after the second top build:

.. code-block:: text

   four_state: 9800 cycles, 139254 samples checked, 0 unknown bits
   latency: PASS, read to east edge 10 <= 10, write availability 8 <= 8
   flat_timing: PASS setup slack 0.038 ns at the slow corner
   flat_timing: PASS hold slack 0.061 ns at the fast corner
   scan_shift: PASS, 8 chains with 4311 flops shift exactly their traced lengths
   scan_shift: PASS, 9 chains with 18228 flops shift exactly their traced lengths

The first flat run, on the first top build, read the cells' Liberty from the kit's ``libs.ref``, a later revision (0.1.4) than the flow's platform copy (0.1.3) that the flow, the partition's views and sign-off read, and its cells were about 5% slower. A derotator path of ``u_stream3`` that passed sign-off with +0.053 ns took 0.34 ns more there, and the run read -0.305 ns. The flat check now reads the platform's views, like the rest, which gave the -0.089 ns above. ``scripts/flat_timing_run --expect-fail flat_timing_tight_clock`` still refuses its bad case (-3.508 ns).

Not checked in this pass: the partition's extra DRC rules, and the stricter antenna deck on either GDS.
