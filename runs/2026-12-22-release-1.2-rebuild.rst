Release 1.2 rebuild: the ECO's clock delays inside the skew target
==================================================================

The first release 1.2 build (commit ``443a3be``, run record *Clock trees and power*, section *Release build*) signed off at all four configurations, but its ECO partition missed the clock report's skew target: the kit-update ECO delayed the clock of the derotator's sample registers by two ``sg13g2_buf_2`` a round, with no bound, and the ECO partition's skew rose from the frozen 0.368 ns to 0.820 ns at the slow corner. This record gives the attempts that followed, the fix (commit ``ce4bc1e``), the release build made from it, and the stricter antenna deck's nets on the tops with their cause. Slack is in ns at the slow corner (1.08 V, 125 C) unless a line says otherwise. The flow's figures carry its 5% derates; the clock report's are without derates.

What the kit update costs the partition
---------------------------------------

A development build of ``443a3be`` at ``THREADS=12`` on this machine gave the same frozen partition as the first release build (cell area 567,749 um2, setup +0.120 ns). The ECO stage's first reports on it, before any clock delay (``eco_frozen.rpt``, ``eco_update.rpt``, and the same after the banned cells' swap):

.. code-block:: text

   frozen wires as extracted              setup_wns_slow_ns  0.120
   frozen wires with 10% more capacitance setup_wns_slow_ns -0.061
   after the 82 a221oi swaps              setup_wns_slow_ns -0.061

Nine registers were short of the 0.15 ns setup margin: ``u_bank0.bank_address[7]``, ``u_nco.phase_even[22]`` and seven of the derotator's sample registers (``u_derotator.shifted_*``, from -0.061 to +0.099 ns). The worst path runs from the input phase ``u_sample_input.beat_phase[2]`` through about 25 levels of the derotator's multiply-add to ``u_derotator.shifted_i_odd[5]``. Its gates are ``sg13g2_nand3_1``, ``sg13g2_nand2_*`` and ``sg13g2_xnor2_1``; the library has no larger ``nand3`` or ``xnor2``. The ECO's setup repair made no progress on it: on the routed database the resizer finds no global routes for the old nets and gives up every rebuffering (84 lines of ``RSZ-0075 makeBufferedNet failed for driver ...``), and it resized one cell. The registers' own paths onward keep 4 to 5.6 ns, so clock delay is the ECO's lever, inside the room that the skew target leaves.

On the update's stand-in wires the partition's register clocks (with derates) spread from 2.290 to 2.690 ns, and the derotator's sample registers lay at 2.47 to 2.50 ns, about 0.2 ns before the latest sink.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - clock delay in the eco stage
     - ECO partition skew, slow (ns)
     - ECO partition setup, flow (ns)
     - kept
   * - 1 (first release 1.2 build)
     - two ``sg13g2_buf_2`` a round on all short registers of a leaf net, no bound, two rounds
     - 0.820 (latest 3.002)
     - +0.152 at sign-off
     - no
   * - 2 (development build at ``THREADS=8``)
     - one buffer a round, no register clock past the earliest plus 0.38 ns
     - 0.382
     - -0.059
     - no
   * - 3a (development build at ``THREADS=4``)
     - one buffer a round for the short registers of a leaf net, taken out again if any of them would pass the latest sink before the ECO
     - 0.437 (latest 2.618, ``u_derotator.shifted_i_odd[5]``)
     - +0.154
     - no
   * - 3a with the guard (development build at ``THREADS=12``)
     - as 3a, with the latest sink less 0.06 ns as the bound
     - 0.437 (the same first round)
     - +0.154
     - no
   * - 3b (development build at ``THREADS=12``, commit ``ce4bc1e``)
     - one buffer a round for each short register, taken out again if it would pass the latest sink before the ECO less 0.06 ns
     - 0.380 (latest 2.561, a despreader register)
     - +0.043
     - yes

Attempt 3a kept the bound on the stage's estimates, but one buffer served three registers of the leaf ``clkbuf_3_1__f_u_derotator.shifted_clk``, ``shifted_q_odd[6]`` and ``[8]`` at (682, 333) um and ``shifted_i_odd[5]`` at (458, 249) um. The stage cannot see the wire of a net that it has just made, so it read that register's clock as about 2.62 ns, and routed it arrived at 2.749 ns (with derates), 2.618 ns without. Attempt 3b gives each register a buffer of its own and keeps 0.06 ns of the bound for the new nets' wires. Its eco stage printed:

.. code-block:: text

   eco: core_clk sinks from 2.290 to 2.690 ns before the clock delays
   eco: round 1 delayed the clock of 9 registers, slow WNS 0.026 ns
   eco: round 2 took eco_skew_1017466 out again: u_derotator.shifted_i_odd[5]_reg 2.701 > 2.630
   ...
   eco: 9 clock delay buffers kept, 6 taken out for the frozen latest sink less 0.06 ns

On the extracted ECO partition the flow read setup +0.043 ns, on the same path to ``shifted_i_odd[5]``, and the next path +0.154 ns. ``signoff run signoff/afc_stream_eco.toml --only timing`` on that development database gave setup +0.0427 ns and hold +0.0958 ns. The one path keeps less than the 0.15 ns that the flow repairs to; the margin stays set, and the path is listed below. The clock report's partition session on the same database read skew 0.380 ns at the slow corner (2.181 to 2.561 ns) and 0.172 ns at the fast corner (0.919 to 1.091 ns).

Release build
-------------

The release build is one ``make signoff THREADS=12`` from a fresh clone of ``ce4bc1e`` into an empty build folder, started at 21:59 and ended at 00:41 with status 2. The stages took 34, 24, 16 and 10 minutes for the partition, the top and their ECOs, and the four sign-off runs ended at 23:41, 23:57, 00:13 and 00:28, the stricter antenna deck on the development tops and two sign-off DRC runs with the kit's extra rules on the development partitions sharing the machine for part of that time (the DRC runs were stopped at 23:39, unfinished, to leave the machine to the release build). ``make handoff THREADS=12`` then ran from the same clone and build, beside the last sign-off runs, and ended with status 0.

.. code-block:: text

   SIGNOFF PASS afc_stream: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS otaru_afc: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS afc_stream_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS otaru_afc_eco: 31 passed; not applicable: rebuilt, faults, record

   afc_stream      setup +0.1202  hold +0.0764  power 21.17 mW (clock 6.43)  IR 0.082%
   otaru_afc       setup +0.3899  hold +0.0743  power 88.27 mW (own clock 2.47)  IR 0.126%
   afc_stream_eco  setup +0.0427  hold +0.0958  power 21.53 mW (clock 6.60)  IR 0.084%
   otaru_afc_eco   setup +0.4630  hold +0.1018  power 89.79 mW (own clock 2.52)  IR 0.132%

Every own check passed but one. Four-state simulation, the latency probe, flat timing (frozen setup +0.120 ns, hold +0.014 ns; ECO +0.042 ns, +0.096 ns, on the same derotator path as the ECO partition's), scan shift, the banned-cell count (none in both ECO netlists; the frozen netlists hold 82 ``sg13g2_a221oi_1`` in the partition and 27 at the top) and the clock report passed on both halves. The cell census passed on the frozen databases and the ECO top and failed on the ECO partition:

.. code-block:: text

   unclassified eco_skew_017456 (sg13g2_buf_2): a name that neither synthesis nor a flow step gives
   ... (nine such lines, one for each clock delay buffer)
   census: FAIL 9 unclassified and 0 unplaced instances

The census knew the ECO's clock delay buffers by the old names (``eco_skew_<group>_a``), and the resizer now appends its own number to ``eco_skew_<n>``. With that name added to ``scripts/cell_census``, it passed on the same databases (``census: PASS, every one of 101192 instances has exactly one class``, 9 ECO clock delay buffers of 82 um2) and still refused its bad case ``census_stray_cell``. ``make signoff`` itself therefore ended with status 2, and was not run again. ``make checks-eco THREADS=12`` of the commit with the fix, in the release clone on the same build, then ended with status 0: banned cells, four-state simulation, flat timing (+0.042 / +0.096 ns), the clock report, scan shift and the census of both ECO levels passed.

The clock report of the release build:

.. code-block:: text

   (frozen databases)
   afc_stream core_clk skew           slow  0.368          <= 0.40        PASS
   otaru_afc core_clk skew            slow  0.357          <= 0.50        PASS
   otaru_afc to partition pair skew   slow  0.467          <= 0.50        PASS
   afc_stream core_clk insertion      slow  2.129..2.497   1.5..2.9       PASS
   otaru_afc core_clk insertion       slow  3.382..3.739   2.5..4.3       PASS
   afc_stream core_clk skew           fast  0.167          <= 0.40        PASS
   otaru_afc to partition pair skew   fast  0.230          <= 0.50        PASS
   clock_tree: PASS every target
   (ECO databases)
   afc_stream core_clk skew           slow  0.380          <= 0.40        PASS
   otaru_afc core_clk skew            slow  0.356          <= 0.50        PASS
   otaru_afc to partition pair skew   slow  0.415          <= 0.50        PASS
   afc_stream core_clk insertion      slow  2.181..2.561   1.5..2.9       PASS
   otaru_afc core_clk insertion       slow  3.431..3.788   2.5..4.3       PASS
   afc_stream core_clk skew           fast  0.172          <= 0.40        PASS
   otaru_afc to partition pair skew   fast  0.211          <= 0.50        PASS
   clock_tree: PASS every target on the _eco databases

The frozen partition and its sign-off figures equal those of the first release 1.2 build, so the before-and-after table of the run record *Clock trees and power* holds for it, with the clock report's hold buffer count of 1,067 in the partition and 225 at the top (that record gives 1,111 and 242 from the first build; the partition's cell area, 567,749 um2, is the same in both, and the difference was not traced). What changed is the ECO: partition skew 0.380 ns against 0.820, insertion 2.181 to 2.561 ns against 3.002 at the latest, setup +0.043 ns against +0.152, hold +0.096 ns against +0.095, 21.53 mW (clock 6.60) against 21.54 (6.60); the ECO top reads +0.463 / +0.102 ns and 89.79 mW against +0.311 / +0.099 and 89.83. 99.74% and 99.41% of the frozen cells stayed in place.

The ECO top's own stage reports read setup -2.309 ns on the frozen wires, -2.438 ns with the update's stand-in and -2.578 ns before its repair, all with the repair SDC, which leaves the scan enable and test mode free; its finish stage, on the functional SDC, and sign-off read +0.463 ns. The eco stage delayed no top register (its one trial buffer, on ``cfg_data[17]``, would have passed the bound). The cause of the negative readings was not traced.

The frozen partition is the development build's, bit for bit (its ``final.def`` compares equal), and so is the ECO partition of attempt 3b. The frozen top is not: its clock stage's database differs between the two builds, with the same inputs and ``THREADS`` by the stage's content stamp, so the top's flow does not repeat exactly from the clock stage on. The release top has 40 antenna diodes where the development top has 46. The cause was not traced.

Antennas on the tops
--------------------

The stricter antenna deck of the sign-off command's notes (the kit's ``antenna.drc`` with only diodes credited, made by the notes' ``sed`` line into a folder outside the project) ran on both release tops' GDS, at 3 threads each, in about 22 minutes. It reported no net on either top (``rel_top.lyrdb`` and ``rel_top_eco.lyrdb`` hold their categories and no item), against seven on each top in release 1.1 and, in the first release 1.2 build, two on the frozen top and five on the ECO top.

The development build of the same commit came out otherwise. On its frozen top the deck reported one net, as two gate markers (the n and p gates of one input):

.. code-block:: text

   'Ant.b_Metal4' polygon: (3178.25,882.8;3178.25,883.8;3178.38,883.8;3178.38,882.8)
     [#m1_ratio] 0.954  [#m2_ratio] 2.126  [#m3_ratio] 29.977  [#m4_ratio] 167.007
     [#sum_m1_m4] 200.064  [#has_diode] 0
   (the same gates under Ant.b_Metal5, Ant.b_TopMetal1 and Ant.b_TopMetal2, each at 200.064)

The gates are the ``D`` input of ``u_frequency_error.cross_pair0[15]_reg`` (``sg13g2_sdfrbpq_1`` at (3176.16, 880.74) um in the top's east column), on net ``_00146_`` from ``_07069_`` (``sg13g2_xnor2_1`` at (3172.80, 1190.70) um), 310 um to the north. The router took the net down Metal4 at x = 3212 um and jogged twice on Metal5, so the 189 um of Metal4 next to the register's input join the driver only once Metal5 is made, and until then nothing but the gate lies at their end. OpenROAD's check reads the same net at a cumulative ratio of 199.11 on Metal4 (``check_antennas -verbose -net _00146_``), below the limit of 200, because it counts no Metal1 of the cell's own pin, where the deck adds 0.954; the flow therefore put no diode on it. The development build's ECO top gave the same single net at 200.064; the first release 1.2 build's ECO top had five, up to 207.98. No net ends at a partition pin: in release 1.1 six of the seven nets did, and release 1.2's first buffer at each partition input removed them. In the release top the router jogged the same net onto Metal5 at y = 971 um, so only 87 um of Metal4 lie next to the gate, and the deck finds nothing. The clean result of the release tops therefore rests on their routing, not on a guard of the flow: a margin on the flow's own antenna check after detailed routing (``repair_antennas -ratio_margin`` even where ``check_antennas`` finds nothing) would give such a net a diode, and it was not tried.

Pictures
--------

.. image:: img/afc_stream_eco_clock_tree_1.2.png
   :width: 90%

The release build's ECO partition's clock tree over its layout (``make clock-pictures``): orange wires are clock nets, cyan squares clock buffers (the ECO's nine ``sg13g2_buf_2`` among them) and pink squares clock gates. The frozen partition's tree is the first release 1.2 build's (``img/afc_stream_clock_tree_1.2.png``).

.. image:: img/otaru_afc_clock_tree_1.2_rebuild.png
   :width: 60%

.. image:: img/otaru_afc_eco_clock_tree_1.2.png
   :width: 60%

The release build's frozen and ECO tops' clock trees, in the east column.

.. image:: img/otaru_afc_release_1.2_rebuild.png
   :width: 60%

.. image:: img/otaru_afc_eco_release_1.2.png
   :width: 60%

The release build's frozen and ECO tops.

What was not run
----------------

``make signoff`` was not run again after the census's fix, so no single ``make signoff`` ended with status 0; the frozen half's checks passed inside it and the ECO half's in ``make checks-eco`` afterwards. The kit's extra DRC rules were not run on release 1.2's partition GDS (two runs on the development build's identical partitions were stopped unfinished). Why the top's clock stage does not repeat exactly at a fixed ``THREADS`` was not traced, nor why the ECO top's stage reports read about -2.4 ns on the repair SDC. The ECO partition's derotator path keeps +0.043 ns, short of the flow's 0.15 ns setup margin.
