TOP_BUILD := build/wgs_top
TOP_VIEWS := $(TOP_BUILD)/views
TOP_THREADS ?= 4
wgs_top_FILES ?= rtl/top/files.f

# the top uses no SLVT cells, so its share stays within the limit whatever the partitions use
no_slvt = $(foreach lib,$(1),$(if $(findstring SLVT,$(lib)),,$(lib)))

# partition views: the hardened ones once they exist, else placeholders of the planned sizes
PARTITIONS := wgs_bank wgs_dispatch
view_file = $(firstword $(wildcard build/$(1)/views/$(1)$(2)) $(TOP_BUILD)/placeholder/$(1)$(2))
TOP_VIEW_FILES = $(foreach p,$(PARTITIONS),$(foreach suffix,.lef _ss.lib _ff.lib,$(call view_file,$(p),$(suffix))))

top_env = env TOP_BUILD=$(TOP_BUILD) TOP_VIEWS=$(TOP_VIEWS) THREADS=$(TOP_THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOKS=$(PNR_HOOKS) \
	TOP_SS_LIBS="$(call no_slvt,$(SS_LIBS))" TOP_FF_LIBS="$(call no_slvt,$(FF_LIBS))"
top_stage = $(STAGE) $(TOP_BUILD) $(2) $(1) \
	"flow/top/load.tcl flow/top/$(2).tcl $(3) constraints/wgs_top_func.sdc $(PNR_HOOKS)" \
	$(top_env) $(PNR_RUN) flow/top/$(2).tcl

.PHONY: views-wgs_top synth-wgs_top place-wgs_top clean-wgs_top

views-wgs_top:
	@mkdir -p $(TOP_VIEWS)
	@tclsh flow/top/placeholder_views.tcl $(TOP_BUILD)/placeholder
	@for file in $(TOP_VIEW_FILES); do cmp -s $$file $(TOP_VIEWS)/$$(basename $$file) || cp $$file $(TOP_VIEWS)/; done
	@echo "wgs_top views: $(TOP_VIEW_FILES)"

synth-wgs_top: views-wgs_top
	@$(STAGE) $(TOP_BUILD) synth - \
		"tools/synth_top.tcl constraints/wgs_top_func.sdc $(wgs_top_FILES) $(call rtl_sources,$(wgs_top_FILES)) $(TOP_VIEWS)/wgs_bank_ss.lib $(TOP_VIEWS)/wgs_dispatch_ss.lib" \
		$(top_env) SYNTH_LIBS="$(call no_slvt,$(SS_LIBS))" \
		VIEW_LIBS="$(TOP_VIEWS)/wgs_bank_ss.lib $(TOP_VIEWS)/wgs_dispatch_ss.lib" \
		$(SYNTH) tools/synth_top.tcl $(wgs_top_FILES) constraints/wgs_top_func.sdc $(TOP_BUILD) $(TOP_THREADS)
	@grep -E '^(cells|registers|area|worst slack) ' $(TOP_BUILD)/logs/synth.log | sed 's/^/wgs_top synthesized /'

place-wgs_top: synth-wgs_top
	@$(call top_stage,synth,floorplan,flow/top/scan.tcl $(addprefix $(TOP_VIEWS)/,$(notdir $(TOP_VIEW_FILES))))
	@$(call top_stage,floorplan,pins,)
	@$(call top_stage,pins,pdn,)
	@$(call top_stage,pdn,place,flow/top/scan.tcl)
	@$(STAGE) $(TOP_BUILD) picture place "flow/top/picture.tcl" \
		$(top_env) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/place.def \
		PICTURE_PNG=$(TOP_BUILD)/reports/place.png openroad -exit flow/top/picture.tcl
	@cat $(TOP_BUILD)/reports/place_timing.txt

clean-wgs_top:
	rm -rf $(TOP_BUILD)
