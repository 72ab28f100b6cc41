# Kit-update ECO

.PHONY: kit-update eco eco-stream eco-top
.PHONY: eco-frozen-stream eco-swap-stream eco-extract-stream eco-repair-stream eco-finish-stream eco-abstract-stream eco-compare-stream
.PHONY: eco-frozen-top eco-swap-top eco-extract-top eco-repair-top eco-finish-top eco-compare-top

kit_update_dir := build/kit_update
kit_update_views := $(kit_update_dir)/setRC.tcl $(kit_update_dir)/IHP_rcx_patterns.rules $(kit_update_dir)/banned_cells.txt
kit_update_sources := $(kit)/setRC.tcl $(kit)/rcx_patterns.rules $(kit)/lef/sg13g2_tech.lef $(kit)/lef/sg13g2_stdcell.lef \
	$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(kit)/lib/sg13g2_stdcell_$(corner).lib)
kit_update_settings := LAYER_RC=$(kit_update_dir)/setRC.tcl EXTRACTION_RULES=$(kit_update_dir)/IHP_rcx_patterns.rules \
	BANNED_CELLS=$(kit_update_dir)/banned_cells.txt

# An ECO level keeps its own folder and stamps, and its settings give the scripts the frozen level's name
stream_eco := $(stream)_eco
top_eco := $(top)_eco
stream_eco_dir := build/$(stream_eco)
top_eco_dir := build/$(top_eco)
stream_eco_views := $(stream_eco_dir)/$(stream).lef $(foreach corner,slow typ fast,$(stream_eco_dir)/$(stream)_$(corner).lib)

# The ECO waits for the frozen level's last stage, at the partition its views, whose pins the ECO keeps. Set
# these empty to start from frozen databases already in build/afc_stream and build/otaru_afc, which are then
# not checked against their inputs.
eco_stream_after ?= abstract-stream
eco_top_after ?= finish-top

eco: eco-stream eco-top
eco-stream: eco-compare-stream
eco-top: eco-compare-top

# Kit update

kit-update:
	@$(stage) kit_update update "$(kit_update_views)" \
		"flow/kit_update.py $(kit_update_sources)" \
		"" \
		"python3 flow/kit_update.py --out $(kit_update_dir)"

# Partition ECO

# Copy the frozen database and its extracted wires, only when they changed, so that the stamps hold
eco-frozen-stream: $(eco_stream_after)
	@mkdir -p $(stream_eco_dir)
	@for suffix in .odb _slow.spef _fast.spef; do \
		cmp -s $(stream_dir)/final$$suffix $(stream_eco_dir)/frozen$$suffix \
			|| cp $(stream_dir)/final$$suffix $(stream_eco_dir)/frozen$$suffix; \
	done

eco-swap-stream: kit-update eco-frozen-stream
	@$(stage) $(stream_eco) eco "$(stream_eco_dir)/route.odb $(stream_eco_dir)/eco.rpt" \
		"flow/eco.tcl flow/common.tcl flow/corners.tcl flow/diodes.tcl $(stream_eco_dir)/frozen.odb $(stream_eco_dir)/frozen_slow.spef $(stream_eco_dir)/frozen_fast.spef $(kit_update_views) $(kit_views) $(corner_views) constraints/$(stream).func.sdc constraints/$(stream).repair.sdc" \
		"LEVEL=$(stream) SDC=constraints/$(stream).repair.sdc $(stream_layers) $(stream_repair_settings) $(kit_update_settings)" \
		"$(openroad) flow/eco.tcl"

eco-extract-stream: eco-swap-stream
	@$(stage) $(stream_eco) extract "$(stream_eco_dir)/route_slow.spef $(stream_eco_dir)/route_typ.spef $(stream_eco_dir)/route_fast.spef" \
		"flow/extract.tcl flow/common.tcl flow/corners.tcl $(stream_eco_dir)/route.odb $(kit_update_views) $(kit_views)" \
		"LEVEL=$(stream) $(kit_update_settings)" \
		"$(openroad) flow/extract.tcl"

eco-repair-stream: eco-extract-stream
	@$(stage) $(stream_eco) repair $(stream_eco_dir)/repair.odb \
		"flow/repair.tcl flow/common.tcl flow/corners.tcl flow/diodes.tcl $(stream_eco_dir)/route.odb $(stream_eco_dir)/route_slow.spef $(stream_eco_dir)/route_typ.spef $(stream_eco_dir)/route_fast.spef $(kit_update_views) $(kit_views) $(corner_views) constraints/$(stream).func.sdc constraints/$(stream).repair.sdc" \
		"LEVEL=$(stream) SDC=constraints/$(stream).repair.sdc $(stream_layers) $(stream_repair_settings) $(kit_update_settings) LOCK_UNCHANGED=1" \
		"$(openroad) flow/repair.tcl"

eco-finish-stream: eco-repair-stream
	@$(stage) $(stream_eco) finish "$(stream_eco_dir)/final.odb $(stream_eco_dir)/final.def $(stream_eco_dir)/final.v $(stream_eco_dir)/final.spef $(stream_eco_dir)/final_slow.spef $(stream_eco_dir)/final_typ.spef $(stream_eco_dir)/final_fast.spef $(stream_eco_dir)/final.gds $(stream_eco_dir)/final.png" \
		"flow/finish.tcl flow/common.tcl flow/corners.tcl flow/diodes.tcl flow/stream.py flow/route_picture.sh flow/route_picture.py $(stream_eco_dir)/repair.odb $(kit_update_views) $(kit_views) $(corner_views) $(kit_gds) constraints/$(stream).func.sdc" \
		"LEVEL=$(stream) SDC=constraints/$(stream).func.sdc $(stream_layers) $(stream_repair_settings) $(kit_update_settings)" \
		"$(openroad) flow/finish.tcl \
		&& klayout -zz -r flow/stream.py -rd layout=$(stream_eco_dir)/final.def -rd top=$(stream) \
			-rd lefs='$(kit_lefs)' -rd gds='$(kit_gds)' -rd out=$(stream_eco_dir)/final.gds \
		&& flow/route_picture.sh $(stream_eco_dir)/final.def $(stream_eco_dir)/final.png"

# The top places the ECO partition in the frozen partition's place, so its pins must not move
eco-abstract-stream: eco-finish-stream
	@$(stage) $(stream_eco) abstract "$(stream_eco_views)" \
		"flow/abstract.tcl flow/antenna_lef.tcl flow/common.tcl scripts/eco_compare $(stream_eco_dir)/final.odb $(stream_eco_dir)/final_slow.spef $(stream_eco_dir)/final_typ.spef $(stream_eco_dir)/final_fast.spef $(stream_dir)/$(stream).lef $(kit_update_views) $(kit_views) $(corner_views) constraints/$(stream).func.sdc" \
		"LEVEL=$(stream) SDC=constraints/$(stream).func.sdc $(kit_update_settings)" \
		"for corner in slow typ fast; do CORNER=\$$corner $(openroad) flow/abstract.tcl || exit 1; done \
		&& scripts/eco_compare --frozen-lef $(stream_dir)/$(stream).lef --eco-lef $(stream_eco_dir)/$(stream).lef"

eco-compare-stream: eco-abstract-stream
	scripts/eco_compare --frozen $(stream_dir)/final.odb --eco $(stream_eco_dir)/final.odb

# Top ECO, on the ECO partition's views

eco-frozen-top: $(eco_top_after)
	@mkdir -p $(top_eco_dir)
	@for suffix in .odb _slow.spef _fast.spef; do \
		cmp -s $(top_dir)/final$$suffix $(top_eco_dir)/frozen$$suffix \
			|| cp $(top_dir)/final$$suffix $(top_eco_dir)/frozen$$suffix; \
	done

eco-swap-top: kit-update eco-frozen-top eco-abstract-stream
	@$(stage) $(top_eco) eco "$(top_eco_dir)/route.odb $(top_eco_dir)/eco.rpt" \
		"flow/eco.tcl flow/common.tcl flow/corners.tcl flow/diodes.tcl $(top_eco_dir)/frozen.odb $(top_eco_dir)/frozen_slow.spef $(top_eco_dir)/frozen_fast.spef $(stream_eco_views) $(kit_update_views) $(kit_views) $(corner_views) constraints/$(top).func.sdc constraints/$(top).repair.sdc" \
		"LEVEL=$(top) PARTITION_DIR=$(stream_eco_dir) SDC=constraints/$(top).repair.sdc $(top_layers) $(top_eco_repair_settings) $(kit_update_settings)" \
		"$(openroad) flow/eco.tcl"

eco-extract-top: eco-swap-top
	@$(stage) $(top_eco) extract "$(top_eco_dir)/route_slow.spef $(top_eco_dir)/route_typ.spef $(top_eco_dir)/route_fast.spef" \
		"flow/extract.tcl flow/common.tcl flow/corners.tcl $(top_eco_dir)/route.odb $(stream_eco_views) $(kit_update_views) $(kit_views)" \
		"LEVEL=$(top) PARTITION_DIR=$(stream_eco_dir) $(kit_update_settings)" \
		"$(openroad) flow/extract.tcl"

eco-repair-top: eco-extract-top
	@$(stage) $(top_eco) repair "$(top_eco_dir)/repair.odb $(top_eco_dir)/edges_1.rpt" \
		"flow/repair.tcl flow/edges.tcl flow/common.tcl flow/corners.tcl flow/diodes.tcl $(top_eco_dir)/route.odb $(top_eco_dir)/route_slow.spef $(top_eco_dir)/route_typ.spef $(top_eco_dir)/route_fast.spef $(stream_eco_views) $(kit_update_views) $(kit_views) $(corner_views) constraints/$(top).func.sdc constraints/$(top).repair.sdc" \
		"LEVEL=$(top) SDC=constraints/$(top).repair.sdc PARTITION_DIR=$(stream_eco_dir) $(top_layers) $(top_eco_repair_settings) $(kit_update_settings) LOCK_UNCHANGED=1 $(top_edge_settings)" \
		"$(openroad) flow/repair.tcl && $(top_edge_rounds)"

eco-finish-top: eco-repair-top
	@$(stage) $(top_eco) finish "$(top_eco_dir)/final.odb $(top_eco_dir)/final.def $(top_eco_dir)/final.v $(top_eco_dir)/final.spef $(top_eco_dir)/final.gds $(top_eco_dir)/final.png" \
		"flow/finish.tcl flow/common.tcl flow/corners.tcl flow/diodes.tcl flow/stream.py flow/route_picture.sh flow/route_picture.py $(top_eco_dir)/repair.odb $(stream_eco_views) $(stream_eco_dir)/final.gds $(kit_update_views) $(kit_views) $(corner_views) $(kit_gds) constraints/$(top).func.sdc" \
		"LEVEL=$(top) PARTITION_DIR=$(stream_eco_dir) SDC=constraints/$(top).func.sdc $(top_layers) $(top_eco_repair_settings) $(kit_update_settings)" \
		"$(openroad) flow/finish.tcl \
		&& klayout -zz -r flow/stream.py -rd layout=$(top_eco_dir)/final.def -rd top=$(top) \
			-rd lefs='$(kit_lefs) $(stream_eco_dir)/$(stream).lef' -rd gds='$(kit_gds) $(stream_eco_dir)/final.gds' -rd out=$(top_eco_dir)/final.gds \
		&& flow/route_picture.sh $(top_eco_dir)/final.def $(top_eco_dir)/final.png $(stream_eco_dir)/$(stream).lef"

eco-compare-top: eco-finish-top
	scripts/eco_compare --frozen $(top_dir)/final.odb --eco $(top_eco_dir)/final.odb
