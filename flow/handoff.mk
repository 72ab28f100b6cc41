# Hand-off views of both levels, from the frozen and the ECO databases

handoff_dir := build/handoff
handoff_corners := slow typ fast
handoff_scripts := flow/handoff.mk flow/handoff.sh flow/handoff.tcl flow/handoff_check.tcl flow/handoff_extent.py \
	flow/common.tcl scripts/pin_order scripts/pin_order.tcl

# The views of one level: its folder, then its inputs
handoff_views = $(addprefix $(1)/$(2), .gds .lef .v .func.sdc .shift.sdc .pins) \
	$(foreach corner,$(handoff_corners),$(1)/$(2)_$(corner).lib $(1)/$(2)_$(corner).spef) $(1)/MANIFEST
handoff_sources = $(addprefix $(1)/,final.odb final.gds final.v $(foreach corner,$(handoff_corners),final_$(corner).spef))
handoff_inputs = $(handoff_scripts) $(call handoff_sources,$(2)) pins/$(1).pins constraints/$(1).func.sdc constraints/$(1).shift.sdc

.PHONY: handoff handoff-frozen handoff-eco
.PHONY: handoff-stream-frozen handoff-top-frozen handoff-stream-eco handoff-top-eco

handoff: handoff-frozen handoff-eco
handoff-frozen: handoff-stream-frozen handoff-top-frozen
handoff-eco: handoff-stream-eco handoff-top-eco

handoff-stream-frozen: abstract-stream
	@$(stage) handoff/work/frozen_$(stream) views "$(call handoff_views,$(handoff_dir)/frozen/$(stream),$(stream))" \
		"$(call handoff_inputs,$(stream),$(stream_dir)) $(stream_views) $(kit_views)" \
		"DATABASE=frozen VIEW_LEVEL=$(stream) SOURCE_DIR=$(stream_dir)" \
		"flow/handoff.sh"

handoff-top-frozen: finish-top
	@$(stage) handoff/work/frozen_$(top) views "$(call handoff_views,$(handoff_dir)/frozen/$(top),$(top))" \
		"$(call handoff_inputs,$(top),$(top_dir)) $(stream_views) $(kit_views) $(corner_views)" \
		"DATABASE=frozen VIEW_LEVEL=$(top) SOURCE_DIR=$(top_dir) PARTITION_DIR=$(stream_dir)" \
		"flow/handoff.sh"

handoff-stream-eco: eco-stream
	@$(stage) handoff/work/eco_$(stream) views "$(call handoff_views,$(handoff_dir)/eco/$(stream),$(stream))" \
		"$(call handoff_inputs,$(stream),$(stream_dir)_eco) $(subst $(stream_dir)/,$(stream_dir)_eco/,$(stream_views)) $(kit_views)" \
		"DATABASE=eco VIEW_LEVEL=$(stream) SOURCE_DIR=$(stream_dir)_eco" \
		"flow/handoff.sh"

handoff-top-eco: eco-top
	@$(stage) handoff/work/eco_$(top) views "$(call handoff_views,$(handoff_dir)/eco/$(top),$(top))" \
		"$(call handoff_inputs,$(top),$(top_dir)_eco) $(subst $(stream_dir)/,$(stream_dir)_eco/,$(stream_views)) $(kit_views) $(corner_views)" \
		"DATABASE=eco VIEW_LEVEL=$(top) SOURCE_DIR=$(top_dir)_eco PARTITION_DIR=$(stream_dir)_eco" \
		"flow/handoff.sh"
