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

.PHONY: all place stream top
.PHONY: synth-stream floorplan-stream scan-stream pdn-stream place-stream abstract-stream
.PHONY: synth-top floorplan-top scan-top pdn-top place-top
.PHONY: clean-stream clean-top
.PHONY: ci cases

all: place
place: place-stream place-top
stream: abstract-stream
top: place-top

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

abstract-stream: place-stream
	@$(stage) $(stream) abstract "$(stream_views)" \
		"flow/abstract.tcl flow/common.tcl $(stream_dir)/place.odb $(kit_views) $(corner_views) constraints/$(stream).func.sdc" \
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
