# Otaru-AFC build
#
# Each stage runs again only when the hash of its inputs changed (flow/stage.sh). Stages of one level run
# one after the other, the partition before the top.

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c

export THREADS ?= 4

stream := afc_stream
top := otaru_afc
kit := $(FLOW_HOME)/platforms/ihp-sg13g2
sram := RM_IHPSG13_1P_256x64_c2_bm_bist
rtl := $(sort $(wildcard rtl/*.v rtl/*.vh))
kit_views := $(kit)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(kit)/lib/$(sram)_slow_1p08V_125C.lib \
	$(kit)/lef/sg13g2_tech.lef $(kit)/lef/sg13g2_stdcell.lef $(kit)/lef/$(sram).lef
corner_views := $(foreach corner,typ_1p20V_25C fast_1p32V_m40C,$(kit)/lib/sg13g2_stdcell_$(corner).lib) \
	$(foreach corner,typ_1p20V_25C fast_1p32V_m55C,$(kit)/lib/$(sram)_$(corner).lib)
openroad := openroad -no_init -exit
stage := flow/stage.sh

stream_dir := build/$(stream)
top_dir := build/$(top)
stream_views := $(stream_dir)/$(stream).lef $(foreach corner,slow typ fast,$(stream_dir)/$(stream)_$(corner).lib)
kit_gds := $(kit)/gds/sg13g2_stdcell.gds $(kit)/gds/$(sram).gds
kit_lefs := $(kit)/lef/sg13g2_tech.lef $(kit)/lef/sg13g2_stdcell.lef $(kit)/lef/$(sram).lef
# The partition repairs after the tree with the reset's earliest arrival of scan shift (constraints/afc_stream.repair.sdc).
# The partition repairs to a wider setup margin, for the kit update's 10% of wire capacitance that is yet to come
stream_repair_settings := CORNERS='slow fast' SETUP_MARGIN=0.15 HOLD_MARGIN=0.1 CAP_MARGIN=20 SLEW_MARGIN=20
# The top keeps half of every slew limit in hand. Its long nets end at the partitions' pins, and with 20%
# the extracted edges at two partition pins missed their 0.4 ns limit (with a diode beside every such pin).
# The top repairs to 0.15 ns of setup margin, as its ECO does below: the release 1.2 candidate's top read
# +0.077 ns on the partition's views, and flat timing found the reset's recovery check from
# u_core_reset.synchronized_rst_n_reg to u_stream3/rot_east[0]_reg at -0.031 ns.
top_repair_settings := CORNERS='slow fast' SETUP_MARGIN=0.15 HOLD_MARGIN=0.1 CAP_MARGIN=20 SLEW_MARGIN=50
# The top's ECO repairs to 0.15 ns of setup margin, because the partition's views read the paths from its
# outputs early: their arcs assume a sharp clock edge at the partition's pin. In the first release 1.1 build,
# flat timing found u_stream3/rep_cross[1] to u_frequency_error.cross_pair1[16] at -0.052 ns, where the ECO
# top's own timing on the views read +0.033 ns.
top_eco_repair_settings := CORNERS='slow fast' SETUP_MARGIN=0.15 HOLD_MARGIN=0.1 CAP_MARGIN=20 SLEW_MARGIN=50
# The top then sizes up the drivers of partition inputs whose extracted edge exceeds 80% of the views' limit
# (flow/edges.tcl): up to three rounds of finding and resizing, and a last look that only reports.
top_edge_settings := EDGE_SHARE=0.8
top_edge_rounds := (rm -f \$$BUILD_DIR/edges_*; for round in 1 2 3 4; do \
	EDGE_STEP=find EDGE_ROUND=\$$round $(openroad) flow/edges.tcl || exit 1; \
	[[ -s \$$BUILD_DIR/edges_\$$round.txt && \$$round -lt 4 ]] || break; \
	EDGE_STEP=apply EDGE_ROUND=\$$round $(openroad) flow/edges.tcl || exit 1; \
	done)
stream_layers := ROUTING_LAYERS=Metal1-Metal5
top_layers := ROUTING_LAYERS=Metal1-TopMetal1
# Keep Metal1 for pin access, and leave Metal2 and Metal3 room for the detailed router. The top's east
# column is narrow and carries its wires north and south, so the top keeps more of Metal2, which runs
# upright: with 0.65 its global route overflowed by 14 across the column.
stream_adjustments := LAYER_ADJUSTMENTS='Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15'
top_adjustments := LAYER_ADJUSTMENTS='Metal1 0.8 Metal2 0.4 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15'

.PHONY: all place gds signoff checks checks-eco checks-cases stream top
.PHONY: synth-stream floorplan-stream scan-stream pdn-stream place-stream stitch-stream cts-stream route-stream
.PHONY: extract-stream repair-stream finish-stream abstract-stream
.PHONY: synth-top floorplan-top scan-top pdn-top place-top stitch-top cts-top route-top extract-top repair-top finish-top
.PHONY: clean-stream clean-top
.PHONY: ci cases

all: gds
place: place-stream place-top
gds: finish-stream finish-top
stream: abstract-stream
top: finish-top

# Partition

synth-stream:
	@$(stage) $(stream) synth $(stream_dir)/synth.v \
		"flow/synth.tcl flow/abc_delay.script $(rtl) $(kit_views)" \
		"TOP=$(stream) BLACKBOXES= RTL_DIR=rtl" \
		"yosys -c flow/synth.tcl"

floorplan-stream: synth-stream
	@$(stage) $(stream) floorplan $(stream_dir)/floorplan.odb \
		"flow/floorplan_stream.tcl flow/common.tcl $(stream_dir)/synth.v $(kit_views)" \
		"" \
		"$(openroad) flow/floorplan_stream.tcl"

scan-stream: floorplan-stream
	@$(stage) $(stream) scan $(stream_dir)/scan.odb \
		"flow/scan.tcl flow/common.tcl $(stream_dir)/floorplan.odb constraints/$(stream).func.sdc" \
		"SDC=constraints/$(stream).func.sdc" \
		"$(openroad) flow/scan.tcl"

pdn-stream: scan-stream
	@$(stage) $(stream) pdn $(stream_dir)/pdn.odb \
		"flow/pdn_stream.tcl flow/common.tcl $(stream_dir)/scan.odb" \
		"" \
		"$(openroad) flow/pdn_stream.tcl"

place-stream: pdn-stream
	@$(stage) $(stream) place "$(stream_dir)/place.odb $(stream_dir)/place.png" \
		"flow/place.tcl flow/common.tcl flow/picture.sh flow/picture.py $(stream_dir)/pdn.odb constraints/$(stream).func.sdc" \
		"SDC=constraints/$(stream).func.sdc PLACE_DENSITY=0.60 PLACE_TIMING_DRIVEN=1 ROUTING_LAYERS=Metal1-Metal5" \
		"$(openroad) flow/place.tcl && flow/picture.sh $(stream_dir)/place.def $(stream_dir)/place.png"

stitch-stream: place-stream
	@$(stage) $(stream) stitch "$(stream_dir)/stitch.odb $(stream_dir)/scan_chains.rpt" \
		"flow/stitch.tcl flow/common.tcl $(stream_dir)/place.odb constraints/$(stream).func.sdc" \
		"SDC=constraints/$(stream).func.sdc $(stream_layers)" \
		"$(openroad) flow/stitch.tcl"

cts-stream: stitch-stream
	@$(stage) $(stream) cts $(stream_dir)/cts.odb \
		"flow/cts.tcl flow/clock_sizing.tcl flow/common.tcl flow/corners.tcl $(stream_dir)/stitch.odb $(kit_views) $(corner_views) constraints/$(stream).func.sdc constraints/$(stream).repair.sdc" \
		"SDC=constraints/$(stream).repair.sdc $(stream_layers) $(stream_repair_settings)" \
		"$(openroad) flow/cts.tcl"

route-stream: cts-stream
	@$(stage) $(stream) route $(stream_dir)/route.odb \
		"flow/route.tcl flow/common.tcl flow/corners.tcl flow/diodes.tcl $(stream_dir)/cts.odb $(kit_views) $(corner_views) constraints/$(stream).func.sdc constraints/$(stream).repair.sdc" \
		"SDC=constraints/$(stream).repair.sdc $(stream_layers) $(stream_adjustments) $(stream_repair_settings)" \
		"$(openroad) flow/route.tcl"

extract-stream: route-stream
	@$(stage) $(stream) extract "$(stream_dir)/route_slow.spef $(stream_dir)/route_typ.spef $(stream_dir)/route_fast.spef" \
		"flow/extract.tcl flow/common.tcl flow/corners.tcl $(stream_dir)/route.odb $(kit_views)" \
		"" \
		"$(openroad) flow/extract.tcl"

repair-stream: extract-stream
	@$(stage) $(stream) repair $(stream_dir)/repair.odb \
		"flow/repair.tcl flow/clock_sizing.tcl flow/common.tcl flow/corners.tcl flow/diodes.tcl $(stream_dir)/route.odb $(stream_dir)/route_slow.spef $(stream_dir)/route_typ.spef $(stream_dir)/route_fast.spef $(kit_views) $(corner_views) constraints/$(stream).func.sdc constraints/$(stream).repair.sdc" \
		"SDC=constraints/$(stream).repair.sdc $(stream_layers) $(stream_repair_settings) CLOCK_PAD_SPREAD=0.36" \
		"$(openroad) flow/repair.tcl"

finish-stream: repair-stream
	@$(stage) $(stream) finish "$(stream_dir)/final.odb $(stream_dir)/final.def $(stream_dir)/final.v $(stream_dir)/final.spef $(stream_dir)/final_slow.spef $(stream_dir)/final_typ.spef $(stream_dir)/final_fast.spef $(stream_dir)/final.gds $(stream_dir)/final.png" \
		"flow/finish.tcl flow/common.tcl flow/corners.tcl flow/diodes.tcl flow/stream.py flow/route_picture.sh flow/route_picture.py $(stream_dir)/repair.odb $(kit_views) $(corner_views) $(kit_gds) constraints/$(stream).func.sdc" \
		"SDC=constraints/$(stream).func.sdc $(stream_layers) $(stream_repair_settings)" \
		"$(openroad) flow/finish.tcl \
		&& klayout -zz -r flow/stream.py -rd layout=$(stream_dir)/final.def -rd top=$(stream) \
			-rd lefs='$(kit_lefs)' -rd gds='$(kit_gds)' -rd out=$(stream_dir)/final.gds \
		&& flow/route_picture.sh $(stream_dir)/final.def $(stream_dir)/final.png"

abstract-stream: finish-stream
	@$(stage) $(stream) abstract "$(stream_views)" \
		"flow/abstract.tcl flow/antenna_lef.tcl flow/common.tcl $(stream_dir)/final.odb $(stream_dir)/final_slow.spef $(stream_dir)/final_typ.spef $(stream_dir)/final_fast.spef $(kit_views) $(corner_views) constraints/$(stream).func.sdc" \
		"SDC=constraints/$(stream).func.sdc" \
		"for corner in slow typ fast; do CORNER=\$$corner $(openroad) flow/abstract.tcl || exit 1; done"

# Top

synth-top:
	@$(stage) $(top) synth $(top_dir)/synth.v \
		"flow/synth.tcl flow/abc_delay.script $(rtl) $(kit_views)" \
		"TOP=$(top) BLACKBOXES=$(stream) RTL_DIR=rtl" \
		"yosys -c flow/synth.tcl"

floorplan-top: synth-top abstract-stream
	@$(stage) $(top) floorplan $(top_dir)/floorplan.odb \
		"flow/floorplan_top.tcl flow/common.tcl $(top_dir)/synth.v $(stream_views) $(kit_views)" \
		"PARTITION_DIR=$(stream_dir)" \
		"$(openroad) flow/floorplan_top.tcl"

scan-top: floorplan-top
	@$(stage) $(top) scan $(top_dir)/scan.odb \
		"flow/scan.tcl flow/common.tcl $(top_dir)/floorplan.odb $(stream_views) constraints/$(top).func.sdc" \
		"PARTITION_DIR=$(stream_dir) SDC=constraints/$(top).func.sdc" \
		"$(openroad) flow/scan.tcl"

pdn-top: scan-top
	@$(stage) $(top) pdn $(top_dir)/pdn.odb \
		"flow/pdn_top.tcl flow/common.tcl $(top_dir)/scan.odb $(stream_views)" \
		"PARTITION_DIR=$(stream_dir)" \
		"$(openroad) flow/pdn_top.tcl"

place-top: pdn-top
	@$(stage) $(top) place "$(top_dir)/place.odb $(top_dir)/place.png" \
		"flow/place.tcl flow/common.tcl flow/picture.sh flow/picture.py $(top_dir)/pdn.odb $(stream_views) constraints/$(top).func.sdc" \
		"PARTITION_DIR=$(stream_dir) SDC=constraints/$(top).func.sdc PLACE_DENSITY=0.60 PLACE_TIMING_DRIVEN=1 ROUTING_LAYERS=Metal1-TopMetal1" \
		"$(openroad) flow/place.tcl && flow/picture.sh $(top_dir)/place.def $(top_dir)/place.png $(stream_dir)/$(stream).lef"

stitch-top: place-top
	@$(stage) $(top) stitch "$(top_dir)/stitch.odb $(top_dir)/scan_chains.rpt" \
		"flow/stitch.tcl flow/common.tcl $(top_dir)/place.odb $(stream_views) $(stream_dir)/scan_chains.rpt constraints/$(top).func.sdc" \
		"PARTITION_DIR=$(stream_dir) SDC=constraints/$(top).func.sdc $(top_layers)" \
		"$(openroad) flow/stitch.tcl"

cts-top: stitch-top
	@$(stage) $(top) cts $(top_dir)/cts.odb \
		"flow/cts.tcl flow/clock_sizing.tcl flow/common.tcl flow/corners.tcl $(top_dir)/stitch.odb $(stream_views) $(kit_views) $(corner_views) constraints/$(top).func.sdc" \
		"PARTITION_DIR=$(stream_dir) SDC=constraints/$(top).func.sdc $(top_layers) $(top_repair_settings)" \
		"$(openroad) flow/cts.tcl"

route-top: cts-top
	@$(stage) $(top) route $(top_dir)/route.odb \
		"flow/route.tcl flow/common.tcl flow/corners.tcl flow/diodes.tcl $(top_dir)/cts.odb $(stream_views) $(kit_views) $(corner_views) constraints/$(top).func.sdc" \
		"PARTITION_DIR=$(stream_dir) SDC=constraints/$(top).func.sdc $(top_layers) $(top_adjustments) $(top_repair_settings)" \
		"$(openroad) flow/route.tcl"

extract-top: route-top
	@$(stage) $(top) extract "$(top_dir)/route_slow.spef $(top_dir)/route_typ.spef $(top_dir)/route_fast.spef" \
		"flow/extract.tcl flow/common.tcl flow/corners.tcl $(top_dir)/route.odb $(stream_views) $(kit_views)" \
		"PARTITION_DIR=$(stream_dir)" \
		"$(openroad) flow/extract.tcl"

repair-top: extract-top
	@$(stage) $(top) repair "$(top_dir)/repair.odb $(top_dir)/edges_1.rpt" \
		"flow/repair.tcl flow/edges.tcl flow/common.tcl flow/corners.tcl flow/diodes.tcl $(top_dir)/route.odb $(top_dir)/route_slow.spef $(top_dir)/route_typ.spef $(top_dir)/route_fast.spef $(stream_views) $(kit_views) $(corner_views) constraints/$(top).func.sdc constraints/$(top).repair.sdc" \
		"SDC=constraints/$(top).repair.sdc PARTITION_DIR=$(stream_dir) $(top_layers) $(top_repair_settings) $(top_edge_settings)" \
		"$(openroad) flow/repair.tcl && $(top_edge_rounds)"

finish-top: repair-top
	@$(stage) $(top) finish "$(top_dir)/final.odb $(top_dir)/final.def $(top_dir)/final.v $(top_dir)/final.spef $(top_dir)/final.gds $(top_dir)/final.png" \
		"flow/finish.tcl flow/common.tcl flow/corners.tcl flow/diodes.tcl flow/stream.py flow/route_picture.sh flow/route_picture.py $(top_dir)/repair.odb $(stream_views) $(stream_dir)/final.gds $(kit_views) $(corner_views) $(kit_gds) constraints/$(top).func.sdc" \
		"PARTITION_DIR=$(stream_dir) SDC=constraints/$(top).func.sdc $(top_layers) $(top_repair_settings)" \
		"$(openroad) flow/finish.tcl \
		&& klayout -zz -r flow/stream.py -rd layout=$(top_dir)/final.def -rd top=$(top) \
			-rd lefs='$(kit_lefs) $(stream_dir)/$(stream).lef' -rd gds='$(kit_gds) $(stream_dir)/final.gds' -rd out=$(top_dir)/final.gds \
		&& flow/route_picture.sh $(top_dir)/final.def $(top_dir)/final.png $(stream_dir)/$(stream).lef"

# Sign-off of both levels, frozen and after the kit-update ECO

# Run every level and every own check even when one fails, then report the failure. Each level's
# figures go to runs/signoff.csv, to be committed with the run. The flat timing reads sign-off's
# extracted wires, so each half's own checks wait for its sign-off runs.
signoff: gds
	status=0; \
	$(MAKE) eco || status=1; \
	for config in $(stream) $(top); do \
		signoff run signoff/$$config.toml --record --out build/signoff/$$config || status=1; \
	done; \
	$(MAKE) checks >build/checks_frozen.log 2>&1 & checks=$$!; \
	for config in $(stream)_eco $(top)_eco; do \
		signoff run signoff/$$config.toml --record --out build/signoff/$$config || status=1; \
	done; \
	$(MAKE) checks-eco || status=1; \
	wait $$checks || status=1; \
	cat build/checks_frozen.log; \
	exit $$status

# Further checks

# Clock insertion windows in ns, LEVEL:[CLOCK:]CORNER:MIN:MAX, from the clock plan in the specification
clock_insertion := afc_stream:slow:1.5:2.9 afc_stream:fast:0.7:1.45 otaru_afc:slow:2.5:4.3 otaru_afc:fast:1.1:2.1 \
	otaru_afc:ring_clk:slow:0.5:2.0 otaru_afc:ring_clk:fast:0.2:1.0

checks:
	status=0; \
	scripts/four_state_sim || status=1; \
	scripts/latency_probe || status=1; \
	scripts/flat_timing_run || status=1; \
	CLOCK_INSERTION='$(clock_insertion)' scripts/clock_tree_report || status=1; \
	scripts/scan_shift_sim --level afc_stream --source build/afc_stream/final.v || status=1; \
	scripts/scan_shift_sim --level otaru_afc --source build/otaru_afc/final.v --partition-source build/afc_stream/final.v || status=1; \
	scripts/cell_census --database build/afc_stream/final.odb --synth build/afc_stream/synth.v || status=1; \
	scripts/cell_census --database build/otaru_afc/final.odb --synth build/otaru_afc/synth.v || status=1; \
	exit $$status

# The same checks on the ECO databases; the latency probe reads only the RTL, which the ECO leaves alone
checks-eco:
	status=0; \
	scripts/banned_cells build/afc_stream_eco/final.v build/otaru_afc_eco/final.v || status=1; \
	scripts/four_state_sim --eco || status=1; \
	scripts/flat_timing_run --eco || status=1; \
	CLOCK_INSERTION='$(clock_insertion)' scripts/clock_tree_report --eco || status=1; \
	scripts/scan_shift_sim --eco --level afc_stream || status=1; \
	scripts/scan_shift_sim --eco --level otaru_afc || status=1; \
	scripts/cell_census --database build/afc_stream_eco/final.odb --synth build/afc_stream/synth.v || status=1; \
	scripts/cell_census --database build/otaru_afc_eco/final.odb --synth build/otaru_afc/synth.v || status=1; \
	exit $$status

# each own check refuses its bad case
checks-cases:
	scripts/four_state_sim --expect-fail four_state_lost_reset
	scripts/latency_probe --expect-fail latency_tight_limits
	scripts/latency_probe --expect-fail latency_extra_stage
	scripts/flat_timing_run --expect-fail flat_timing_tight_clock
	scripts/clock_tree_report --expect-fail clock_tree_slow_buffer
	scripts/scan_shift_sim --level afc_stream --expect-fail scan_broken_chain
	python3 flow/kit_update.py --expect-fail kit_update_no_topmetal1
	python3 flow/kit_update.py --expect-fail kit_update_no_mux4
	python3 flow/kit_update.py --out build/kit_update
	scripts/banned_cells --expect-fail banned_cell_a221oi
	scripts/pin_order --expect-fail pin_order_moved_pin
	scripts/cell_census --database build/afc_stream/final.odb --expect-fail census_stray_cell
	scripts/eco_compare --frozen build/afc_stream/final.odb --expect-fail eco_moved_cells
	scripts/eco_compare --frozen build/afc_stream/final.odb --expect-fail eco_moved_pin
	klayout -zz -r flow/handoff_extent.py -rd case=handoff_overhang
	flow/handoff_sdc.sh LEVEL=afc_stream DATABASE=frozen SOURCE_DIR=build/afc_stream WORK=build/checks/handoff_sdc_case \
		--expect-fail handoff_sdc_late_sample --sdc build/handoff/frozen/afc_stream/afc_stream.func.fast.sdc
	scripts/liberty_cases

# Clock tree figures of the frozen and the ECO databases, against the skew and insertion targets
.PHONY: clock-report
clock-report:
	status=0; \
	CLOCK_INSERTION='$(clock_insertion)' scripts/clock_tree_report || status=1; \
	CLOCK_INSERTION='$(clock_insertion)' scripts/clock_tree_report --eco || status=1; \
	exit $$status

# Clock tree pictures of the frozen and the ECO databases, each top over its own partition's abstract
.PHONY: clock-pictures
clock-pictures:
	status=0; \
	flow/clock_picture.sh $(stream_dir)/final.def $(stream_dir)/clock_tree.png || status=1; \
	flow/clock_picture.sh $(top_dir)/final.def $(top_dir)/clock_tree.png $(stream_dir)/$(stream).lef || status=1; \
	flow/clock_picture.sh $(stream_eco_dir)/final.def $(stream_eco_dir)/clock_tree.png || status=1; \
	flow/clock_picture.sh $(top_eco_dir)/final.def $(top_eco_dir)/clock_tree.png $(stream_eco_dir)/$(stream).lef || status=1; \
	exit $$status

# Partition grid picture, from the grid stage's database, of the banks' east end and the core beside them
.PHONY: grid-picture
grid-picture:
	LEVEL=$(stream) BUILD_DIR=$(stream_dir) $(openroad) flow/grid_def.tcl
	klayout -zz -r flow/grid_picture.py -rd layout=$(stream_dir)/pdn.def -rd lefs='$(kit_lefs)' \
		-rd picture=$(stream_dir)/grid.png -rd window='800 0 1300 495.18'

# Checks and generated test cases

ci:
	bash scripts/ci.sh

cases:
	python3 model/gen_cases.py

# Clean

clean-stream:
	rm -rf $(stream_dir)/*.odb $(stream_dir)/*.stamp

clean-top:
	rm -rf $(top_dir)/*.odb $(top_dir)/*.stamp

# Kit-update ECO and hand-off views

include flow/eco.mk
include flow/handoff.mk
