Release 1.0
===========

The first release build (run record *Closure and kit-update ECO*) left both tops one check short, ``electrical``, on the edge at two partition inputs each. This run added a stage that sizes up the drivers of those pins on the extracted routes, and then rebuilt and signed off everything with one ``make signoff THREADS=8`` from a fresh clone at commit ``0d06f3c`` into an empty build folder. Nothing was changed while it ran. The RTL is that of commit ``3aebb4e``, the freeze. Slack is in ns, at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C), with 5% derates, 0.2 ns setup and 0.05 ns hold uncertainty.

.. image:: img/otaru_afc_release_1.0.png
   :width: 60%

Edges at the partitions' pins
-----------------------------

The first release build's tops failed sign-off's electrical check at two partition pins each, against the 0.4 ns edge that the partition's views allow:

.. code-block:: text

   frozen  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_stream0/scan_en 0.5658 ns (at most 0.4), u_stream2/tim_step[6] 0.4975 ns (at most 0.4)
   ECO     fail slew/func/slow_1p08V_125C: 2 pins over; worst u_stream3/rot_word[8] 0.8266 ns (at most 0.4), u_stream3/rot_word[5] 0.4555 ns (at most 0.4)

Each pin was driven by an ``sg13g2_buf_1`` that the routed repair had put in and judged on the net's global route. The routed wire and the diode beside the pin load it more than the estimate did. A larger slew margin and a free scan enable in that repair had only moved the misses between pins. The top's repair stage now runs ``flow/edges.tcl`` after ``repair.tcl``, at the frozen top and after the ECO. Each round extracts the routed database and reads the edge at every one of the 400 partition inputs at both corners. The driver of each net with a pin over 80% of the views' limit (0.32 ns) is sized up to the smallest cell of its function that brings the net's pins under it. The resized cells are then legalized with every other cell held in place, and their nets are routed again. The stage runs at most three such rounds and then a last round that only reports.

The frozen top's first round (``build/otaru_afc/edges_1.rpt``):

.. code-block:: text

   worst edge before 0.566 ns; 3 nets over the target, 3 sized, 0 left over it
   pin                                edge_ns  driver                         master           new_master       after_ns
   u_stream0/scan_en                   0.566  fanout3759                     sg13g2_buf_1     sg13g2_buf_2      0.290
   u_stream2/tim_step[5]               0.339  wire3755                       sg13g2_buf_1     sg13g2_buf_2      0.177
   u_stream2/tim_step[6]               0.498  wire3756                       sg13g2_buf_1     sg13g2_buf_2      0.257
   applied: 3 cells resized, 6 nets routed again, 0 router violations, 0 nets with antenna violations

Its second round read a worst edge of 0.282 ns and sized nothing. Setup and hold did not move at either corner. The ECO top needed three rounds (``build/otaru_afc_eco/edges_<round>.rpt``):

.. code-block:: text

   round 1: worst edge before 0.847 ns; 3 nets over the target, 3 sized, 0 left over it
   u_stream3/rot_word[0]               0.615  wire3795                       sg13g2_buf_1     sg13g2_buf_2      0.318
   u_stream3/rot_word[5]               0.762  wire3796                       sg13g2_buf_1     sg13g2_buf_4      0.210
   u_stream3/rot_word[8]               0.847  wire3797                       sg13g2_buf_1     sg13g2_buf_4      0.233
   round 2: worst edge before 0.339 ns; 1 nets over the target, 1 sized, 0 left over it
   u_stream3/rot_word[0]               0.339  wire3795                       sg13g2_buf_2     sg13g2_buf_4      0.183
   round 3: worst edge before 0.244 ns; 0 nets over the target, 0 sized, 0 left over it

The choice for ``rot_word[0]`` met the target by 2 ps in the first round, and its rerouted net read 0.339 ns in the next, which the second round mended. Each round routed only the resized cells' nets again, with no router violation and no antenna net. Sign-off's electrical check then passed at both tops (below).

Partition
---------

Every stage of the frozen partition gave the same database as the first release build, byte for byte (``route.odb``, ``final.odb``, the netlist, the LEF and the three timing views have the same SHA-256), because its inputs and ``THREADS`` were the same. The GDS differs only in the dates of its library and structure records (197 records of 3,961,334). Its figures are therefore those of that record: setup +0.010 ns and hold +0.100 ns at the finish stage, 32,478 cells, 51.4% utilization.

The ECO's stage report after the clock delays read -3.443 ns in both builds. A probe on the frozen partition with the same edits found the cause. ``sta::worst_slack_scene``, the incremental query that the stage prints, returned the arrival time at ``u_nco.rotation_window[11]_reg/SCD`` (3.443 ns) as a slack after ``insert_buffer`` had changed the clock nets. ``report_checks -through`` that pin in the same session gave +5.681 ns, and ``report_checks`` found no violating path. The figure is an artefact of the query. The rounds choose registers by the slack at each register's D pin, not by this figure. The same probe without the banned-cell swaps read +0.020 ns after the clock delays.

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
     - 9,804
   * - routed, extracted, before repair (scan enable free)
     - -3.293 / -678.8
     - 0.066
     - 9,804
   * - finish, extracted
     - 0.357 / 0
     - 0.095
     - 9,825

The repair stage's rows time the scan enable's paths against the functional clock, since that stage reads its SDC with scan and test free. The finish stage reads the functional SDC.

Kit-update ECO
--------------

The ECO partition is again identical to the first release build's, since the frozen partition and the kit update were. The ECO top starts from the new frozen top, whose three resized drivers are its only difference.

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
     - 48
   * - cells after repair and edge repair
     - 32,597
     - 9,879
   * - nets routed again (ECO stage, repair stage)
     - 821, 78
     - 883, 760
   * - router violations, antenna nets
     - 0, 0
     - 0, 0
   * - frozen standard cells in place (``scripts/eco_compare``)
     - 32,389 of 32,478 (99.73%)
     - 9,802 of 9,825 (99.77%)
   * - outline, pins, macros, power grid
     - unchanged
     - unchanged
   * - slow setup / fast hold at the finish stage, updated extraction
     - 0.161 / 0.102
     - 0.084 / 0.105

.. image:: img/otaru_afc_eco_release_1.0.png
   :width: 60%

Sign-off
--------

``make signoff`` ran each configuration whole with ``signoff run --record`` (``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS afc_stream: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS otaru_afc: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS afc_stream_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS otaru_afc_eco: 31 passed; not applicable: rebuilt, faults, record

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
     - +0.084
     - +0.105
     - 0.223%
     - 129.6 mW
     - 9,879

At the flow's finish stage the worst setup path of both tops ends at ``u_timing1.product_low[14]_reg/D`` (+0.357 ns frozen, +0.084 ns after the ECO), and the worst hold paths at the fast corner end at ``staged_y[6]_reg`` (frozen, +0.095 ns) and ``u_crossing.u_status_ack_sync.stage1_reg`` (ECO, +0.105 ns). The partitions' paths are those of the first release build.

``make signoff`` then ran the project's own checks, all passing. On the frozen databases (``make checks``): four-state simulation of the RTL (9,800 cycles, 139,254 samples, no unknown bit), latency probe (10 and 8 cycles), flat timing (setup +0.010 ns, hold +0.095 ns), scan shift through 8 chains of the partition (4,406 flops) and 9 of the top (18,627 flops), and the cell census of both levels, whose classes equal the first release build's. On the ECO databases (``make checks-eco``): no banned instance in either netlist, four-state simulation of both levels' ECO netlists (9,800 cycles, 119,564 samples, no unknown bit), flat timing with the updated extraction (setup +0.064 ns, hold +0.102 ns), scan shift through every chain of both levels, and the cell census. ``make signoff`` ended with status 0 after 3 hours 17 minutes. ``make handoff`` then built the views of both levels and both databases, and each pin order equalled the committed one.

The stricter antenna deck of the sign-off command's notes was run with KLayout on both tops' GDS of this build, which hold the partitions' layout too, and on the partition's GDS of the first release build, whose database this build repeats. It is the kit's ``antenna.drc`` edited so that a net counts as protected only by a diode on it, not by a driver that only a higher metal joins, which the kit's deck credits. It reported no item on any of the three (about 15 minutes for each top, 25 for the partition). The same deck on both tops of the first release build reported none either.

Not run on this build: the kit's extra DRC rules (sign-off runs the main rules on the partition, as its release does for a design of this size; the extra rules passed on the first release build's frozen partition GDS, whose database this build repeats, and were not run on the ECO partition).

Repeat on a new machine
-----------------------

The build was repeated on a new machine of the same kind, with version 1.6d of the sign-off command: one ``make signoff THREADS=8`` from a fresh clone at commit ``bfe2e41``, which differs from ``0d06f3c`` only in the records and the pending list, into an empty build folder. It ended with status 0 after 3 hours 12 minutes. Every stage report gave the figures above (finish stages: partition +0.010 / +0.100 ns and 32,478 cells, top +0.357 / +0.095 ns and 9,825, ECO partition +0.161 / +0.102 ns and 32,597, ECO top +0.084 / +0.105 ns and 9,879), the edge rounds chose the same cells, the four whole runs gave the same verdicts and counts, ``runs/signoff.csv`` from their ``--record`` equalled the committed file, and the project's own checks gave the same figures.

``signoff run --release`` then ran on each configuration of that build:

.. code-block:: text

   SIGNOFF PASS afc_stream: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS otaru_afc: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS afc_stream_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS otaru_afc_eco: 32 passed; not applicable: rebuilt, faults

The release runs of the partitions left out the kit's extra DRC rules, as their notes say for a release of over 10,000 cells, and did not check density. ``make handoff THREADS=8`` then built every view of both levels and both databases from that build, and each pin order equalled the committed one but for its header line, which names the database that it was read from. A first ``make handoff`` with the default of four threads was stopped at the partition's placement, because ``THREADS`` is part of every stage's stamp and the stages began to run again. The run at eight threads ran the partition's first five stages again, found their databases equal to the build's, and left every later stage as built.

The kit's extra rules were then run once on the ECO partition's GDS of this repeat, with ``signoff run --only drc`` on an uncommitted copy of ``signoff/afc_stream_eco.toml`` that sets ``extra_rules = true``. It passed, 3 of 3 items in 49 minutes, and its note says that density was not checked. With the first release build's run on the frozen partition, the extra rules have now passed on the partition's GDS of both databases. The stricter antenna deck was not run on this repeat.
