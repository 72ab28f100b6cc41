Closure and kit-update ECO
==========================

The second full pass left the partition one check short (``rtl``) and the top waiting for it (``levels``). This run closed both, built the kit-update ECO on the frozen databases of both levels, and signed off all four configurations. The build folder was empty when ``make signoff THREADS=8`` started from a fresh clone at commit ``f012807``. Two faults that the run itself showed were fixed on the way (tie cells and the post-route repair, below), so the clone was moved to each fixed commit and ``make`` ran again, redoing exactly the stages whose inputs had changed. The databases of the record come from commit ``69ebf3d``: ``make -j2 gds eco THREADS=8``, then ``make signoff THREADS=8``. The RTL is that of commit ``3aebb4e``, the freeze. Slack is in ns, at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C), with 5% derates, 0.2 ns setup and 0.05 ns hold uncertainty.

.. image:: img/afc_stream_release.png
   :width: 100%

.. image:: img/otaru_afc_release.png
   :width: 60%

Register pairing
----------------

The ``rtl`` check of the second pass listed 94 RTL registers as ``only in the RTL`` and 415 of 4,317 next states as different:

.. code-block:: text

   only in the RTL: u_bank1.bank_data[62]
   only in the RTL: u_farrow.finger_h1[2]
   only in the RTL: u_backend.u_discriminator.finger_1[0]
   unmatched registers u_finger_timing.finger[3].position[12]
   differs registers u_backend.u_discriminator.g_previous[0].u_previous.q[0]

Each of the 94 holds the same value as a register of another unit: bank 1's write data is bank 0's, and the farrow, the finger backend and the discriminator each carry a copy of the finger number down their pipelines. Yosys's ``opt_merge`` merged them, and the check, which handles merged registers by its own description, found no partner for these chains of copies. The registers that they feed then failed with them. Synthesis now sets ``keep`` on every flip-flop of the RTL before the generic passes, so that none is merged. The partition synthesizes to 4,406 flip-flops instead of 4,311, and 26,807 cells instead of 26,883. ``signoff run --only rtl`` on the synthesized partition then passed, and on the layout of this run:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 544 s
           note: not a full proof: 40 of 13870 compare points rest on 20000 random cycles (u_derotator.shifted_i_even[0], ...)

The RTL was not changed.

Tie cells
---------

The census of the second pass's partition (``scripts/cell_census``) found 4,033 tie cells on the reset pins of flip-flops without a reset, one per pin, where Liberty's fanout limit of 8 needs an eighth of them. ``repair_tie_fanout -max_fanout 8`` changed nothing, so the floorplan stage now merges the tie cells after it, eight loads each in the order of their cells' names. The partition's floorplan holds 569 tie cells instead of 4,546:

.. code-block:: text

   repair_ties: 290 loads of sg13g2_tielo share 37 cells
   repair_ties: 4256 loads of sg13g2_tiehi share 532 cells

The routed partition holds 32,478 standard cells (35,876 in the second pass), and its utilization fell from 52.5% to 51.4%. The outline is locked, so the utilization now lies below the 52% for which the outline was sized.

Post-route repair
-----------------

The first build of this run repaired the routed partition to +0.139 ns in the repair stage, and its extraction at the finish stage read +0.006 ns. On the second pass's partition, the ECO's repair read +0.101 ns and extracted at -0.159 ns. The setup repair on extracted wires swapped pins (62 swaps in that ECO), and the nets of a swapped cell kept their old wires and parasitics while the stage chose which nets to route again by the cells' masters and places only. The repair stage now runs ``repair_timing`` with ``-skip_pin_swap``, and routes again the nets of every cell whose connections changed. The partition's repair then read +0.015 ns and its finish +0.010 ns.

Partition, frozen
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS / TNS
     - fast hold
     - cells
     - utilization
   * - place (ideal clock)
     - -0.034 / -0.034
     -
     - 29,640
     - 45.9%
   * - clock tree
     - -0.060 / -0.081
     - 0.090
     - 32,251
     - 51.1%
   * - global route
     - -0.625 / -8.594
     - 0.064
     - 32,425
     - 51.4%
   * - routed, extracted, before repair
     - 0.007 / 0
     - 0.065
     - 32,426
     - 51.4%
   * - finish, extracted
     - 0.010 / 0
     - 0.100
     - 32,478
     - 51.4%

The partition is repaired to a setup margin of 0.15 ns from the tree on (0.05 ns before), for the update's extra wire capacitance. The margin held after the tree (-0.060 ns against -0.246 ns in the second pass) but not to the end. The worst path runs, as in the second pass, from the input phase ``u_sample_input.beat_phase[3]_reg`` through about 25 levels of the derotator's arithmetic to ``u_derotator.shifted_i_even[7]_reg``, and sizing alone after routing gained 0.008 ns on it. The ECO's clock delays (below) are what gave that path its margin.

Top, frozen
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS / TNS
     - fast hold
     - cells
   * - place (ideal clock)
     - 0.045 / 0
     -
     - 7,769
   * - clock tree
     - 0.120 / 0
     - 0.097
     - 8,698
   * - global route
     - 0.036 / 0
     - -0.006
     - 9,797
   * - routed, extracted, before repair (scan enable free)
     - -3.293 / -678.8
     - 0.066
     - 9,804
   * - finish, extracted
     - 0.357 / 0
     - 0.095
     - 9,825

The row before repair times the scan enable's paths against the functional clock, since the top's repair reads its SDC with scan and test free (section *Edges at the partitions' pins*). The first top build of this run, which read the functional SDC there, read 0.369 ns before repair and 0.367 ns at the finish.

Edges at the partitions' pins
-----------------------------

The first top build of this run failed sign-off's electrical check at two partition pins, whose views allow an edge of 0.4 ns:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 83 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_stream2/rot_word[12] 0.671 ns (at most 0.4), u_stream1/scan_en 0.453 ns (at most 0.4)

The repair stage had split the long net to ``u_stream2/rot_word[12]`` with an ``sg13g2_buf_1`` that it judged on the net's global route, and the routed wire and the diode beside the pin gave it 0.671 ns. The first attempt kept half of every slew limit in hand at the top (50% instead of 20%). The rebuilt top then missed at ``u_stream2/tim_step[6]`` (0.570 ns) and still at ``u_stream1/scan_en`` (0.433 ns), and the ECO top at ``u_stream1/scan_en`` (0.47 ns). The scan enable was the clue: the repair stage reads the functional SDC, whose case analysis holds ``scan_en`` at 0, and ``repair_design`` leaves a net without timing alone. On a copy of the ECO top, ``repair_design`` with ``scan_en`` and ``test_mode`` free found 6 slew and 1 fanout violations, buffered 7 nets and left none. The top's repair stages now read ``constraints/otaru_afc.repair.sdc``, the functional SDC with both free, as placement and stitching already did. The partition's repair was left as it was, since its scan enable met every limit and changing it would have rebuilt the signed-off partition.

With the scan enable free, the top's repair buffered 11 nets for 10 slew and 1 fanout violations and routed 1,580 nets again. The rebuilt frozen top then missed at two other pins, and the ECO top, which repairs twice on routed wires, at two more:

.. code-block:: text

   frozen  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_stream0/scan_en 0.5658 ns (at most 0.4), u_stream2/tim_step[6] 0.4975 ns (at most 0.4)
   ECO     fail slew/func/slow_1p08V_125C: 2 pins over; worst u_stream3/rot_word[8] 0.8266 ns (at most 0.4), u_stream3/rot_word[5] 0.4555 ns (at most 0.4)

Each miss sits behind a buffer that a repair put in on the net's global route, most often an ``sg13g2_buf_1`` named ``wire*``, whose routed wire and the diode beside the pin load it more than the estimate did. On a copy of the ECO top with its extracted wires, replacing the two ``sg13g2_buf_1`` before ``u_stream3/rot_word[8]`` and ``[5]`` by ``sg13g2_buf_16`` cleared both misses. That sizing of the drivers of partition pins on the routed database, as a stage of its own, is the next fix. It was not built for this release, and the item stays open for both top databases.

Kit-update ECO
--------------

.. image:: img/afc_stream_eco.png
   :width: 100%

``flow/kit_update.py`` derived the update from the installed kit (``build/kit_update/kit_update.rpt``):

.. code-block:: text

   estimates  Metal2                        2.53519E-03  1.69121E-04  1.86033E-04  1.1000       1
   estimates  TopMetal1 (LEF)               1.28049E-05  1.10850E-04  1.17501E-04  1.0600       1
   rules      Metal2 OVER at 0.21 um        2.20000E-04  1.33834E-04  1.47218E-04  1.1000     156
   rules      TopMetal1 OVER at 1.64 um     5.48780E-06  9.44837E-05  1.00153E-04  1.0600     247
   Banned cells (8): sg13g2_mux4_1 sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8 sg13g2_a221oi_1

The frozen databases held no mux4 and no tri-state cell. Each partition held 88 ``sg13g2_a221oi_1`` and the top 16. Each was replaced by two cells that keep its most critical input on one inverting stage: an ``sg13g2_a22oi_1`` and an ``sg13g2_nor2b_1`` where ``C1`` was critical, otherwise an ``sg13g2_a21o_1`` and an ``sg13g2_a21oi_1``.

A trial of the ECO on the second pass's partition showed that sizing and buffering alone do not close the update. With the frozen wires' capacitance raised by 10%, setup read -0.228 ns, and a repair by sizing and buffering reached -0.125 ns. The misses end at the derotator's shift registers, whose own paths keep about 4 ns. The ECO stage therefore puts two ``sg13g2_buf_2`` (about 0.2 ns) between a leaf clock net and the clock pins of each register still short of the setup margin whose paths onward keep at least 1 ns, in up to four rounds, then repairs setup by sizing and buffering, and routes every touched net. In the partition it delayed 17 registers in the first round and 3 in the second (16 buffers in all, on 20 clock pins). The stage's own timing report read -3.443 ns after the clock delays and +0.156 ns after the repair, both on estimates. The cause of the first reading was not analysed. Every later reading, on extracted wires, is positive.

.. list-table::
   :header-rows: 1

   * - slow setup / fast hold
     - partition
     - top
   * - frozen, kit's rules
     - 0.010 / 0.100
     - 0.357 / 0.095
   * - frozen wires + 10%, before the ECO
     - -0.171 / 0.098
     - see below
   * - after the clock delays and repair, on estimates
     - 0.156 / 0.048
     - see below
   * - routed, extracted with the updated rules, before repair
     - 0.159 / 0.037
     - see below
   * - finish, extracted with the updated rules
     - 0.161 / 0.102
     - 0.087 / 0.104

The top's ECO stages read ``constraints/otaru_afc.repair.sdc``, in which ``scan_en`` is free, so their own reports also time the scan enable's paths against the functional clock (-2.04 ns on the frozen wires, -2.18 ns with 10% more capacitance), and they do not give the functional slack. The previous ECO top of this run, which read the functional SDC throughout, went from 0.322 ns on the frozen wires (with the ECO partition's views) to 0.101 ns with the update, and needed no setup repair. The functional figures at the finish stage and at sign-off are those of the table.

.. list-table::
   :header-rows: 1

   * - ECO figure
     - partition
     - top
   * - banned cells replaced
     - 88
     - 16
   * - cells added by the ECO stage (swaps, clock delays, repair)
     - 194
     - 49
   * - cells after repair
     - 32,597
     - 9,873
   * - nets routed again (ECO stage, repair stage)
     - 821, 78
     - 884, 587
   * - router violations, antenna nets
     - 0, 0
     - 0, 0
   * - frozen standard cells in place (``scripts/eco_compare``)
     - 32,389 of 32,478 (99.73%)
     - 9,802 of 9,825 (99.77%)
   * - outline, pins, macros, power grid
     - unchanged
     - unchanged
   * - banned instances left (``scripts/banned_cells``)
     - 0
     - 0

.. image:: img/otaru_afc_eco.png
   :width: 60%

Sign-off
--------

Each configuration was run whole with ``signoff run --record`` on the release build (``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS afc_stream: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL otaru_afc (not signed off): 28 passed; failed: electrical, levels; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS afc_stream_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL otaru_afc_eco (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, faults, record

The frozen top's ``levels`` failed only on the row ``otaru_afc:levels`` of ``signoff/pending``, which the run read when it started and under which nothing failed, because the partition's run had passed. The row was removed, and the ``electrical`` rows were added for both tops. The frozen partition's run compared no lock, because the build folder had no locked files beside it when it started; ``signoff lock`` in the same clone passed (4 locked files), and the three later runs passed ``lock``.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup (ns)
     - hold (ns)
     - IR drop
     - power
     - placed cells
   * - ``afc_stream``
     - +0.010
     - +0.047
     - 0.106%
     - 29.5 mW
     - 32,478
   * - ``otaru_afc``
     - +0.357
     - +0.095
     - 0.215%
     - 127.7 mW
     - 9,825
   * - ``afc_stream_eco``
     - +0.161
     - +0.045
     - 0.108%
     - 30.0 mW
     - 32,597
   * - ``otaru_afc_eco``
     - +0.087
     - +0.105
     - 0.224%
     - 129.6 mW
     - 9,873

The worst setup paths at the flow's finish stage end at ``u_derotator.shifted_i_even[7]_reg/D`` (frozen partition, +0.01 ns), ``u_derotator.shifted_q_odd[7]_reg/D`` (ECO partition, +0.16 ns) and ``u_timing1.product_low[14]_reg/D`` (top, +0.36 ns frozen and +0.09 ns after the ECO). The worst hold paths end on scan inputs, ``u_backend.u_code.g_finger[3].u_pending.q[21]_reg/SCD`` in the partition and ``staged_y[6]_reg/SCD`` at the frozen top, each at +0.10 ns.

Own checks on the frozen databases (``make checks``), all passing: four-state simulation of the RTL (9,800 cycles, 139,254 samples, no unknown bit), latency probe (10 and 8 cycles), flat timing (setup +0.010 ns, hold +0.095 ns), scan shift through 8 chains of the partition (longest 551) and 9 of the top (longest 2,315, 18,627 flops), and the cell census of both levels. Own checks on the ECO databases (``make checks-eco``), all passing: no banned instance in either netlist, four-state simulation of both levels' ECO netlists (9,800 cycles, 119,564 samples, no unknown bit), flat timing with the updated extraction (setup +0.052 ns, hold +0.102 ns), scan shift through every chain of both levels, and the cell census.

``make handoff`` built the views of both levels and both databases, and each pin order equalled the committed one. ``signoff run --only drc`` with the kit's extra rules passed on the frozen partition's GDS (3 of 3 items, 54 minutes; density was not checked).

Not run on this build: the stricter antenna deck of the kit's notes (it was started on the first ECO top's GDS and stopped when that top was rebuilt), the extra DRC rules on the ECO partition's GDS, and one ``make signoff`` at a single commit from a clean checkout.
