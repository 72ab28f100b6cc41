Clock trees and power
=====================

Release 1.1 signed off with the tree builder's default trees: every clock buffer an ``sg13g2_buf_16``, 224 dummy loads in a partition and 37 at the top, and 13.08 of the partition's 29.52 mW of workload power in the clock. This work designed both levels' trees from the floorplan and the clock gates, gated the register groups that hold most of the time, moved each partition input's first buffer to its pin, timed the top's inputs with the chip's edge, and started release 1.2. Release 1.2 was first built and signed off from commit ``443a3be`` (section *Release build*); the sections before it record the attempts and the candidate that failed. Its ECO partition missed the skew target, and release 1.2 was built again from commit ``ce4bc1e`` (run record *Release 1.2 rebuild*). Slack is in ns at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C). Clock figures are without derates, from ``scripts/clock_tree_report`` unless a line says otherwise.

.. image:: img/afc_stream_clock_tree_trial_1.2.png
   :width: 90%

The partition's clock tree of the first trial, folded into two rows (west half above, east half below). Orange wires are clock nets, cyan squares clock buffers and pink squares clock gates.

.. image:: img/otaru_afc_clock_tree_trial_1.2.png
   :width: 60%

The top's tree of the same trial. It lies in the east column, shown below the die in four pieces from north to south.

What release 1.1 measured
-------------------------

The clock report measured the release 1.1 databases (frozen, sign-off's extracted wires):

.. code-block:: text

   afc_stream core_clk skew           slow  0.431          <= 0.40        FAIL
   otaru_afc core_clk skew            slow  0.249          <= 0.50        PASS
   otaru_afc to partition pair skew   slow  0.472          <= 0.50        PASS
   afc_stream core_clk skew           fast  0.189          <= 0.40        PASS

The 1.98 ns of partition skew that the specification's sizing note and the integration guide had quoted came from ``cts_tree.rpt``, whose ``report_clock_latency`` with both corners loaded gives the fast corner's least latency (1.18 ns) beside the slow corner's largest (3.16 ns). At one corner the routed partition's registers spread over 0.431 ns at the slow corner and 0.189 ns at the fast corner. The script measures each corner in a session of its own.

The plan and its review
-----------------------

The specification's *Clock trees* section gives the plan: the builder's topology without dummy loads and with buffers at most 200 um apart, every buffer sized by its load against an edge of 0.12 ns at the slow corner (``sg13g2_buf_4`` leaves, ``sg13g2_buf_8`` branches), branch and leaf sizes trimmed against the latency of the sinks below, and at the top the partitions tapped so that their port registers meet the top's registers. A reviewer who had no part in it worked seven cases through the plan with the kit's Liberty tables. The findings, C1 to C7, are in the design review with their fixes. The gate-drive case (C1) was checked on the first trial: every one of its 102 gates drives exactly one buffer, with an edge of at most 0.151 ns at the slow corner.

Clock gating
------------

``scripts/gating_activity`` runs the locked workload on the RTL with counters bound into every clock gate and every ungated register group, and writes the specification's gating table. It found 18 ungated groups that hold their value on more than half of the 83,942 cycles with no reason, about 420 flip-flops in a partition and 410 at the top. All 18 are now gated. A partition has 112 gates over 3,799 of its 4,409 flip-flops (102 over 3,393 before) and the top 42 over 913 of 1,004 (25 over 507). The locked bench passed on both levels (13 of 13 and 14 of 14 items), coverage passed (partition 98.5% of lines, top 99.1%), four-state simulation and the latency probe passed. The mutant draws gave 28 of 30 and 19 of 20 at the top, 28 of 30 and 17 of 20 in the partition. Mutant 103 of the partition, which ``min_delay`` caught before the configuration address was gated, now survives and is listed without an answer in the verification document.

The gating tipped the partition's mapped area past the 190,512 um2 at which the library's wire-load selection moves from the 30k to the 50k model, and ABC then added about 4,000 buffers (31,508 cells). Synthesis now pins the 30k model in a run-time copy of the library, and the partition maps to 27,551 cells (26,807 before the gating).

Attempts
--------

**Builder settings and sizes by load.** Short runs of the tree stage alone on the release 1.1 placement, judged at placement without derates, compared the builder's settings. With ``-distance_between_buffers 200``, ``sg13g2_buf_16`` as root and tree buffer and no dummy loads, the builder gave 0.375 ns of skew at 2.24 to 2.62 ns of insertion (0.446 ns with the release settings). Leaves of ``sg13g2_buf_2`` under ``sg13g2_buf_4`` branches gave 0.618 ns, ``sg13g2_buf_4`` under ``sg13g2_buf_8`` 0.376 ns. A first greedy sizing that took the smallest cell meeting the edge at each buffer left most of them ``sg13g2_buf_1`` and spread the latency from 4.27 to 6.77 ns, so sizes go by class and only an edge over 0.12 ns moves a buffer up.

**Trimming.** Leaf trimming alone moved little, because the spread comes from whole subtrees: the history write's word gate subtree arrived 0.18 ns before the median and saturated at ``sg13g2_buf_2``, the late ones at ``sg13g2_buf_16``. Branch trimming, one level at a time from the root, acts on those subtrees. A first trial of both levels (``trial`` below) then routed the partition with these steps:

.. code-block:: text

   afc_stream core_clk skew           slow  0.387          <= 0.40        PASS
   afc_stream core_clk insertion      slow  2.107..2.494   1.5..2.9       PASS
   otaru_afc core_clk skew            slow  0.328          <= 0.50        PASS
   otaru_afc to partition pair skew   slow  0.733          <= 0.50        FAIL
   clock_tree: worst pair u_core_reset.synchronized_rst_n_reg (3.567 ns) to u_stream0/u_finger_timing.finger[7].armed_reg (2.834 ns) through u_stream0/rst_n

**A register on a branch net.** The partition's earliest sink, 0.06 ns ahead of all others, was one register that the builder hung on a branch net. Such registers now get a leaf buffer of their own. The first version looked their pins up with ``get_pins``, which did not find the escaped names (``STA-0363``), so the fix took effect only from commit ``853af48``.

**Top to partition.** In the trial the top's registers ended 0.48 ns later than the partitions' at the slow corner (median 3.53 against 3.05 ns) and 0.19 ns at the fast corner, because sizing slowed the top's register tree more than the path to the partitions' pins. Each partition's clock pin now gets a chain of ``sg13g2_buf_4`` until its registers, at the view's ``max_clock_tree_path``, meet the top registers' median within 0.06 ns. On the trial's placed top that took two buffers in front of each partition:

.. code-block:: text

   clock sizing: top registers' median latency 3.795 ns, partition insertion 2.381 ns
   clock sizing: u_stream0 clocked at 1.403 ns after 2 delay buffers, its registers at about 3.784 ns
   clock sizing: u_stream3 clocked at 1.365 ns after 2 delay buffers, its registers at about 3.746 ns

**Outliers.** On the partition placed with its input buffers, the SRAMs came 0.1 ns late through the builder's single-load delay buffers and one gated subtree stayed late at the largest size (0.58 ns at placement). A late leaf behind a buffer that drives nothing else now loses that buffer, and leaves far ahead of the rest get one more ``sg13g2_buf_4`` in front. Setup repair had taken the added leaf buffers out again as ordinary buffers, so every clock buffer is now ``dont_touch`` once the tree is sized, and the added buffers' nets are marked as clock nets.

**Padding.** The first release 1.2 build padded against the latest sink of each clock. One leaf of sample-input registers came 0.18 ns behind every other sink, so 950 leaves were padded (2,194 clock buffers), and the build was stopped in the route stage. Padding now counts from the 99th percentile of the leaves. Moving a late leaf one stage up, onto its parent's input net, stopped the parasitics estimator with ``EST-0104`` whether the pin was moved in the database or in the timer, and was left out.

Before and after
----------------

Release 1.1 is the routed release build at commit ``a55335f`` (its partition is the release 1.0 database). The trial is the first trial of this work: the release 1.1 RTL and placement, the clock steps up to branch trimming, the top without its partition balance, and no input buffers. Its figures are from the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - trial
   * - partition skew, slow / fast (ns)
     - 0.431 / 0.189
     - 0.387 / 0.169
   * - partition insertion, slow / fast (ns)
     - 2.368 to 2.799 / 1.054 to 1.243
     - 2.107 to 2.494 / 0.889 to 1.059
   * - top skew, slow / fast (ns)
     - 0.249 / 0.115
     - 0.328 / 0.179
   * - top insertion, slow / fast (ns)
     - 3.513 to 3.762 / 1.546 to 1.660
     - 3.385 to 3.713 / 1.455 to 1.634
   * - top to partition pair skew, slow / fast (ns)
     - 0.472 / 0.187
     - 0.733 / 0.348
   * - partition clock buffers
     - 1,366 ``sg13g2_buf_16``
     - 114 ``buf_16``, 311 ``buf_8``, 726 ``buf_4``, 5 ``buf_2``
   * - top clock buffers
     - 366 ``sg13g2_buf_16``
     - 100 ``buf_16``, 112 ``buf_8``, 129 ``buf_4``
   * - dummy loads, partition / top
     - 224 / 37
     - 0 / 0
   * - hold buffers, partition / top
     - 997 / 424
     - 978 / 547
   * - partition cells, cell area (um2)
     - 32,478, 594,898
     - 32,031, 553,802
   * - top cells, cell area (um2)
     - 8,962, 154,767
     - 8,983, 148,256
   * - partition setup / hold (flow's final report)
     - +0.010 / +0.100
     - +0.075 / +0.087
   * - top setup / hold (flow's final report)
     - +0.066 / +0.086
     - +0.028 / +0.079

The partition lost 41,000 um2 of cells, nearly all of them clock buffers, and its routed utilization fell from 51.4% to about 48.7%. The top's hold buffers rose from 424 to 547 in the trial, on paths across the boundary whose clocks the trial left 0.48 ns apart.

State of release 1.2
--------------------

Each release build below was one ``make signoff THREADS=12`` from a fresh clone into an empty build folder. None has finished.

.. list-table::
   :header-rows: 1

   * - commit
     - stopped in
     - cause
   * - ``12895d5``
     - the partition's clock stage, by hand
     - the registers hung on branch nets got no leaf buffer (``STA-0363``), fixed in ``853af48``
   * - ``853af48``
     - the partition's route stage, by hand
     - padding against one late leaf put a buffer in front of 950 leaves (2,194 clock buffers), fixed in ``c28b554``
   * - ``c28b554``
     - the partition's finish stage
     - ``FAIL: every supply pin connected: clkpad_1_916217/VDD is open``, because ``global_connect`` skips the clock buffers once they are ``dont_touch``, fixed in ``d62ad15``
   * - ``d62ad15``
     - running when this record was written
     - section *Release candidate*

The partition's clock stage of ``c28b554`` gave 0.640 ns of skew at placement without derates (2.292 to 2.932 ns), one leaf of sample-input registers at the west end lying 0.18 ns behind the 99th percentile. Upsizing the path above such a leaf (commit ``0ade3ef``) brought the same placement to 0.517 ns, with the 1st and 99th percentiles 0.37 ns apart.

Release candidate
-----------------

The build of commit ``d62ad15`` holds every design change of release 1.2. Later commits touch only records and documents. Its partition (gated RTL, input buffers at the pins) routed with 0 violations and 0 antenna nets, and the flow's final report gave setup -0.031 ns at the slow corner and hold +0.094 ns at the fast corner. Its clock tree, measured on the final database with the flow's extraction at each corner without derates:

.. code-block:: text

   TREE sinks 4523 latency 1.902 .. 2.488 skew 0.586 (early u_backend.u_despreader.g_finger\[7\].u_late.q\[1\]_reg/CLK late u_history_write.first_half\[29\]_reg/CLK)   (slow)
   TREE sinks 4523 latency 0.820 .. 1.047 skew 0.227                                                                                                              (fast)

At the slow corner the 1st and 99th percentiles of the registers lie at 1.973 and 2.416 ns, so even the central 98% spread over 0.44 ns, against 0.37 ns at placement. The leaves that came early after routing are ``sg13g2_buf_16`` leaves of late-point despreader subtrees, which the trims had upsized as late at placement. The sizes are decided on placement estimates, and the routed wires reorder the subtrees. The partition's skew target of 0.40 ns is therefore missed, at 0.586 ns, where the first trial, on the release 1.1 placement, met it at 0.387 ns. A next attempt must trim on the extracted wires of the routed partition, in the repair stage, and reroute the clock nets it changes.

Sign-off's power analysis of the candidate partition alone (``signoff run signoff/afc_stream.toml --only power``, the locked workload at the typical corner):

.. code-block:: text

   PASS  power        3 of 3 items passed, 416 s
   figures: power_mw=20.748

.. list-table::
   :header-rows: 1

   * - ``afc_stream``, mW
     - total
     - clock
     - sequential
     - combinational
     - SRAMs
     - leakage
   * - release 1.1
     - 29.52
     - 13.08
     - 9.41
     - 4.46
     - 2.58
     - 0.009
   * - candidate
     - 20.75
     - 6.00
     - 7.76
     - 4.45
     - 2.55
     - 0.008
   * - change
     - -29.7%
     - -54.1%
     - -17.5%
     - 0%
     - -1%
     - 

The clock group fell by more than the 40% that the target asks and the total by more than 20%. The sequential group fell with the ten new gates of the partition. The candidate partition has 32,811 cells in 563,406 um2 (32,478 in 594,898 um2 in release 1.1), with 1,174 buffers of the tree builder and the splits (131 ``buf_16``, 335 ``buf_8``, 686 ``buf_4``, 14 ``buf_2`` after sizing, 8 split buffers), 4 leaf buffers for registers on branch nets, 24 padding buffers, no dummy load, and 831 hold buffers (794 in the clock stage, 1 at global route and 36 after extraction) against 997.

The candidate top routed with setup +0.077 ns and hold +0.096 ns in the flow's final report, 8,709 cells in 143,746 um2 (8,962 in 154,767 um2 in release 1.1). Its clock stage put two ``sg13g2_buf_4`` in front of each partition's clock pin:

.. code-block:: text

   clock sizing: top registers' median latency 3.824 ns, partition insertion 2.386 ns
   clock sizing: u_stream0 clocked at 1.434 ns after 2 delay buffers, its registers at about 3.820 ns
   clock sizing: u_stream3 clocked at 1.400 ns after 2 delay buffers, its registers at about 3.786 ns

``scripts/clock_tree_report`` on both candidate levels, with the flow's extraction:

.. code-block:: text

   afc_stream core_clk skew           slow  0.586          <= 0.40        FAIL
   otaru_afc core_clk skew            slow  0.399          <= 0.50        PASS
   otaru_afc ring_clk skew            slow  0.165          <= 0.50        PASS
   otaru_afc to partition pair skew   slow  0.541          <= 0.50        FAIL
   afc_stream core_clk insertion      slow  1.902..2.488   1.5..2.9       PASS
   otaru_afc core_clk insertion       slow  3.349..3.748   2.5..4.3       PASS
   afc_stream core_clk skew           fast  0.227          <= 0.40        PASS
   otaru_afc core_clk skew            fast  0.193          <= 0.50        PASS
   otaru_afc to partition pair skew   fast  0.196          <= 0.50        PASS
   clock_tree: worst pair u_core_reset.synchronized_rst_n_reg (3.673 ns) to u_stream0/u_finger_timing.finger[1].enable_reg (3.132 ns) through u_stream0/rst_n
   clock_tree: FAIL 2 of 14 targets

The balance brought the pair skew from 0.733 ns in the trial to 0.541 ns. The worst pair is the reset path from the top's core reset synchronizer to the partition's earliest registers, so the pair target misses by the partition's own early tail.

Sign-off's power analysis of the candidate top alone (``--only power``) found no sign-off run of the partition in its folder and counted the partitions as 0 mW, so its 3.79 mW is the top's own power. Release 1.1's top run counted each partition at its own run's total.

.. list-table::
   :header-rows: 1

   * - ``otaru_afc``, mW
     - own total
     - clock
     - sequential
     - combinational
     - with the four partitions
   * - release 1.1
     - 9.45
     - 6.17
     - 2.98
     - 0.30
     - 127.54
   * - candidate
     - 3.79
     - 2.64
     - 0.89
     - 0.26
     - 86.78 (3.79 + 4 x 20.75, summed by hand)
   * - change
     - -60%
     - -57%
     - -70%
     - -12%
     - -32%

Before and after, release candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - candidate ``d62ad15``
     - target
   * - partition skew, slow / fast (ns)
     - 0.431 / 0.189
     - 0.586 / 0.227
     - at most 0.40, missed at the slow corner
   * - partition insertion, slow / fast (ns)
     - 2.368 to 2.799 / 1.054 to 1.243
     - 1.902 to 2.488 / 0.820 to 1.047
     - at most 2.9 / 1.45, met
   * - top skew, slow / fast (ns)
     - 0.249 / 0.115
     - 0.399 / 0.193
     - at most 0.50, met
   * - top to partition pair skew, slow / fast (ns)
     - 0.472 / 0.187
     - 0.541 / 0.196
     - at most 0.50, missed at the slow corner
   * - partition clock buffers
     - 1,366 ``buf_16``
     - 149 ``buf_16``, 386 ``buf_8``, 723 ``buf_4``, 14 ``buf_2``
     - sized by load, met
   * - top clock buffers
     - 366 ``buf_16``
     - 87 ``buf_16``, 142 ``buf_8``, 171 ``buf_4``, 2 ``buf_2``
     - sized by load, met
   * - dummy loads, partition / top
     - 224 / 37
     - 0 / 0
     - none without a reason, met
   * - clock gates, partition / top
     - 102 / 25
     - 112 / 42
     - 
   * - hold buffers, partition / top
     - 997 / 424
     - 978 / 282
     - counted
   * - partition cells, cell area (um2)
     - 32,478, 594,898
     - 32,811, 563,406
     - 
   * - top cells, cell area (um2)
     - 8,962, 154,767
     - 8,709, 143,746
     - 
   * - partition power, clock / total (mW)
     - 13.08 / 29.52
     - 6.00 / 20.75
     - -40% / -20%, met (-54% / -30%)
   * - top's own clock power, total with partitions (mW)
     - 6.17 / 127.54
     - 2.64 / 86.78
     - -40% / -20%, met (-57% / -32%)
   * - partition setup / hold, flow's final report (ns)
     - +0.010 / +0.100
     - -0.031 / +0.094
     - met at sign-off, missed by 0.031 ns in the flow
   * - top setup / hold, flow's final report (ns)
     - +0.066 / +0.086
     - +0.077 / +0.096
     - 
   * - flat setup / hold (ns)
     - +0.010 / +0.010
     - -0.031 / +0.026
     - met at every level and flat, setup missed flat

Clock buffers and hold buffers are counted by ``scripts/clock_tree_report`` (cells driving clock nets, and ``sg13g2_dlygate4sd3_1`` cells). The clock figures of release 1.1 are with sign-off's extraction, the candidate's with the flow's.

``scripts/flat_timing_run`` on the candidate's two frozen levels, with the flow's extraction:

.. code-block:: text

   FIGURE flat_setup_wns_ns -0.031
   flat_timing: FAIL setup slack -0.031 ns at the slow corner
   FIGURE flat_hold_wns_ns 0.026
   flat_timing: PASS hold slack 0.026 ns at the fast corner

The failing path is the recovery check from the top's core reset synchronizer (``u_core_reset.synchronized_rst_n_reg``) to ``u_stream3/rot_east[0]_reg``, the same pair of clocks that sets the pair skew: the reset leaves a top register at 3.67 ns and reaches partition registers that their tree clocks from 3.13 ns.

The candidate's ECO stages then rebuilt the partition's kit-update ECO on its new frozen database. ``scripts/eco_compare`` held it to the frozen one, and the flow's final report gave setup +0.135 ns:

.. code-block:: text

   eco_compare: PASS kept cells: 32726 of 32811 frozen standard cells in place (99.74%, at least 95% wanted), 0 of them resized, 85 moved or removed, 210 new
   eco_compare: PASS outline: die 0 0 3133440 495180, core 9600 3780 3123840 491400
   eco_compare: PASS pins: 191 pins, 272 shapes, 0 pins differ
   eco_compare: PASS macros: 2 macros, 0 moved or missing, 0 new
   eco_compare: PASS power grid: 30211 special shapes, 0 missing, 0 new

The ECO top followed, and ``scripts/eco_compare`` passed it as well:

.. code-block:: text

   eco_compare: PASS kept cells: 8655 of 8709 frozen standard cells in place (99.38%, at least 95% wanted), 6 of them resized, 54 moved or removed, 128 new
   eco_compare: PASS outline: die 0 0 3332640 2082780, core 2880 3780 3329760 2079000
   eco_compare: PASS pins: 294 pins, 369 shapes, 0 pins differ

The build's sign-off run of ``afc_stream`` had printed these checks when this record was written, two of them failing:

.. code-block:: text

   FAIL  electrical   11 of 19 items passed, 165 s
           fail fanout/shift/fast_1p32V_m40C: 3 pins over; worst clkbuf_0_u_backend.u_code.g_finger[0].u_pending.gated_clk/X 16 (at most 8), clkbuf_0_u_backend.u_code.g_finger[1].u_pending.gated_clk/X 16 (at most 8)
   FAIL  slack        40 of 42 items passed, 181 s
           fail setup/func/slow_1p08V_125C: -0.03103 ns (at least 0), u_sample_input.beat_phase[2]_reg/Q to u_derotator.shifted_i_even[3]_reg/D; 1 of 9080 endpoints miss, by 0.03103 ns in all
           fail removal/shift/fast_1p32V_m40C: -0.005614 ns (at least 0), rst_n to chip_q[3]_reg/RESET_B; 1 of 283 endpoints miss, by 0.005614 ns in all

The clock stage had split those three nets of 16 pins into two groups each (``check: PASS clock nets of fanout 8 at most after splitting 7``), so a later step undid the split. Which one was not found. The setup miss is the derotator's path that the ECO's useful skew served in release 1.1, and the removal miss is the partition's reset into a chip register in shift mode. Lock, design, size, structure, antenna, crossings, placement, grid, equivalence, bench, macros, parasitics, corners and coverage passed.

Release build
-------------

Three faults of the candidate were traced on a rebuild of ``d62ad15`` on this machine (fresh build folder, ``THREADS=12``), and fixed in commit ``443a3be``:

* **Fanout 16.** The clock stage's log showed ``STA-0363`` for every pin of the three ``u_pending`` gated roots and then ``RSZ-3015 insertBufferBeforeLoads: no loads specified``: ``get_pins`` missed the escaped names, ``insert_buffer`` only warned, and the stage's check had been given an empty problem list. The split now takes its pins from the clock-pin map and stops on a missing pin, and the check counts the loads of every net traced from the clock ports, after the split and at the end of the stage. On a clock-stage database with one split undone by hand it failed as it should (``check: FAIL clock nets of fanout 8 at most (bad case): ... u_pending.gated_clk drives 18 pins``); an earlier version that counted only nets marked as clock passed that case and was replaced.
* **Derotator setup.** After the clock stage the path ``u_sample_input.beat_phase[2]`` to ``u_derotator.shifted_i_even[9]`` missed by 0.059 ns. Its launch leaf had been padded (``clkpad_3_516228``, 0.150 ns), and its capture sits behind a clock gate on the builder's macro tree, which parts from the registers' tree at the root, so the 5% derates open about 0.23 ns between the two with 0.035 ns of reconvergence credit. Padding and downsizing now hold a leaf whose launched paths keep less than 0.3 ns: the clock stage then gave +0.085 ns, and sign-off +0.120 ns.
* **Removal in shift.** In shift the reset comes from the chip's pin through the top's test-mode multiplexer, so sign-off's shift mode gives ``rst_n`` 0 ns, where the functional SDC gives 0.25 ns and the flow repairs in one mode. The partition's repairs after the tree now read ``constraints/afc_stream.repair.sdc``, the functional SDC with the shift mode's earliest reset. Removal at the fast corner then read +0.125 ns at the clock stage.

**Skew on the routed tree.** The partition's first routed build of these fixes read 0.578 ns of skew (1.891 to 2.469 ns). Its early tail was whole gated subtrees of the despreader, whose gates' clock arrived 0.43 ns sooner routed than estimated at placement (0.28 ns for the latest gate), so no step at the clock stage could see it. The repair stage now pads, on the extracted wires, each clock gate and then each leaf whose earliest sink lies more than 0.36 ns (with derates) before the clock's latest, with as many ``sg13g2_buf_4`` as close the gap without passing the latest sink, only while the launched paths keep the setup margin on top (``pad_routed_clock``, partition only, never in an ECO):

.. code-block:: text

   clock padding: round 1, core_clk sinks from 1.986 to 2.600 ns
   clock padding: round 1 put 61 buffers in front of early gates and leaves, held 0 for their launched paths
   clock padding: round 2, core_clk sinks from 2.206 to 2.600 ns
   clock padding: round 3, core_clk sinks from 2.238 to 2.600 ns
   repair: 73 clock buffers put in front of early gates and leaves

The top repairs to 0.15 ns of setup margin, as its ECO did, against the candidate's flat recovery miss.

The release build is one ``make signoff THREADS=12`` from a fresh clone of ``443a3be`` into an empty build folder. Each level took 15 and 10 minutes to GDS. All four sign-off configurations passed:

.. code-block:: text

   SIGNOFF PASS afc_stream: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS otaru_afc: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS afc_stream_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS otaru_afc_eco: 31 passed; not applicable: rebuilt, faults, record

Of the project's own checks in that run, four-state simulation, the latency probe, flat timing (frozen setup +0.120 ns, hold +0.023 ns; ECO +0.151 ns, +0.051 ns), scan shift and the banned-cell count (none in both ECO netlists) passed. The cell census failed at both levels on names that it did not know (``input_buffer_*``, ``clkleaf_*``, ``clkpad_*``, ``clkroute_pad_*``, ``clkdelay_*``); with them added (commit ``e3859b2``) it passed on all four databases of the same build, and still refused its bad case. The clock report passed every target on the frozen databases and failed two on the ECO partition:

.. code-block:: text

   afc_stream core_clk skew           slow  0.368          <= 0.40        PASS
   otaru_afc core_clk skew            slow  0.357          <= 0.50        PASS
   otaru_afc to partition pair skew   slow  0.467          <= 0.50        PASS
   afc_stream core_clk insertion      slow  2.129..2.497   1.5..2.9       PASS
   otaru_afc core_clk insertion       slow  3.382..3.739   2.5..4.3       PASS
   afc_stream core_clk skew           fast  0.167          <= 0.40        PASS
   otaru_afc to partition pair skew   fast  0.230          <= 0.50        PASS
   clock_tree: PASS every target
   (ECO databases)
   afc_stream core_clk skew           slow  0.820          <= 0.40        FAIL
   afc_stream core_clk insertion      slow  2.181..3.002   1.5..2.9       FAIL

The ECO's miss is its own useful skew: to close the kit update's setup misses it delays the clock of the registers that end them by two ``sg13g2_buf_2`` a round (two rounds, 10 derotator registers, latest ``u_derotator.shifted_i_odd[5]`` at 3.002 ns). It stays in ``signoff/pending``. A second attempt after the release build, on a development build of the same commit at ``THREADS=8``, delayed the ECO's registers by one ``sg13g2_buf_2`` a round and never past the earliest register clock plus 0.38 ns: the ECO partition's skew was then 0.382 ns at the slow corner (2.181 to 2.564 ns), but its setup ended at -0.059 ns in the flow's final report, so that attempt was not kept. The derotator's paths from the input phase need more clock delay after the kit update than the skew target leaves.

``make handoff THREADS=12`` then wrote every view of both levels and databases from the build, with status 0. The stricter antenna deck of the sign-off command's notes, run on both tops' GDS, reports 2 nets on the frozen top (cumulative ratio 200.06 against 200) and 5 on the ECO top (up to 207.98), all below the 220 that the notes let stand, against 7 on each top in release 1.1 (two above 220). Their cause was not traced; they are listed in ``signoff/pending``.

Before and after, release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 figures are from the release build: clock figures from ``scripts/clock_tree_report`` on sign-off's extraction, power from sign-off's power analysis on the locked workload, slack from sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - target
   * - partition skew, slow / fast (ns)
     - 0.431 / 0.189
     - 0.368 / 0.167
     - at most 0.40, met
   * - partition insertion, slow / fast (ns)
     - 2.368 to 2.799 / 1.054 to 1.243
     - 2.129 to 2.497 / 0.899 to 1.066
     - at most 2.9 / 1.45, met
   * - top skew, slow / fast (ns)
     - 0.249 / 0.115
     - 0.357 / 0.177
     - at most 0.50, met
   * - top to partition pair skew, slow / fast (ns)
     - 0.472 / 0.187
     - 0.467 / 0.230
     - at most 0.50, met
   * - partition clock buffers
     - 1,366 ``buf_16``
     - 233 ``buf_16``, 372 ``buf_8``, 725 ``buf_4``, 14 ``buf_2`` (1,344)
     - sized by load
   * - top clock buffers
     - 366 ``buf_16``
     - 37 ``buf_16``, 152 ``buf_8``, 199 ``buf_4``, 6 ``buf_2`` (394)
     - sized by load
   * - dummy loads, partition / top
     - 224 / 37
     - 0 / 4 (the top's 4 are ``sg13g2_antennanp`` diodes that antenna repair put on clock nets)
     - none without a reason
   * - hold buffers, partition / top
     - 997 / 424
     - 1,111 / 242 (1,067 in the partition before the routed padding)
     - counted
   * - partition cells, cell area (um2)
     - 32,478, 594,898
     - 32,923, 567,749
     - 
   * - top cells, cell area (um2)
     - 8,962, 154,767
     - 8,724, 142,151
     - 
   * - partition power, clock / total (mW)
     - 13.08 / 29.52
     - 6.43 / 21.17 (leakage 0.008)
     - -40% / -20%, met (-51% / -28%)
   * - top's own clock power, total with partitions (mW)
     - 6.17 / 127.54
     - 2.48 / 88.29 (own 3.63)
     - -40% / -20%, met (-60% / -31%)
   * - setup / hold, partition (ns)
     - +0.010 / +0.047
     - +0.120 / +0.076
     - met
   * - setup / hold, top (ns)
     - +0.066 / +0.086
     - +0.373 / +0.084
     - met
   * - setup / hold, flat (ns)
     - +0.010 / +0.010
     - +0.120 / +0.023
     - met
   * - setup / hold after the ECO, partition / top / flat (ns)
     - +0.161 / +0.045, +0.142 / +0.101, +0.058 / +0.101
     - +0.152 / +0.095, +0.311 / +0.099, +0.151 / +0.051
     - met
   * - ECO cells in place, partition / top
     - 99.73% / 99.64%
     - 99.75% / 99.58%, outline, pins, macros and grid unchanged
     - at least 95%, met

Sign-off's slack covers both modes at three corners. The power of the ECO databases is 21.54 mW (clock 6.60) and 89.83 mW.

.. image:: img/afc_stream_clock_tree_1.2.png
   :width: 90%

The release partition's clock tree over its layout.

.. image:: img/otaru_afc_clock_tree_1.2.png
   :width: 60%

The release top's clock tree.

.. image:: img/afc_stream_release_1.2.png
   :width: 90%

.. image:: img/otaru_afc_release_1.2.png
   :width: 60%

What was not run
----------------

The candidate's sign-off runs had not finished, beyond the checks of ``afc_stream`` above and the two power analyses, and the banned-cell count of its ECO netlists was not taken. The four sign-off configurations, the project's other checks, ``make handoff``, the stricter antenna deck on the new tops, and the mutants and coverage of sign-off's draw on the gated RTL in a full run are open. The partition's skew and the pair skew miss their targets at the slow corner, the partition's setup missed by 0.031 ns in the flow's own final report, and flat setup missed by 0.031 ns on the reset's recovery check.

.. image:: img/otaru_afc_candidate_1.2.png
   :width: 60%

.. image:: img/afc_stream_clock_tree_candidate_1.2.png
   :width: 90%

.. image:: img/otaru_afc_clock_tree_candidate_1.2.png
   :width: 60%
