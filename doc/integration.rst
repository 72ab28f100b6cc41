Otaru-AFC integration guide
===========================

Otaru-AFC is delivered as one hard block, ``otaru_afc``, that holds four placed copies of the partition ``afc_stream``. It is 3,332.64 by 2,082.78 um. You connect it to the front end on its west edge, to the combiner on its east edge, to the TCXO and the status logic on its north edge, and to the register ring and scan on its south edge. Its signals are routed on Metal1 to TopMetal1, and your chip grid joins it on TopMetal2. Ports and registers are defined in the interface document (*Otaru-AFC interface*), and the arithmetic in the specification.

Views
-----

``make handoff`` writes the views of both levels, once from the frozen databases and once from the databases of the kit-update ECO, into ``build/handoff/<database>/<level>/``. ``make handoff-frozen`` and ``make handoff-eco`` write one half each. The databases are only read. The hand-off never runs a stage of the flow: it stops when a stage's inputs changed since the build, and when ``THREADS`` differs from the value that the build used, which it names (``make handoff THREADS=8`` for the release build). It also fails if any input is missing, if a pin order differs from the committed one (section *Pin order*), if a layout or an abstract reaches past the die, if a timing view does not read back, or if a delivered SDC times any port differently from the project's.

.. list-table::
   :header-rows: 1

   * - database
     - ``otaru_afc``
     - ``afc_stream``
   * - frozen
     - ``build/handoff/frozen/otaru_afc/``
     - ``build/handoff/frozen/afc_stream/``
   * - ECO
     - ``build/handoff/eco/otaru_afc/``
     - ``build/handoff/eco/afc_stream/``

Every folder holds the same set of files, named after its level:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``<level>.gds``
     - the layout. The top's holds the partition's layout and the kit's cells and SRAM, so you need no other GDS.
   * - ``<level>.lef``
     - the abstract: outline, pins with their antenna figures, and an obstruction over the die on every layer that the level routes on. The top leaves TopMetal2 free but for its supply straps, which are its supply pins.
   * - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - timing views in ``func`` mode at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and -40 C, with ``VDD`` and ``VSS`` as supply pins, the level's leakage, and an edge limit on every input
   * - ``<level>.v``
     - the routed netlist. The top's instantiates ``afc_stream`` four times as a black box.
   * - ``<level>_slow.spef``, ``<level>_typ.spef``, ``<level>_fast.spef``
     - the level's own extracted wires, from one extraction whose capacitance unit is scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off reads it
   * - ``<level>.func.<corner>.sdc``, ``<level>.shift.<corner>.sdc``
     - the constraints of each mode at each corner, in plain SDC (section *Constraints*)
   * - ``<level>.pins``
     - the pin order of this database
   * - ``MANIFEST``
     - every file with its size in bytes and its SHA-256, the die, and the extent of the layout

You place and time ``otaru_afc``. The partition's views are needed only to time the top from its netlist, where they stand for ``u_stream0`` to ``u_stream3``. The top's LEF and Liberty views are written from its routed database with the partition's delivered views of the same database. The partition's are the views that the flow writes for the top, with the supply pins and leakage added.

The timing views are written one corner per session, from the routed database and that corner's SPEF, without the SDC's driving cells and without derates. Their arcs assume a sharp edge at each input, and you apply your own derates to them. Each input therefore carries a ``max_transition`` that stands for the edge that the level's own timing assumed. The partition's is 0.4 ns on every input. The top's is the chip input edge of 0.375 ns on every data input, at every corner, which an ``sg13g2_buf_4`` gives at the slow corner over 1 mm of Metal3 and Metal4 (constraints document, *Chip input edge*), and on each clock pin the edge of its ``sg13g2_buf_8``. The release 1.1 views gave the top's inputs the edge of a bare ``sg13g2_buf_4``, 0.014 to 0.176 ns. ``VDD`` and ``VSS`` are ``pg_pin`` groups with the corner's voltage, every signal pin names them as its related supplies, and ``cell_leakage_power`` is the level's leakage at that corner from a power analysis of its routed database, the partitions' included at the top. OpenSTA and Yosys (``read_liberty -lib``) read every view back in the hand-off run. The SRAM's fast view is characterized at -55 C, which the fast views of both levels inherit.

Pin order
---------

Every signal pin lies on the die's edge, 0.2 um wide and 0.72 um deep, centred 0.36 um inside the edge. Pins of the east and west edges are on Metal3 and those of the north and south edges on Metal2, on the routing tracks.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer and pitch
     - order
   * - north
     - 20
     - Metal2, 4.8 um
     - ``core_rst_n``, ``core_clk``, ``stat_alarm``, ``stat_hold``, ``stat_window``, ``tcxo_load``, ``tcxo_word[0]`` to ``tcxo_word[13]``, west to east, centred over the east column of top logic
   * - east
     - 100
     - Metal3, 2.52 um
     - for each stream, level with the middle of its partition: ``chip{s}_valid``, ``chip{s}_finger[0]`` to ``[3]``, ``chip{s}_i[0]`` to ``[9]``, ``chip{s}_q[0]`` to ``[9]``, south to north. Stream 3 is the southernmost.
   * - south
     - 40
     - Metal2, 4.8 um
     - ``scan_in[0]`` to ``[8]``, ``scan_out[0]`` to ``[8]``, ``scan_en``, ``test_mode``, ``ring_rst_n``, ``ring_clk``, ``ring_in_frame``, ``ring_in_data[0]`` to ``[7]``, ``ring_out_frame``, ``ring_out_data[0]`` to ``[7]``, west to east, ending at the east edge of the column
   * - west
     - 132
     - Metal3, 2.52 um
     - for each stream, level with its partition's own sample pins: ``smp{s}_valid``, ``smp{s}_data[0]`` to ``[31]``, south to north

The exact positions are in ``<level>.pins``, which ``scripts/pin_order`` writes from a database. The file gives the level and the die, then each edge with its pins in order (north and south edges west to east, east and west edges south to north), each as its edge, its index along the edge, its centre's position along the edge in um, its layer and its name. The supply shapes follow as boxes in um.

.. code-block:: text

   level otaru_afc
   die 3332.640 2082.780

   # north edge, west to east
   north       1     3197.280  Metal2    core_rst_n
   north       2     3202.080  Metal2    core_clk

The team's pin order of each level is committed as ``pins/otaru_afc.pins`` and ``pins/afc_stream.pins``. ``make handoff`` compares the pin order of every database with it and fails on any difference, and the floorplan check in continuous integration compares the placed partition with it. The frozen and the ECO databases therefore have the same pins. You can compare a database yourself with ``scripts/pin_order DATABASE --against -``.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its TopMetal2 straps, which run east-west over the core, from 2.88 um to 3,329.76 um, and are 4.0 um wide on a 60 um pitch, so that ``VSS`` and ``VDD`` alternate every 30 um.

.. list-table::
   :header-rows: 1

   * - net
     - straps over the whole core
     - centres (um from the south edge)
   * - ``VSS``
     - 35
     - 10 + 60n, n = 0 to 34
   * - ``VDD``
     - 34
     - 40 + 60n, n = 0 to 33

Eight more straps, shorter or narrower, lie in the channels between the partitions and in the north and south margins. They are listed with every other supply shape in ``otaru_afc.pins``. The top's core is inset from the die by 2.88 um on the west and east and by one row (3.78 um) on the south and north, and its rows, rails, straps and vias end inside the core, so no shape of the block reaches the die's edge. The hand-off fails when a layout's extent or an abstract's rectangle reaches past the die (``make checks-cases`` shows it refusing ``tests/cases/handoff_overhang``).

Your grid joins the block on TopMetal2. Run your own ``VDD`` and ``VSS`` straps over the block's, on the same centres, so that your shapes and the block's merge on the same net. The LEF gives the straps as the supply pins and obstructs nothing else on TopMetal2, so the rest of that layer over the block is yours. You may run TopMetal2 wires of any net over the block in the 26 um between neighbouring straps, at the kit's TopMetal2 spacing from them. Everything from Metal1 to TopMetal1 is obstructed over the whole die. Inside the block, TopMetal1 straps of 2.2 um on a 75.6 um pitch join the TopMetal2 straps to the Metal1 rails of the top's own area, and the partitions' supply pins are their TopMetal1 straps, which the TopMetal2 straps cross.

The static IR drop limit of 3% per rail is shared as 2.0% in the partition and 1.0% at the top, since the drops add, and any drop in your grid up to the TopMetal2 straps adds to them as well. The measured drops are in the README's target table.

Each Liberty view gives the level's leakage at its corner, from a power analysis of the routed database with the cells' state-dependent leakage at default activity (release 1.3 build, commit ``7db7af4``; release 1.2 in brackets):

.. list-table::
   :header-rows: 1

   * - leakage (uW)
     - slow
     - typ
     - fast
   * - ``afc_stream``, frozen
     - 37.877 (37.875)
     - 8.143 (8.142)
     - 17.798 (17.794)
   * - ``afc_stream``, ECO
     - 38.032 (38.006)
     - 8.177 (8.171)
     - 17.869 (17.855)
   * - ``otaru_afc``, frozen
     - 161.343 (160.701)
     - 34.708 (34.584)
     - 75.760 (75.508)
   * - ``otaru_afc``, ECO
     - 162.037 (161.328)
     - 34.857 (34.717)
     - 76.074 (75.790)

The workload's power, from sign-off's power analysis of each configuration (the bench's ``workload`` run in ``func`` at the typical corner, 1.20 V and 25 C, in the release 1.3 build; release 1.2's total and clock in brackets), splits as follows. The groups include their cells' leakage, which is also given alone. At the top the partitions count as macros, each with the total of its own sign-off run, so the top's total is the block's.

.. list-table::
   :header-rows: 1

   * - mW
     - total
     - clock
     - sequential
     - combinational
     - macro
     - leakage
   * - ``afc_stream``, frozen
     - 21.32 (21.17)
     - 6.56 (6.43)
     - 7.79
     - 4.43
     - 2.55 (SRAMs)
     - 0.008
   * - ``afc_stream``, ECO
     - 21.71 (21.53)
     - 6.75 (6.60)
     - 7.84
     - 4.57
     - 2.55 (SRAMs)
     - 0.008
   * - ``otaru_afc``, frozen
     - 89.15 (88.27)
     - 2.71 (2.47)
     - 0.88
     - 0.26
     - 85.29 (partitions)
     - 0.002
   * - ``otaru_afc``, ECO
     - 90.76 (89.79)
     - 2.77 (2.52)
     - 0.89
     - 0.27
     - 86.84 (partitions)
     - 0.002

Clocks and resets
-----------------

``core_clk`` must be 138.24 MHz, locked to the chip rate, since every cycle count in the design assumes 36 cycles per chip. ``ring_clk`` must be 10 to 20 MHz and needs no relation to ``core_clk``. The lower limit keeps the mirror from loading a mixture of two snapshots at a core reset. The core takes no snapshot before cycle 37 after a core reset, and below about 7 MHz the mirror can still be taking the one in flight then. Both resets may be asserted at any time without a clock. Each is released inside the block through its own synchronizer, so you can release them in any order. After a core reset you must write the configuration again, because the core registers and every finger assignment are lost. ``STATUS.RESTARTED`` tells you that this is needed.

Both clocks have their tree inside the block, and the tree of ``core_clk`` clocks the partitions' registers together with the top's. Each Liberty view gives the insertion delay of ``core_clk`` and ``ring_clk`` as their ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The port budgets below count from the mean clock arrival at the block's own registers, so your clock tree must balance that insertion delay against the registers that talk to the block.

The reset pins need no timing to a clock from you. The block bounds each of them to 7.0 ns from the pin to its synchronizer, or in test mode to every flip-flop, and has no hold requirement on them. The views carry setup arcs on ``core_rst_n`` and ``ring_rst_n`` that the tool derived from that bound. Declare the reset pins asynchronous in your own constraints, as the block's SDCs do.

Port budgets
------------

The block was built and signed off with the budgets below for the outside world. An input budget is the time that your logic and wires may take before the pin, and an output budget the time that they need after it, both counted from the block's mean clock arrival. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` (min, max)
     - ``shift`` (min, max)
   * - ``smp{s}_*`` (west)
     - ``core_clk``
     - input 0, 3.3 ns
     - input 0, 20 ns
   * - ``chip{s}_*`` (east)
     - ``core_clk``
     - output 0, 3.6 ns
     - output 0, 20 ns
   * - ``tcxo_*``, ``stat_*`` (north)
     - ``core_clk``
     - output 0, 2.9 ns
     - output 0, 20 ns
   * - ``ring_in_*``, ``ring_out_*`` (south)
     - ``ring_clk``
     - 0, 20 ns
     - 0, 20 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - ``core_clk``
     - input 0, 3.3 ns
     - input 0, 20 ns
   * - ``scan_out[7:0]``
     - ``core_clk``
     - output 0, 3.6 ns
     - output 0, 20 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 0, 20 ns
     - 0, 20 ns
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     - bounded inside, 7.0 ns
     - bounded inside, 7.0 ns

``core_clk`` has a period of 7.233 ns in ``func`` and 50 ns in ``shift``, and ``ring_clk`` 50 ns in both. Every clock has 0.2 ns of setup and 0.05 ns of hold uncertainty, and cell and net delays are derated by 5% early and late. The block assumed that ``sg13g2_buf_8`` drives each clock pin and ``sg13g2_buf_4`` every other input, and that every output drives 20 fF. Drive each input at least that hard and load each output no more. Every port but the clocks has a buffer at its pin, and every output but the scan outputs is driven by a flip-flop through it.

Constraints
-----------

The delivered SDCs hold the project's constraints in plain SDC commands, as OpenSTA's ``write_sdc`` writes them after reading the project's SDC on the routed database: clocks, propagated, with their uncertainty, the 5% derates, case analysis, every exception, the driving cells and the loads. You need only the delivered netlist, SPEF and Liberty to read them. Each port budget is written against the clock pin of one register (``-reference_pin``), the register that the project's SDC chose on that database as nearest to the mean clock arrival, and the file's title names it. That register can differ between corners, since each corner has its own mean. In the partition of the release 1.1 build it is another register at each corner, and on the release 1.0 databases one file for all three corners would have timed the top's ``ring_clk`` ports up to 27.5 ps differently from the project's SDC. There is therefore one SDC for each mode and corner, and you must read each corner's file with that corner's views.

The hand-off run times every port under both SDCs, one session for each corner and SDC: the project's, in OpenROAD on the routed database as sign-off reads it, and the delivered one, in OpenSTA with the delivered netlist, SPEF and Liberty only. It fails when any port's worst setup or hold slack differs by more than 1 ps, or when a port is timed under one and not the other. ``make checks-cases`` shows the comparison refusing a delivered SDC in which one sample input's budget was moved by 0.1 ns (``tests/cases/handoff_sdc_late_sample``).

Front end
---------

Each stream delivers one beat of two complex samples in every nine-cycle window. You can place the beat in any cycle of the window, and the two antennas of a carrier may use different cycles, as long as both deliver the same sample instants in the same window. ``stat_window`` marks the first cycle of each window. A missing or doubled beat costs samples and sets a sticky flag, and it never shifts the time base.

Combiner
--------

Finger ``f`` of each stream leaves in slot ``3f + 10`` of the 36-cycle chip frame, one point per chip period for every active finger. The combiner aligns fingers by slot, and the finger's delay, which software set, tells it the air time of each point.

Software sequence
-----------------

1. Read ``ID`` and clear ``STATUS.RESTARTED``.
2. Write ``DLL_GAIN``, ``FLL_GAIN`` and ``ENERGY_FLOOR``.
3. For each finger, plan the symbol boundary at which its assignment applies (below). Write the staging registers (delay, x and y registers, chip-0 x register and chip index for the chip that the delay points at, at that boundary) and then ``ASSIGN``. Leave at least eight ring cycles between writes.
4. After each ``ASSIGN``, read ``TIME1``, ``TIME0`` and ``TIME1`` again. If they show the period at whose end you planned the assignment to apply, and a window of 1020 or less, the assignment applies at the boundary that you planned. Otherwise it may apply one boundary later than its record describes, so plan and assign the finger again. A second ``ASSIGN`` before the boundary replaces the first.
5. Write ``CTRL`` to enable the timing loops and the crystal loop.
6. Poll ``STATUS``, ``FLAGS0``, ``FLAGS1`` and ``RING_FLAGS``, and read ``TCXO``, ``ROT`` and ``FERR`` as needed.

An assignment takes effect at a symbol boundary of the local time base (every 9,216 cycles, 1,024 windows), so the finger's record must describe the code state at the chip that its position reads in that frame. ``ASSIGN`` applies at the next boundary if the ``ring_clk`` edge that samples its byte 2 comes 20 core cycles or more before it, and at the boundary after that if the edge comes 19 or fewer before it (interface document, *Configuration bus*).

To plan the boundary, read ``TIME1``, ``TIME0`` and ``TIME1`` again just before the staging writes. Each read is a frame of its own and can come from another snapshot, so read them again if the two ``TIME1`` values differ. They give the period and the window of a snapshot that can be 6.9 windows old at 20 MHz (interface document, *Crossing*). Estimate the window in which ``ASSIGN``'s byte 2 is sampled as the window that ``TIME`` shows, plus the ring cycles from the byte 2 of the ``TIME0`` read to that of ``ASSIGN``. Count 11 ring cycles, a frame of three bytes and eight idle cycles, for each frame after the ``TIME0`` read, ``ASSIGN`` included. At 20 MHz that is 8.45 windows per frame, or 135.2 windows for a second ``TIME1`` read, 14 staging writes and ``ASSIGN``. Byte 2 comes no earlier than this estimate. It can come up to 8 core cycles and 9 ring cycles later, because ``TIME`` counts whole windows and its snapshot is old (7.8 windows at 20 MHz), and later still by any idle cycles that your software adds. Add 20 core cycles (2.2 windows) to the estimate, and call the window of the result in its period ``W`` and the longest delay that your software can add, in windows, ``D``. If ``W + D`` is at most 1022 less the core cycles in one ring cycle (1015 at 20 MHz, 1008 at 10 MHz), stage the record for the boundary at the end of that period. Otherwise stage it for the boundary at the end of the next period, and send ``ASSIGN`` only once a read of ``TIME1`` shows that next period.

Sent after ``ASSIGN``'s eight idle cycles, the reads of step 4 have their byte 2 at least 11 ring cycles after that of ``ASSIGN``, so their snapshot is newer than the ``ASSIGN``.

Scan and test mode
------------------

Every flip-flop is a scan flip-flop. The top has nine chains between ``scan_in[k]`` and ``scan_out[k]`` on its south edge. Chain ``k`` (0 to 7) runs through the top's own ``core_clk`` flip-flops and then through chain ``k`` of ``u_stream0`` to ``u_stream3`` in that order. Chain 8 holds the ``ring_clk`` flip-flops, so no chain mixes clocks. The chain lengths are in the README's target table, and the order of the flip-flops in each level's ``scan_chains.rpt`` in its build folder.

To shift, hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at 20 MHz at most, as the ``shift`` SDC times them. With ``test_mode`` high the reset pins act directly on every flip-flop, and both history banks of every partition are disabled, so shift and capture can neither write nor read them. The tester must hold the reset pins steady while the chains shift. The clock gates take ``scan_en`` as their test enable. In functional mode you must hold ``scan_en`` and ``test_mode`` at 0.

Kit-update ECO
--------------

The ECO absorbs an update of the kit into the frozen layout of both levels. It replaces every cell that the update bans (``sg13g2_mux4_*``, ``sg13g2_ebufn_*``, ``sg13g2_einvn_*`` and ``sg13g2_a221oi_*``) and repairs timing for the updated wire capacitance, which is 10% higher on Metal1 to Metal5 and 6% higher on TopMetal1. Its SPEFs are extracted with the updated rules. It keeps the outline and the pins with their order, and it changes no function. Inside the partition it delays the clock of the few registers that the update makes miss setup (the derotator's shift registers, whose own paths keep about 4 ns), so the partition's internal clock tree differs from the frozen one. It also gives each one-size xor or xnor gate that is short of the setup margin and drives three loads or more a twin with the same inputs, which takes half of its loads. At the top, as in the frozen flow, the repair sizes up every buffer whose routed edge at a partition input exceeds 80% of the views' 0.4 ns limit (none in the release 1.3 build). The ECO is held to the frozen design's limits, so the clocks, port budgets, latencies and cycle numbers in this guide and in the interface document are the same for both databases.

The ECO's views (``build/handoff/eco/``) are the ones that meet the updated kit. The frozen views contain cells that it bans (82 ``sg13g2_a221oi_1`` in each partition and 25 in the top of the release 1.3 build). The ECO's slack, IR drop and check results are not in this guide. They are recorded with its sign-off run in the run table and the README's target table.

Antennas
--------

Each signal pin of both LEFs carries the antenna figures of what lies behind it inside the level, in the form of the kit's cell LEF: ``ANTENNAGATEAREA`` (model ``OXIDE1``) with the gate area of every input on the pin's net, and ``ANTENNADIFFAREA`` with the diffusion area of the net's driver and of any diode on it, each on the pin's layer. The flow writes them from the routed database (``flow/antenna_lef.tcl``). Your router's antenna check can therefore judge the nets that you bring to the block's inputs and take from its outputs, and it must, since the block's own check covers only its own wires. The partition's LEF also gives, for every signal pin, the metal and cut area of its net inside the partition by layer (``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA``) and, behind a gate, the cumulative ratio on the pin's layer (``ANTENNAMAXAREACAR``), and every partition input's first buffer sits at the row end beside its pin, 10 to 15 um of wire away. The top's OpenROAD check reads only the gate and diffusion areas.

Inside the block, every net that crosses the edge of an SRAM or a partition carries an antenna diode (``sg13g2_antennanp``) next to the hardened block. One sits beside every block input that logic drives and one beside every cell input that a block output drives, within 40 um of the pin, because the level's own check sees neither the SRAM's metal behind its pin nor the partition's, and the kit's rule credits a driver or a diode only from the layer that joins it to the gate (Physical design flow, section *Clock tree and routing*). Block inputs driven by tie cells get none, since the tie cell sits beside its pins. The top's own ports are not guarded in this way, so the nets that you bring to them are yours to judge.

In the release 1.4 build each partition holds 280 such diodes, 3.3 to 17.3 um from their pins, and the top 799, up to 39.5 um from theirs, beside 10 and 25 that OpenROAD's antenna repair placed. The stricter antenna deck of the sign-off tool's notes, which credits a driver or a diode only from the layer that joins it, finds no net over its limit in the GDS of either level, frozen or after the ECO (run record *Release 1.4*).

Known limitations
-----------------

* The timing views describe ``func`` mode only. ``scan_en`` and ``test_mode`` carry no arcs, because the mode holds them at 0. To time scan shift, use the netlist and SPEF with the ``shift`` SDCs.
* The top's data inputs are timed with the chip input edge of 0.375 ns at the slow corner. ``core_rst_n``, ``scan_en`` and ``test_mode`` run a long way inside the top before their first buffer, so the same route gives them 0.40 to 0.46 ns at their pins: drive them harder or over a shorter route.
* The top's LEF gives no ``ANTENNAPARTIALMETALAREA`` for its own pins, only the partition's LEF does.
* The delivered SDCs are one file for each mode and corner (section *Constraints*). A tool that takes one SDC for all corners needs the file of the corner that it times.
* The timing views assume a sharp edge at each clock pin, so a path from a partition's output, timed at the top on the partition's views, can read about 0.08 ns earlier than in the flat netlist. The project times both levels flat (``scripts/flat_timing_run``), and that figure is the one in the README.
* The flow's own antenna check adds no SRAM pin's own metal and no Metal1 of a cell's pin, and repairs at the limit of 200. Only the diodes at the hardened blocks' pins (section *Antennas*) guard the nets that it cannot judge.
* ``scan_en`` is held constant in both sign-off modes, so its fall before the first capture edge after a scan shift is not timed inside the partitions. Drop ``scan_en`` at least one shift period (50 ns) before the capture edge (design review, C6).
