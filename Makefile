# Elbe-MTT implementation flow

LEVEL ?= mtt_slice
THREADS := 8
OUT := build/$(LEVEL)

# speed grade by its core clock period (ps)
GRADE ?= 950
export GRADE
PERIOD_950 := 1052
PERIOD_850 := 1176
export CORE_PERIOD_PS := $(PERIOD_$(GRADE))
CONFIG_950 := _950
CONFIG_850 :=
CONFIG := signoff/$(LEVEL)$(CONFIG_$(GRADE)).toml
ifeq ($(CORE_PERIOD_PS),)
$(error GRADE $(GRADE) has no period)
endif

export LEVEL
export FLOW_OUT := $(OUT)
export PYTHONPATH := $(CURDIR)/flow
export QT_QPA_PLATFORM := offscreen

YOSYS := yosys -c
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
ODBPY := openroad -no_init -no_splash -threads $(THREADS) -python -exit
SIGNOFF := signoff

# Stages depend on content stamps, which are rewritten only when a file's
# content changes, so a new date alone redoes nothing. Each make writes its
# new stamp under a name of its own first, since two makes may run side by
# side.
STAMPS := build/stamps
stamp = $(patsubst %,$(STAMPS)/%.md5,$(1))

# The period reaches the stages through the environment, so it is also
# kept in a file that joins every stage's stamps.
PERIOD_FILE := build/core_period_ps
$(shell mkdir -p build && { echo $(CORE_PERIOD_PS) | cmp -s - $(PERIOD_FILE) || echo $(CORE_PERIOD_PS) > $(PERIOD_FILE); })
FLOW := $(call stamp,flow/platform.tcl flow/setup.tcl flow/settings/$(LEVEL).tcl $(PERIOD_FILE))
RTL_mtt_slice := $(call stamp,$(wildcard rtl/mtt_pkg.sv rtl/clock_gate.sv rtl/mtt_bucket_ram.sv rtl/mtt_meta_ram.sv rtl/slice_*.sv rtl/mtt_slice.sv))
RTL_elbe_mtt := $(call stamp,$(wildcard rtl/*.sv))
TIMING := $(call stamp,flow/load_timing.tcl $(wildcard constraints/$(LEVEL).*.sdc))
PYTHON := $(call stamp,flow/settings.py)
REPORT := $(call stamp,flow/stage_report.tcl flow/clock_report.tcl)

# floorplan scripts by level
SLICE_VIEWS := build/mtt_slice/views
FLOORPLAN_mtt_slice := flow/floorplan.tcl
FLOORPLAN_elbe_mtt := flow/floorplan_spine.tcl
MACROS_mtt_slice := flow/place_macros.py
MACROS_elbe_mtt := flow/place_spine.py
BUMPS_elbe_mtt := $(call stamp,flow/bumps/elbe_mtt.bumps)
# pin stage of each level, the top's with its channel repeaters
PINS_mtt_slice := 2_4_pins
PINS_elbe_mtt := 2_4_repeaters
# port clocks of the top
CTS_elbe_mtt := $(call stamp,flow/port_clocks.tcl)

# The top places, builds its tree and routes against the slice's early
# views, so that its routing runs beside the slice's own. They are the
# abstract of the pin-placed floorplan, which closes M1 to M6 over the
# whole outline either way, and the Liberty of the clock-tree database on
# placement parasitics. The top's ECO and final timing read the routed
# slice's views.
SLICE_EARLY_VIEWS := build/mtt_slice/views_early
SLICE_EARLY_LIBS := $(foreach corner,SS TT FF,$(SLICE_EARLY_VIEWS)/mtt_slice_$(corner).lib $(SLICE_EARLY_VIEWS)/min/mtt_slice_$(corner).lib)
SLICE_LIBS := $(foreach corner,SS TT FF,$(SLICE_VIEWS)/mtt_slice_$(corner).lib $(SLICE_VIEWS)/min/mtt_slice_$(corner).lib)
LEF_elbe_mtt := $(call stamp,$(SLICE_EARLY_VIEWS)/mtt_slice.lef)
EARLY_LIBS_elbe_mtt := $(call stamp,$(SLICE_EARLY_LIBS))
LIBS_elbe_mtt := $(call stamp,$(SLICE_LIBS))
EARLY_ENV_elbe_mtt := env BLOCK_VIEWS=$(SLICE_EARLY_VIEWS)
GDS_elbe_mtt := build/mtt_slice/6_final.gds

# step with its log in OUT/logs
define step
	@mkdir -p $(OUT)/logs
	@start=$$(date +%s); \
	if $(2) > $(OUT)/logs/$(1).log 2>&1; then \
	  echo "$(LEVEL) $(1): $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(OUT)/logs/$(1).log; exit 1; \
	fi
endef

.PHONY: synth floorplan global-place place cts route eco final views ir ir-static bumps early check clean-level
.PHONY: slice-synth slice-floorplan slice-global-place slice-place slice-cts slice-route slice-final slice-views slice-early-views slice-ir-static slice-early slice-check
.PHONY: top-synth top-floorplan top-global-place top-place top-cts top-route top-final top-ir top-ir-static top-bumps top-early top-early-placed top-check
.PHONY: ci ci-flow readme-picture signoff FORCE

# levels
slice-synth slice-floorplan slice-global-place slice-place slice-cts slice-route slice-final slice-views slice-early-views slice-ir-static slice-early slice-check:
	$(MAKE) LEVEL=mtt_slice $(patsubst slice-%,%,$@)

top-synth:
	$(MAKE) LEVEL=elbe_mtt synth

# top stages on the slice views
top-floorplan top-global-place top-place top-cts top-route: slice-early-views
	$(MAKE) LEVEL=elbe_mtt $(patsubst top-%,%,$@)

top-final top-ir top-check: slice-views
	$(MAKE) LEVEL=elbe_mtt $(patsubst top-%,%,$@)

# top IR with the slice's drop
top-ir-static: slice-ir-static
	$(MAKE) LEVEL=elbe_mtt ir-static

# bump map after a die change
top-bumps: slice-early-views
	$(MAKE) LEVEL=elbe_mtt bumps

# top early run on its netlist
top-early:
	$(MAKE) LEVEL=elbe_mtt early EARLY_DB=build/elbe_mtt/1_synth.v

top-early-placed: top-place
	$(MAKE) LEVEL=elbe_mtt early EARLY_DB=build/elbe_mtt/3_place.odb \
	  EARLY_VARS="-D slice_lef=$(SLICE_EARLY_VIEWS)/mtt_slice.lef -D slice_lib_slow=$(SLICE_EARLY_VIEWS)/mtt_slice_SS.lib \
	  -D slice_lib_typical=$(SLICE_EARLY_VIEWS)/mtt_slice_TT.lib -D slice_lib_fast=$(SLICE_EARLY_VIEWS)/mtt_slice_FF.lib"

# all CI checks
ci:
	bash scripts/run_ci.sh

# flow share of CI
ci-flow: slice-global-place
	$(MAKE) slice-early
	$(MAKE) slice-check
	$(MAKE) top-early

# full build and sign-off
signoff:
	bash scripts/signoff_all.sh

# README picture of the routed top
readme-picture: top-final
	mkdir -p doc/images
	env DATABASE=build/elbe_mtt/6_final.odb IMAGE=doc/images/elbe_mtt_final.png IMAGE_HEIGHT=400 \
	  LEVEL=elbe_mtt $(OPENROAD) flow/image.tcl

# stages
synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb $(OUT)/2_floorplan.png
global-place: floorplan $(OUT)/3_2_scan_chains.odb $(OUT)/3_1_global_place.png
place: global-place $(OUT)/3_place.odb $(OUT)/3_3_repair.png $(OUT)/3_place.png
cts: place $(OUT)/4_cts.odb $(OUT)/4_cts.png
route: cts $(OUT)/5_2_route.odb $(OUT)/5_1_global_route.png $(OUT)/5_2_route.png
eco: route $(OUT)/5_6_eco.odb $(OUT)/5_6_eco.png
final: eco $(OUT)/6_final.gds $(OUT)/6_final.png $(OUT)/6_final_units.png

# synthesis
$(OUT)/1_synth.v: $(call stamp,flow/synth.tcl) $(FLOW) $(RTL_$(LEVEL))
	$(call step,1_synth,$(YOSYS) flow/synth.tcl)

# floorplan
$(OUT)/2_1_floorplan.odb: $(OUT)/1_synth.v $(call stamp,$(FLOORPLAN_$(LEVEL))) $(FLOW) $(LEF_$(LEVEL))
	$(call step,2_1_floorplan,$(EARLY_ENV_$(LEVEL)) $(OPENROAD) $(FLOORPLAN_$(LEVEL)))

$(OUT)/2_2_macros.odb: $(OUT)/2_1_floorplan.odb $(call stamp,$(MACROS_$(LEVEL))) $(PYTHON) $(FLOW)
	$(call step,2_2_macros,$(ODBPY) $(MACROS_$(LEVEL)) $< $@)

$(OUT)/2_3_grid.odb: $(OUT)/2_2_macros.odb $(call stamp,flow/power_grid.tcl flow/bump_map.tcl) $(FLOW) $(BUMPS_$(LEVEL))
	$(call step,2_3_grid,$(OPENROAD) flow/power_grid.tcl)

$(OUT)/2_4_pins.odb: $(OUT)/2_3_grid.odb $(call stamp,flow/place_pins.py) $(PYTHON) $(FLOW)
	$(call step,2_4_pins,$(ODBPY) flow/place_pins.py $< $@)

# planned repeaters in the top's channel island
$(OUT)/2_4_repeaters.odb: $(OUT)/2_4_pins.odb $(call stamp,flow/channel_repeaters.py) $(PYTHON) $(FLOW)
	$(call step,2_4_repeaters,$(ODBPY) flow/channel_repeaters.py $< $@)

$(OUT)/2_floorplan.odb: $(OUT)/$(PINS_$(LEVEL)).odb $(call stamp,flow/scan_swap.py) $(PYTHON) $(FLOW)
	$(call step,2_5_scan_swap,$(ODBPY) flow/scan_swap.py $< $(OUT)/synchronisers.txt $@)

# placement
$(OUT)/3_1_global_place.odb: $(OUT)/2_floorplan.odb $(call stamp,flow/global_place.tcl) $(FLOW) $(TIMING) | $(EARLY_LIBS_$(LEVEL))
	$(call step,3_1_global_place,$(EARLY_ENV_$(LEVEL)) $(OPENROAD) flow/global_place.tcl)

# spare cell clusters, their flops ahead of scan stitching
$(OUT)/3_1_spares.odb: $(OUT)/3_1_global_place.odb $(call stamp,flow/spares.py flow/netlist.py) $(PYTHON) $(FLOW)
	$(call step,3_1_spares,$(ODBPY) flow/spares.py $< $@)

$(OUT)/3_2_scan_chains.odb: $(OUT)/3_1_spares.odb $(call stamp,flow/scan_stitch.py flow/netlist.py) $(PYTHON) $(FLOW)
	$(call step,3_2_scan_chains,$(ODBPY) flow/scan_stitch.py $< $@)

$(OUT)/3_3_repair.odb: $(OUT)/3_2_scan_chains.odb $(call stamp,flow/repair.tcl) $(FLOW) $(TIMING) | $(EARLY_LIBS_$(LEVEL))
	$(call step,3_3_repair,$(EARLY_ENV_$(LEVEL)) $(OPENROAD) flow/repair.tcl)

$(OUT)/3_place.odb: $(OUT)/3_3_repair.odb $(call stamp,flow/detail_place.tcl) $(FLOW) $(TIMING) | $(EARLY_LIBS_$(LEVEL))
	$(call step,3_4_detail_place,$(EARLY_ENV_$(LEVEL)) $(OPENROAD) flow/detail_place.tcl)

# clock tree and its repairs
$(OUT)/4_1_tree.odb: $(OUT)/3_place.odb $(call stamp,flow/clock_tree.tcl) $(CTS_$(LEVEL)) $(FLOW) $(TIMING) $(REPORT) $(EARLY_LIBS_$(LEVEL))
	$(call step,4_1_tree,$(EARLY_ENV_$(LEVEL)) $(OPENROAD) flow/clock_tree.tcl)

$(OUT)/4_cts.odb: $(OUT)/4_1_tree.odb $(call stamp,flow/clock_repair.tcl) $(FLOW) $(TIMING) $(REPORT) $(EARLY_LIBS_$(LEVEL))
	$(call step,4_2_repair,$(EARLY_ENV_$(LEVEL)) $(OPENROAD) flow/clock_repair.tcl)

# routing
$(OUT)/5_1_global_route.odb: $(OUT)/4_cts.odb $(call stamp,flow/global_route.tcl) $(FLOW) $(TIMING) $(REPORT) $(EARLY_LIBS_$(LEVEL))
	$(call step,5_1_global_route,$(EARLY_ENV_$(LEVEL)) $(OPENROAD) flow/global_route.tcl)

$(OUT)/5_2_route.odb: $(OUT)/5_1_global_route.odb $(call stamp,flow/detail_route.tcl) $(FLOW)
	$(call step,5_2_detail_route,$(OPENROAD) flow/detail_route.tcl)

# ECO, first round
$(OUT)/reports/5_3_eco_before.spef: $(OUT)/5_2_route.odb $(call stamp,flow/extract.tcl) $(FLOW)
	$(call step,5_3_extract,env DATABASE=$< SPEF=$@ $(OPENROAD) flow/extract.tcl)

$(OUT)/5_3_eco.odb: $(OUT)/5_2_route.odb $(OUT)/reports/5_3_eco_before.spef $(call stamp,flow/eco.tcl flow/route_incremental.tcl flow/route_fresh.tcl) $(FLOW) $(TIMING) $(LIBS_$(LEVEL))
	$(call step,5_3_eco,env ECO_INPUT=$< ECO_SPEF=$(word 2,$^) ECO_OUTPUT=$@ ECO_SLEW_MARGIN=10 $(OPENROAD) flow/eco.tcl)

# A second round runs on a fresh extraction, since the first round's
# routing moves its neighbours' coupling, which took two port paths of an
# earlier top from +9.3 and +26.9 ps of hold to misses. With nothing to
# mend, it writes the database unchanged.
$(OUT)/reports/5_4_eco_before.spef: $(OUT)/5_3_eco.odb $(call stamp,flow/extract.tcl) $(FLOW)
	$(call step,5_4_extract,env DATABASE=$< SPEF=$@ $(OPENROAD) flow/extract.tcl)

$(OUT)/5_4_eco.odb: $(OUT)/5_3_eco.odb $(OUT)/reports/5_4_eco_before.spef $(call stamp,flow/eco.tcl flow/route_incremental.tcl flow/route_fresh.tcl) $(FLOW) $(TIMING) $(LIBS_$(LEVEL))
	$(call step,5_4_eco,env ECO_INPUT=$< ECO_SPEF=$(word 2,$^) ECO_OUTPUT=$@ ECO_SLEW_MARGIN=0 $(OPENROAD) flow/eco.tcl)

# A third round, since the second round's routing also moves untouched
# nets: in the run of 53b97b4 it shortened the wire of the top's input
# req_vpn[5] (20.7 to 16.8 fF), and that port's hold went from -0.5 to
# -14.6 ps at SS after the round.
$(OUT)/reports/5_5_eco_before.spef: $(OUT)/5_4_eco.odb $(call stamp,flow/extract.tcl) $(FLOW)
	$(call step,5_5_extract,env DATABASE=$< SPEF=$@ $(OPENROAD) flow/extract.tcl)

$(OUT)/5_5_eco.odb: $(OUT)/5_4_eco.odb $(OUT)/reports/5_5_eco_before.spef $(call stamp,flow/eco.tcl flow/route_incremental.tcl flow/route_fresh.tcl) $(FLOW) $(TIMING) $(LIBS_$(LEVEL))
	$(call step,5_5_eco,env ECO_INPUT=$< ECO_SPEF=$(word 2,$^) ECO_OUTPUT=$@ ECO_SLEW_MARGIN=0 $(OPENROAD) flow/eco.tcl)

# A fourth round, since the third round's hold buffers and routing took
# the top's port path req_region[4] to u_lookup_input.u_skid.data_out[36]
# to -1.0 ps of hold at SS at sign-off in the run of 285c797, with no
# round after it to see it.
$(OUT)/reports/5_6_eco_before.spef: $(OUT)/5_5_eco.odb $(call stamp,flow/extract.tcl) $(FLOW)
	$(call step,5_6_extract,env DATABASE=$< SPEF=$@ $(OPENROAD) flow/extract.tcl)

$(OUT)/5_6_eco.odb: $(OUT)/5_5_eco.odb $(OUT)/reports/5_6_eco_before.spef $(call stamp,flow/eco.tcl flow/route_incremental.tcl flow/route_fresh.tcl) $(FLOW) $(TIMING) $(LIBS_$(LEVEL))
	$(call step,5_6_eco,env ECO_INPUT=$< ECO_SPEF=$(word 2,$^) ECO_OUTPUT=$@ ECO_SLEW_MARGIN=0 $(OPENROAD) flow/eco.tcl)

# final views and stream
$(OUT)/6_final.odb: $(OUT)/5_6_eco.odb $(call stamp,flow/final.tcl) $(FLOW) $(TIMING) $(REPORT) $(LIBS_$(LEVEL))
	$(call step,6_final,env FINAL_INPUT=$< $(OPENROAD) flow/final.tcl)

$(OUT)/6_final.gds: $(OUT)/6_final.odb $(call stamp,flow/gds.py) $(GDS_$(LEVEL))
	$(call step,6_gds,$(PYTHON_EXE) flow/gds.py $(OUT)/6_final_stream.txt $(LEVEL) $@)

# pictures
$(OUT)/%.png: $(OUT)/%.odb $(call stamp,flow/image.tcl)
	$(call step,$*_image,env DATABASE=$< IMAGE=$@ $(OPENROAD) flow/image.tcl)

# placement pictures, registers by unit and SLVT cells marked
$(OUT)/%_units.png: $(OUT)/%.odb $(call stamp,flow/image_place.tcl)
	$(call step,$*_units_image,env DATABASE=$< IMAGE=$@ $(OPENROAD) flow/image_place.tcl)

# views for the parent level: at each corner the Liberty view and its min
# view (flow/min_view.py), written in one session
views: $(OUT)/views/$(LEVEL).lef $(foreach corner,SS TT FF,$(OUT)/views/$(LEVEL)_$(corner).lib $(OUT)/views/min/$(LEVEL)_$(corner).lib)
early-views: $(OUT)/views_early/$(LEVEL).lef $(foreach corner,SS TT FF,$(OUT)/views_early/$(LEVEL)_$(corner).lib $(OUT)/views_early/min/$(LEVEL)_$(corner).lib)
MODEL := $(call stamp,flow/timing_model.tcl flow/min_view.py)

$(OUT)/views/$(LEVEL).lef: $(OUT)/6_final.odb $(call stamp,flow/abstract.tcl) $(FLOW)
	$(call step,views_lef,env DATABASE=$< VIEW_DIR=$(@D) $(OPENROAD) flow/abstract.tcl)

$(OUT)/views/$(LEVEL)_%.lib $(OUT)/views/min/$(LEVEL)_%.lib: $(OUT)/6_final.odb $(MODEL) $(FLOW) $(TIMING)
	$(call step,views_$*,env DATABASE=$< CORNER=$* VIEW_DIR=$(OUT)/views MIN_VIEW_DIR=$(OUT)/views/min PARASITICS=$(OUT)/6_final.spef $(OPENROAD) flow/timing_model.tcl)

$(OUT)/views_early/$(LEVEL).lef: $(OUT)/2_floorplan.odb $(call stamp,flow/abstract.tcl) $(FLOW)
	$(call step,views_early_lef,env DATABASE=$< VIEW_DIR=$(@D) $(OPENROAD) flow/abstract.tcl)

$(OUT)/views_early/$(LEVEL)_%.lib $(OUT)/views_early/min/$(LEVEL)_%.lib: $(OUT)/4_cts.odb $(MODEL) $(FLOW) $(TIMING)
	$(call step,views_early_$*,env DATABASE=$< CORNER=$* VIEW_DIR=$(OUT)/views_early MIN_VIEW_DIR=$(OUT)/views_early/min PARASITICS=placement $(OPENROAD) flow/timing_model.tcl)

# floorplan IR drop
ir: $(OUT)/2_floorplan.odb
	$(call step,ir_floorplan,$(ODBPY) scripts/floorplan_ir.py $<)
	@cat $(OUT)/reports/ir_floorplan.txt

# final static IR drop
ir-static: $(OUT)/6_final.odb
	$(ODBPY) scripts/ir_static.py $< build/signoff/$(LEVEL)/power/instances.tsv

bumps: $(OUT)/2_1_floorplan.odb
	$(ODBPY) flow/bumps/make_bump_map.py $<

# early run and floorplan check inputs
EARLY_DB ?= $(OUT)/3_2_scan_chains.odb
CHECK_DB ?= $(OUT)/3_place.odb

early: $(EARLY_DB)
	$(SIGNOFF) run $(CONFIG) --early $(EARLY_DB) $(EARLY_VARS) --out build/signoff/$(LEVEL).early

check: $(CHECK_DB)
	$(ODBPY) scripts/check_floorplan.py $(CHECK_DB)

clean-level:
	rm -rf $(OUT)

# content stamps
$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; md5sum $< > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

FORCE:

# hand-off views
HANDOFF_BUILD ?= build
HANDOFF_OUT ?= build/handoff
HANDOFF_JOBS ?= 2
# The views are judged by the grade's sign-off runs.
HANDOFF_FOLDERS ?= --signoff-folder mtt_slice=mtt_slice_950 --signoff-folder elbe_mtt=elbe_mtt_950
# constraints for each grade of the layout
HANDOFF_GRADES := $(foreach grade,950 850,--grade $(grade)=$(PERIOD_$(grade)))
HANDOFF_ARGS = --build $(HANDOFF_BUILD) --out $(HANDOFF_OUT) --jobs $(HANDOFF_JOBS) $(HANDOFF_GRADES)
.PHONY: handoff handoff-refusals
handoff:
	$(PYTHON_EXE) scripts/handoff.py $(HANDOFF_ARGS) $(HANDOFF_FOLDERS)

# The constraints' read-back must refuse the committed SDC, which takes its
# period from the environment, and the 850 MHz file read as the 950 MHz
# grade's. It reads the views of a finished make handoff.
handoff-refusals:
	! $(PYTHON_EXE) scripts/handoff.py $(HANDOFF_ARGS) --read-sdc mtt_slice.func.950=constraints/mtt_slice.func.sdc
	! $(PYTHON_EXE) scripts/handoff.py $(HANDOFF_ARGS) --read-sdc mtt_slice.func.950=$(HANDOFF_OUT)/mtt_slice/mtt_slice.func.850.sdc
