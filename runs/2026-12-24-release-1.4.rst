Release 1.4: antenna diodes at the hardened blocks' pins
========================================================

In release 1.3 (commit ``7db7af4``) the stricter antenna deck of the sign-off command's notes found a net of the partition into ``u_bank1.u_sram/A_ADDR[6]`` (``net15022``) at a cumulative ratio of 222 on Metal3 against 200, above the 220 that the notes let stand. Sign-off does not run that deck, and the flow's own antenna check, to which it repairs, passed the net. This record gives the cause, the flow change and its trials, a setup miss of the ECO partition that the first release build then showed, and the release build. Slack is in ns at the slow corner (1.08 V, 125 C) with 5% derates unless a line says otherwise.

Cause
-----

The deck credits a driver or a diode only from the metal layer that joins it to the gate, and it counts the SRAM's own metal behind its pin. OpenROAD's ``check_antennas`` credits the driver on every layer and adds no SRAM pin's ``ANTENNAPARTIALMETALAREA``. On ``A_ADDR[6]`` the SRAM brings 0.20 um2 of gate and 12.4 um2 of its own Metal2, the routed net added about 33 um2 of Metal3, and its driver joined above Metal3, so the deck summed 222 where OpenROAD's check found nothing to repair. The same holds at the top for every net that crosses a partition's edge, where the top sees neither the partition's wire nor the layer that joins its gates (204.2 and 208.1 on the release 1.3 tops).

Flow change
-----------

The route stage now puts an ``sg13g2_antennanp`` beside every input of an SRAM or a partition that logic drives, and beside every cell input that an SRAM or a partition output drives, before global routing (``flow/diodes.tcl``, commit ``8f5adb6``). Inputs from tie cells get none. A diode within 40 um of a pin on the same net serves it, so a net whose loads lie close together gets one diode. The stages that can buffer, move or swap a guarded net's cells afterwards (the repair at global route, the repair on the extracted wires, the top's edge rounds and the ECO) add a diode where a pin has lost its own, and the route, repair and finish stages fail when a guarded pin has no diode on its net within 40 um (commit ``f4546f1``).

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - partition, each diode put at its pin and legalized among the placed cells
     - 280 diodes, 100 of them 20 to 44 um from their pins, behind the banks' hold buffers and capture registers; the stage's check stopped it
   * - partition, each diode on the free site nearest its pin, counting only fixed cells as taken, then legalized
     - 280 diodes, 3.3 to 17.3 um from their pins; global route without overflow, detailed route clean, no antenna net left
   * - top, same placement
     - 762 diodes for 949 pins, the farthest 36.1 um away; after the repair at global route 12 pins had none within 40 um (hold buffers in front of the chip registers), and the stage's check stopped it
   * - top, with a diode added after each repair
     - 17 more at global route and 20 at the repair stage, 799 in all, the farthest 39.5 um from its pin

Every diode of the partition sits in the fourth row from a bank's pin edge or beside a capture register, since the three rows next to the pins hold the capture registers.

ECO partition setup
-------------------

The first release build, whose frozen stages ran the flow of ``f4546f1`` and whose ECO ran its eco stage without the twins below, signed off the frozen partition at +0.015 ns, against +0.106 ns in release 1.3, and the ECO partition failed sign-off's ``slack`` check:

.. code-block:: text

   SIGNOFF PASS afc_stream: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS otaru_afc: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF FAIL afc_stream_eco (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

Its worst paths, -0.056 ns, run from ``u_sample_input.beat_phase[2]_reg`` through about 25 levels of the derotator's arithmetic to ``u_derotator.shifted_q_odd[6]`` and ``[7]``, the same paths that kept +0.048 ns in release 1.3's ECO partition. Their cells lie in the band between the banks, 150 to 200 um from the nearest diode, and none moved by more than 1 um when the diodes were legalized, so the 0.09 ns lost in the frozen partition came from its global route and repairs, which differ with any change to the placement. On them ``sg13g2_xnor2_1`` ``_25888_`` drove eight loads with a 0.58 ns delay and a 0.61 ns edge, and ``_25898_`` three loads with 0.66 ns. The kit has that gate in one size only, and the eco stage's buffering gave up on every driver of the paths:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver _25888_/Y
   final |       0 |       9 |        0 |      0 |     0 |    +0.0% |   -0.067 |      -12.4 |       -0.1 |      6 | u_derotator.shifted_q_odd\[6\]_reg/D

The clock delays could not take up the rest, since a further ``sg13g2_buf_2`` would clock ``shifted_q_odd[7]`` at 2.711 ns, past the bound of 2.680 ns that keeps the frozen tree's skew. The eco stage now gives every one-size xor or xnor gate that is short of the setup margin and drives three loads or more a twin with the same inputs that takes the farther half of its loads (commit ``f4546f1``). On the partition it twinned eight gates:

.. code-block:: text

   eco: _25888_ (sg13g2_xnor2_1, slack -0.067 ns) gives 4 of its 8 loads to eco_twin_4
   eco: 8 one-size gates twinned

and the eco stage's slack went from -0.067 to +0.141 ns.

At sign-off the ECO partition then read +0.089 ns, and the top's ECO twinned no gate.

Release build
-------------

One ``make signoff THREADS=12`` built both frozen levels and their ECOs into one build folder and ran sign-off; it was stopped once ``afc_stream_eco`` had failed and the frozen own checks had passed. After the twins were added, ``make eco THREADS=12`` found every frozen stage up to date and rebuilt both ECO levels, and the two ECO sign-off runs and the scripts of ``make checks-eco`` (``flat_timing_run --eco`` once the top's sign-off had extracted its wires) were run one by one.

.. code-block:: text

   SIGNOFF PASS afc_stream: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS otaru_afc: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS afc_stream_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS otaru_afc_eco: 31 passed; not applicable: rebuilt, faults, record
   afc_stream core_clk skew           slow  0.336          <= 0.40        PASS
   otaru_afc to partition pair skew   slow  0.377          <= 0.50        PASS

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (``7db7af4``)
     - release 1.4, first build
     - release 1.4 (``f4546f1``)
   * - partition setup / hold, frozen
     - +0.106 / +0.080
     - +0.015 / +0.081
     - +0.015 / +0.081
   * - top setup / hold, frozen
     - +0.301 / +0.100
     - +0.218 / +0.097
     - +0.218 / +0.097
   * - partition setup / hold, ECO
     - +0.048 / +0.100
     - -0.056 / +0.100
     - +0.089 / +0.100
   * - top setup / hold, ECO
     - +0.175 / +0.105
     - not judged (its partition failed)
     - +0.252 / +0.102
   * - partition skew, frozen / ECO (slow, no derates)
     - 0.358 / 0.360
     - 0.336 / not run
     - 0.336 / 0.345
   * - partition IR drop, frozen
     - 0.083%
     - 0.086%
     - 0.086%
   * - power, partition / top (mW)
     - 21.32 / 89.15
     - 21.24 / 88.68
     - 21.24 / 88.68
   * - cells, partition / top
     - 32,958 / 8,825
     - 33,194 / 9,634
     - 33,194 / 9,634
   * - diodes at block pins, partition / top
     - none
     - 280 / 799
     - 280 / 799

Flat timing, frozen: setup +0.014 ns, hold +0.081 ns; after the ECO: setup +0.088 ns, hold +0.100 ns, with the updated extraction. The ECO kept 99.72% and 99.66% of the frozen cells in place and swapped 82 and 25 ``sg13g2_a221oi_1``.

Pictures: the release top (``runs/img/otaru_afc_release_1.4.png``) and partition (``runs/img/afc_stream_release_1.4.png``).

Antennas under the stricter deck
--------------------------------

The deck was run, with the sed line of the sign-off command's notes and three threads, on each GDS of the release build (about 12 minutes for a partition, 21 for a top):

.. list-table::
   :header-rows: 1

   * - GDS
     - nets over the limit
   * - ``afc_stream`` (frozen)
     - none
   * - ``otaru_afc`` (frozen, partitions included)
     - none
   * - ``afc_stream_eco``
     - none
   * - ``otaru_afc_eco``
     - none

The first release build's ECO partition and ECO top were clean under the deck as well. Release 1.3's partition net into ``A_ADDR[6]`` read 222, its tops' nets from partition outputs 204.2 and 208.1.

On the partition GDS of the second trial, which is the release partition, the deck was also run with every ``sg13g2_antennanp`` instance taken out of the layout and, to see it report, with its limits set to 100 in a copy. Without the diodes it finds no net at 200 either. With the limit at 100 it reports gates of 129 locations without the diodes and 125 with them, the highest at 191.4 (a gate at (2527, 369)), then 189.3 and 185.2, all of them in logic away from the banks. The SRAM inputs of this layout stay near or below 140 even without a diode, so the ratio of 222 in release 1.3 was one route's outcome, and the diodes keep any later route from bringing it back.

What failed or went unchecked
-----------------------------

* The first release build's ECO partition setup (above).
* The kit's extra DRC rules were not run on the partition GDS, and density was not checked.
* The frozen partition keeps +0.015 ns at sign-off, short of the 0.15 ns setup margin that the flow repairs to, on the derotator's paths above.
* The integration guide's power table and the specification's cell table still give the figures of the builds that they name (release 1.3 and release 1.1).
