# Physical design flow

The flow takes the partition `afc_stream` and then the top `otaru_afc` from RTL to a placed database on IHP SG13G2, with Yosys for synthesis and OpenROAD for the rest. Each stage is one script that reads the previous stage's output and writes its own database under `build/<level>/`. The root `Makefile` runs the stages in order, the partition first, because the top reads the partition's abstract.

## Running

```
make place              # both levels, up to placement
make place-stream       # the partition only
make abstract-stream    # the partition's LEF and Liberty views
make place-top          # the top, after the partition's views
```

Every target runs the stages it needs. A stage runs again only when the hash of its inputs differs from the one in its stamp (`build/<level>/<stage>.stamp`): its script, the shared set-up, the previous stage's output, the constraints, the kit's views and its settings. File dates play no part, because the build folder outlives the checkout. A stage that fails leaves no stamp and stops `make` with the stage's own `FAIL:` line. Each stage writes its log to `build/<level>/<stage>.log`.

Every OpenROAD run uses `THREADS` threads, 4 by default, so that repeated runs give the same database. You can set `THREADS` on the command line, and the stages then run again. Keep at most two runs side by side on a shared machine.

## Stages

| stage | script | output | what it does |
| --- | --- | --- | --- |
| synth | `synth.tcl` (Yosys) | `synth.v`, `synth_cells.rpt` | reads the RTL with `read_slang`, flattens it, maps flops to cells that have a scan twin and the logic for delay at the slow corner, counts cells with and without buffers |
| floorplan | `floorplan_stream.tcl`, `floorplan_top.tcl` | `floorplan.odb` | sizes the outline, places the banks or the partitions, cuts the rows, sets the tracks and places the pins |
| scan | `scan.tcl` | `scan.odb` | replaces every flop by its scan twin and stitches the chains between the scan ports in netlist order |
| pdn | `pdn_stream.tcl`, `pdn_top.tcl` | `pdn.odb` | builds the power grid and checks every supply pin and both nets |
| place | `place.tcl` | `place.odb`, `place.png` | checks constraints, macros and supplies, places, repairs and legalizes, and reports timing and area at the slow corner |
| abstract | `abstract.tcl` | `afc_stream.lef`, `afc_stream_<corner>.lib` | writes the partition's abstract and one timing view for each corner, each corner in a session of its own, from the placed database and without the SDC's port drivers and derates, which the top applies itself |

`common.tcl` is sourced by every OpenROAD stage. It reads the kit, the SRAM and, at the top, the partition's views, and holds the checks and helpers that several stages share.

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

Timing is reported at the slow corner (1.08 V, 125 C) with 5% derates on cells and nets, 0.2 ns setup uncertainty and 50 ps hold uncertainty, with the clock still ideal. `scan_en` and `test_mode` are free while the cells are placed and repaired, so that the scan enable gets a buffer tree, and held at 0 again for the report.

## Kit corrections

The SRAM's Liberty gives `A_DOUT` a `max_capacitance` of 6.4e-14, a value in farads where the library's unit is the picofarad, which stops `repair_design`. Every OpenROAD stage therefore reads a run-time copy of that view, written to the build folder with a limit of 0.064 pF.
