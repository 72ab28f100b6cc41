# Physical design flow

The flow takes the partition `afc_stream` and then the top `otaru_afc` from RTL to a routed layout on IHP SG13G2, with Yosys for synthesis, OpenROAD for placement and routing, and KLayout for the GDS. Each stage is one script that reads the previous stage's output and writes its own database under `build/<level>/`. The root `Makefile` runs the stages in order, the partition first, because the top reads the partition's abstract.

## Running

```
make gds                # both levels, to final.gds
make place              # both levels, up to placement
make finish-stream      # the partition, to its GDS
make abstract-stream    # the partition's LEF and Liberty views, from its routed database
make finish-top         # the top, after the partition's views
make eco                # the kit update and the ECO of both levels, on the frozen databases
make handoff            # the hand-off views of both levels, frozen and after the ECO
make signoff            # both levels to GDS and through the ECO, then sign-off of all four and the further checks
```

Every target runs the stages it needs. `make route-stream` and `make route-top` stop after detailed routing. A stage runs again only when the hash of its inputs differs from the one in its stamp (`build/<level>/<stage>.stamp`): its script, the shared set-up, the previous stage's output, the constraints, the kit's views and its settings. File dates play no part, because the build folder outlives the checkout. A stage that fails leaves no stamp and stops `make` with the stage's own `FAIL:` line. Each stage writes its log to `build/<level>/<stage>.log`.

Every OpenROAD run uses `THREADS` threads, 4 by default, so that repeated runs give the same database. You can set `THREADS` on the command line, and the stages then run again, so give every `make` of one build the same value (the second full pass used 6). Keep at most two runs side by side on a shared machine.

## Stages

| stage | script | output | what it does |
| --- | --- | --- | --- |
| synth | `synth.tcl` (Yosys) | `synth.v`, `synth_cells.rpt` | reads the RTL with `read_slang`, keeps every register apart, flattens it, maps flops to cells that have a scan twin and the logic for delay at the slow corner, counts cells with and without buffers |
| floorplan | `floorplan_stream.tcl`, `floorplan_top.tcl` | `floorplan.odb` | gives every eight constant loads a tie cell, sizes the outline, places the banks or the partitions, cuts the rows, sets the tracks and places the pins |
| scan | `scan.tcl` | `scan.odb` | replaces every flop by its scan twin and stitches the chains between the scan ports in netlist order |
| pdn | `pdn_stream.tcl`, `pdn_top.tcl` | `pdn.odb` | builds the power grid (in the partition with Metal5 straps on rails of their net, each fed halfway between TopMetal1 crossings) and checks every supply pin, both nets and the straps' rails |
| place | `place.tcl` | `place.odb`, `place.png` | checks constraints, macros and supplies, places the banks' capture registers at their pins, in the partition puts a buffer at the row end beside every input pin but the clock and the scan inputs and holds it there with its pin net, places, repairs and legalizes, and reports timing and area at the slow corner |
| stitch | `stitch.tcl` | `stitch.odb`, `scan_chains.rpt` | stitches the chains again by location, removes the old chains' buffers, buffers every port but the clocks, in the partition holds the scan inputs' buffers beside their pins, repairs the new scan nets and traces every chain |
| cts | `cts.tcl`, `clock_sizing.tcl` | `cts.odb` | builds the clock tree without dummy loads, gives every register on a branch net a leaf buffer, sizes every clock buffer by its load, trims branch and leaf sizes against the latency of the sinks below, at the top delays each partition's clock pin until its registers meet the top's median latency, reads the SDC again with the tree built, and repairs setup and hold at the slow and fast corners |
| route | `route.tcl`, `diodes.tcl` | `route.odb` | puts an antenna diode beside every pin of a hardened block that logic drives and beside every cell input that a block drives, routes globally and stops on overflow, repairs timing and antennas, and routes in detail |
| extract | `extract.tcl` | `route_<corner>.spef` | extracts the routed wires with the kit's rules and writes one SPEF for each corner |
| repair | `repair.tcl` | `repair.odb` | times the extracted wires at both corners, repairs load, slew, setup (by sizing, without pin swaps, which read better on the old wires than they route) and hold, routes the nets of every added, resized, moved or reconnected cell again and repairs their antennas |
| repair, top | `repair.tcl`, then `edges.tcl` | `repair.odb`, `edges_<round>.rpt` | as above, and then in rounds: extracts the routed top, finds every partition input whose edge exceeds 80% of the views' 0.4 ns limit at either corner, sizes each such net's driver up to the smallest cell of its function that brings the edge under it (`EDGE_STEP=find`), legalizes the resized cells with every other cell held in place and routes their nets again (`EDGE_STEP=apply`); up to three rounds and a last look that only reports |
| finish | `finish.tcl`, `stream.py` | `final.odb`, `final.def`, `final.v`, `final.spef`, `final_<corner>.spef`, `final.gds`, `final.png` | places fill, checks that every guarded block pin still has its diode, writes the final views, extracts the wires and reports both corners, and streams the GDS |
| abstract | `abstract.tcl` | `afc_stream.lef`, `afc_stream_<corner>.lib` | writes the partition's abstract and one timing view for each corner, each corner in a session of its own, from the routed database and its extracted wires, without the SDC's port drivers and derates, which the top applies itself, and limits every input's edge in the views to 0.4 ns, since they assume a sharp one. The LEF gives each signal pin its gate and diffusion areas, the metal and cut area of its net inside the partition by layer, and behind a gate the cumulative area ratio |

`common.tcl` is sourced by every OpenROAD stage. It reads the kit, the SRAM and, at the top, the partition's views, and holds the checks and helpers that several stages share. With `CORNERS` set it loads each named corner, as the stages after placement do with `slow fast`. `corners.tcl` holds what those stages share: reading the SDC again once the tree is built, setup repair, and the reports at both corners.

Synthesis keeps every register of the RTL as its own flip-flop. Without that, it merged registers that hold equal values in different units (bank 1's write data with bank 0's, copies of a finger number in several pipelines), and sign-off's register comparison with the RTL found no partner for 94 of them.

## Scan chains

The scan stage stitches the chains in netlist order, so that placement sees them. The stitch stage then orders them by location. In the partition, whose scan ports all lie on the east edge, chain k takes one of eight bands of equal count, runs west along the upper half of its band and comes back east along the lower half, so that its first and last flops lie near the pins. At the top, chain k runs from `scan_in[k]` on the south edge north through a strip of the east column to `u_stream0/scan_in[k]`, and chain 8 holds the `ring_clk` flops. Within each 20 um slice of its path a chain takes the nearest flop next. No chain mixes clocks, and none ends on a synchronizer's first stage.

`scan_chains.rpt` gives each chain as `chain INDEX LENGTH FIRST LAST`, then every flop as `flop CHAIN POSITION NAME` in shift order from the scan input. At the top a line `partition CHAIN POSITION INSTANCE LENGTH` stands for chain k of a partition, whose own report lists its flops.

## Clock tree and routing

The top's floorplan puts soft placement blockages over the channels between the partitions and the margins beside them, so that the top's logic stays in the east column. Without them the placer filled the channels' east ends, and the global route overflowed there. Port buffers and antenna diodes can still be legalized under the blockages. The top's core is inset from the die by one row on the south and north and by six sites on the west and east, and its grid ends at the core, so that no rail, strap or via reaches the die's edge.

The tree is built with sink clusters of at most 8, because the kit's fanout limit of 8 also binds the clock nets. A clock net that still drives more than 8 pins afterwards gets one `sg13g2_buf_8` for every 8 of them, so that all its pins keep the same number of stages. Its pins are found through a map of the clock pins, since `get_pins` misses escaped names (STA-0363) and `insert_buffer` given no pins only warns (RSZ-3015): in the release 1.2 candidate three gated roots of the partition kept 16 pins while the stage's check, which then listed no problems of its own, passed. The check now counts every clock net's pins, after the split and again at the end of the stage. The tree builder puts the clock gates on the macros' tree, and it clusters those as the registers. The sizing that follows makes a leaf later (a smaller size, or a buffer in front of it) only while every path that its registers launch keeps 0.3 ns of setup slack before the repair: the candidate's padding had put 0.15 ns in front of the leaf of `u_sample_input.beat_phase`, whose paths into the derotator then missed setup by 0.059 ns after the tree and by 0.031 ns at sign-off. The macros' tree and the registers' tree part at the root, so a path between a register and a gated branch keeps only 0.035 ns of reconvergence credit, and the derates open about 0.23 ns between its launch and capture at the slow corner. At the top the partitions' clock pins are sinks, balanced by the insertion delay that the partition's Liberty views give. Setup and hold are repaired at both corners after the tree, with 0.15 ns of setup margin at both levels, 0.1 ns of hold margin and 20% of margin on every load and slew limit, again at global route, and once more on the extracted wires of the routed database (the repair stage), which routes the nets that it touched again.

Global routing leaves part of each layer free (`LAYER_ADJUSTMENTS` in the `Makefile`): 0.8 on Metal1, which serves pin access, 0.65 on Metal2 (0.4 at the top, whose narrow east column carries its wires north and south on Metal2 and Metal4), 0.5 on Metal3 and 0.15 above. A global route that overflows stops the stage before detailed routing and leaves `route_overflow.odb` and `route_congestion.rpt`. The partition routes signals on Metal1 to Metal5 and the top on Metal1 to TopMetal1. The partition's abstract gives every signal pin the gate area behind it and the diffusion area of its driver and of any diode on its net (`antenna_lef.tcl`, in the abstract stage), so the top's antenna check and repair judge the nets that cross a partition's edge. Every partition input has its first buffer at the row end beside its pin (10 to 15 um of wire, since the core is inset 9.6 um), and the LEF gives that wire's metal area by layer (`ANTENNAPARTIALMETALAREA`), so a chip-level check that reads them sees the whole net.

OpenROAD's antenna check reads neither an SRAM pin's own metal nor a partition's wire behind its pin, and it credits a driver or a diode on every layer. The kit's rule credits one only from the layer that joins it to the gate, so a net that the check passes can still break the rule in the GDS. Before global routing, the route stage therefore puts an `sg13g2_antennanp` just outside the block edge beside every input pin of an SRAM or a partition that logic drives, and one beside every cell input that such a block drives (`diodes.tcl`). Inputs from tie cells get none, since the tie cell sits beside its pins. Each diode takes the free site nearest its pin, where only fixed cells and other diodes count as taken, and is fixed there, and the legalizer then moves aside any cell that it covers, so that the diodes get the rows next to the pins ahead of the hold buffers. The check that each guarded pin has a diode on its net within 40 um runs after the placement, again after the global-route repair and in the finish stage, since a repair that buffers such a net can leave the diode on the driver's side. `repair_antennas` then adds diodes where OpenROAD's own check still finds a violation.

The finish stage fills the rows with `sg13g2_fill_*` cells only, since the kit's decap cells break rule M1.b, and writes the database and the DEF before extraction, which drops the router's patches. `stream.py` streams the DEF with the kit's technology, layer map and cell layouts (the SRAM's and, at the top, the partition's `final.gds` too). It gives KLayout every LEF by its absolute path, because the kit's `.lyt` looks for them beside the DEF, and fails if a signal via of the DEF or a port's label is missing from the stream.

## Checks that stop the placement

The place stage writes `place_checks.rpt` and exits non-zero if any of these fails:

- the SDC names a port, pin, cell or clock that does not exist
- `check_setup` finds an unconstrained endpoint, an unclocked register, a loop or a clock problem
- a macro is not fixed, lies outside the die or overlaps another
- a supply pin of any instance is on no net
- `check_placement` finds an illegal cell after legalization

## Reports

| file | content |
| --- | --- |
| `place.rpt` | worst setup slack, total negative slack, worst hold slack, cell count, cell area and utilization |
| `place_timing.rpt` | slack summary, slew, capacitance and fanout violators, the worst setup and hold paths |
| `place_area.rpt` | design area and utilization as OpenROAD reports them |
| `place.png` | the placed cells and macros |
| `cts.rpt`, `route_global.rpt`, `route.rpt`, `finish.rpt` | setup and hold slack (worst and total) at the slow and fast corners, cells, areas and utilization, and the stage's own figures: overflow, the router's violations, nets with antenna violations, wire length |
| `cts_timing.rpt`, `route_global_timing.rpt`, `finish_timing.rpt` | the worst paths at each corner, the electrical violators, skew and latency |
| `cts_tree.rpt` | skew and latency right after the tree, before repair |
| `route_global_log.rpt`, `route_congestion.rpt` | the global router's resources and overflow by layer, and the places of any overflow |
| `route_drc.rpt`, `route_antennas.rpt` | the detailed router's violations and the antenna check |
| `final.png` | the cells and the signal wires of each layer |
| `clock_tree.png` | the clock tree over the routed layout (`make clock-pictures`) |

Utilization counts the standard cells without fill or decap, and the macros, over the core.

Placement reports timing at the slow corner (1.08 V, 125 C) with 5% derates on cells and nets, 0.2 ns setup uncertainty and 50 ps hold uncertainty, with the clock still ideal. The later stages report the slow and the fast corner (1.32 V, -40 C for the cells, -55 C for the SRAM) in functional mode, with the clock propagated. The finish stage times the wires extracted with the kit's rules. `scan_en` and `test_mode` are free while the cells are placed and repaired, so that the scan enable gets a buffer tree, and held at 0 again for the report. The routed repair judges the nets that it buffers on their global routes, and routed, such a net can load its buffer more: in the release build's first pass two partition pins of the top read 0.566 and 0.498 ns at sign-off, and two of the ECO top 0.827 and 0.456 ns, each behind an `sg13g2_buf_1` that a repair had put in. The top's repair stage therefore extracts its routed result and sizes those drivers up (`edges.tcl`). The top's routed repair reads `constraints/otaru_afc.repair.sdc`, the functional SDC with both free: held at 0, the scan enable's nets carry no timing and `repair_design` leaves their edges alone, and one partition pin of the release build's first top missed its 0.4 ns slew limit that way. The partition's repairs after the tree read `constraints/afc_stream.repair.sdc`, the functional SDC with the reset's earliest arrival of scan shift (0 ns, where the functional SDC gives 0.25 ns): in shift the reset comes straight from the chip's pin, and the release 1.2 candidate's partition missed removal there by 0.006 ns. Its scan enable met every limit with the functional SDC's case analysis.

## Clock tree pictures

`make clock-pictures` draws the clock tree of each level's `final.def`, frozen and after the ECO, into `clock_tree.png` in the level's folder (`flow/clock_picture.sh DEF PNG [LEF...]`, with the partition's LEF for a top). It reads the build and never runs a stage, and a missing DEF or LEF stops it with a `FAIL:` line. The picture shows the die, the macros and partitions as outlines and the standard cells faintly. The clock nets are drawn in orange, wide where a net drives a buffer, a clock gate or a partition's clock pin and thin where it reaches only registers and SRAMs. Clock buffers are marked in cyan and clock gates (`sg13g2_slgcp_1`) in pink. Other signal wires are left out.

A clock net is one that the DEF marks `USE CLOCK`, or one that is reached from `core_clk` or `ring_clk` through the inputs of `sg13g2_buf_*` cells and the `CLK` inputs of clock gates, so the tree is complete even when the DEF leaves the marks out. Note that a repair can put a buffer on a clock net, whose output net then has no `clk` in its name, so the nets are never chosen by name.

A long region is folded so that the picture stays about 1,600 pixels wide. The partition's strip is drawn as two rows, the west half above the east half. At the top the tree lies in the east column, so the whole die is drawn small above the column, which is framed, and the column is drawn below it in four pieces from north to south, left to right.

## Wire parasitics

Sign-off extracts the routed wires once with the kit's rules and reads them with 12% more capacitance at the slow corner and 12% less at the fast one. The flow scales the kit's per-layer estimates (`setRC.tcl`) by the same factors for each corner it loads, and writes its own extracted SPEF in the same way (`route_<corner>.spef`, `final_<corner>.spef`). On the first routed partition, the nominal estimates read setup at -0.026 ns where sign-off found -0.145 ns, and the scaled ones read -0.269 ns, so the scaled estimates are the safer side.

## Kit-update ECO

The kit update bans the four-input multiplexer, the tri-state buffer and inverter and the 2-2-1 AND-OR-invert at every drive strength, and raises wire capacitance per unit length by 10% on Metal1 to Metal5 and by 6% on TopMetal1. `kit_update.py` derives it from the installed kit into `build/kit_update/`: `setRC.tcl` with the scaled per-layer RC for estimates (TopMetal1, which the kit's file leaves out, from the technology LEF as OpenROAD takes it), `IHP_rcx_patterns.rules` with every capacitance of the extraction patterns on those layers scaled and resistance unchanged, and `banned_cells.txt` with the eight banned cells that the library holds. It prints every layer before and after in `kit_update.rpt`, and stops if a layer or a banned class is missing.

The ECO keeps the frozen flow as it is. Each ECO level has a folder of its own (`build/afc_stream_eco`, `build/otaru_afc_eco`) and runs these stages on a copy of the frozen `final.odb`:

| stage | script | what it does |
| --- | --- | --- |
| eco | `eco.tcl` | removes the fill, replaces each banned cell by allowed cells of the same function, keeping its most critical input on one inverting stage, delays the clock of registers still short of the setup margin (below), repairs by sizing and buffering, gives each one-size xor or xnor gate short of the margin a twin for half its loads, legalizes only the new cells, adds a diode beside every guarded pin that lost its own, and routes their nets again |
| extract | `extract.tcl` | extracts with the updated rules |
| repair | `repair.tcl` | repairs load, slew, setup (by sizing) and hold on those wires, with every unchanged cell held in place (`LOCK_UNCHANGED`); at the top, `edges.tcl` then sizes the drivers of partition inputs as in the frozen flow |
| finish | `finish.tcl`, `stream.py` | fill, final views, extraction and GDS, as for the frozen level |
| abstract | `abstract.tcl` | the ECO partition's views, which the top's ECO reads; their pins are compared with the frozen views |

The update's wires cost the partition's derotator about 0.18 ns: its paths from the input phase (`u_sample_input.beat_phase`) through about 25 levels of arithmetic to the sample registers (`u_derotator.shifted_*`) keep about 0.12 ns in the frozen partition and lose it. Their own paths onward keep about 4 ns, so the eco stage puts one `sg13g2_buf_2` (about 0.1 ns) in front of the clock pin of each register short of the setup margin whose paths onward keep 1 ns, in each of up to four rounds. It takes a buffer out again when its register would be clocked later than its clock's latest sink before the ECO less 0.06 ns, so that the ECO keeps the frozen tree's skew; the guard leaves room for the new net's wire, which the stage cannot yet see. In release 1.2's build the stage put two buffers a round on all the short registers of a leaf, with no bound, and the ECO partition's skew rose from 0.368 to 0.820 ns. With the bound but one buffer for a leaf's short registers, that buffer drove three registers up to 225 um apart, clocked `u_derotator.shifted_i_odd[5]` about 0.13 ns later routed than estimated, and the skew read 0.437 ns; each register therefore gets its own buffer. Setup repair by buffering gains little here: on the routed database the resizer finds no global routes for the old nets and gives up each rebuffering (RSZ-0075), and the derotator's `sg13g2_nand3_1` and `sg13g2_xnor2_1` have no larger size. The eco stage therefore gives every `sg13g2_xnor2_1` and `sg13g2_xor2_1` that drives three loads or more and is short of the setup margin a twin with the same inputs, placed beside it, which takes the half of its loads that lies farther from it (`eco_twin_<n>`). Both halves keep one gate delay, where a buffer would add one, and on the partition the gate that drove eight loads with a 0.6 ns edge drives four.

The settings `LAYER_RC`, `EXTRACTION_RULES` and `BANNED_CELLS` point every stage at the update, and `LEVEL` gives the scripts the frozen level's name. The top's ECO repairs to 0.15 ns of setup margin, as the frozen top does since release 1.2, because the partition's views read paths from its outputs about 0.08 ns early and the ECO leaves such paths less slack. `scripts/eco_compare` then holds the ECO database to its frozen one: at least 95% of the standard cells (fill left out) at the same place and orientation, and the outline, the pins, the macros and the power grid unchanged.

## Hand-off

`make handoff` writes the views of each level and database into `build/handoff/<database>/<level>/` (`handoff.mk`, `handoff.sh`): GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode and corner, and the pin order, with a manifest. It reads the build and never runs a stage: a `THREADS` other than the build's stops it at once, and a stage whose inputs changed stops it with the stage's name (`STAGE_CHECK` in `stage.sh`).

| step | scripts | what it does |
| --- | --- | --- |
| abstract | `handoff.tcl`, `antenna_lef.tcl` | the top's LEF and Liberty, one corner in each session, on the partition's delivered views; the LEF gets the antenna figures of every pin and leaves TopMetal2 free but for the supply straps |
| power | `handoff_power.tcl`, `handoff_liberty.tcl`, `handoff_liberty_check.tcl` | measures each corner's leakage and input edges on the routed database, gives the Liberty views their supply pins, related supplies, leakage and (top) input edge limits, and reads each back in OpenSTA and Yosys |
| constraints | `handoff_sdc.sh`, `handoff_sdc.tcl`, `handoff_sdc_compare.tcl` | writes each mode's SDC at each corner in plain commands, and compares every port's worst setup and hold slack under it with the project's SDC, within 1 ps |
| checks | `pin_order`, `handoff_check.tcl`, `handoff_extent.py` | compares the pin order with the committed one in `pins/`, reads the views back against it, and holds the GDS and the LEF to the die |

## Kit corrections

The SRAM's Liberty gives `A_DOUT` a `max_capacitance` of 6.4e-14, a value in farads where the library's unit is the picofarad, which stops `repair_design`. Every OpenROAD stage therefore reads a run-time copy of that view, written to the build folder with a limit of 0.064 pF.
