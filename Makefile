# ----------------------------------------------------------------------------
# Makefile -- rift_tcon implementation flow
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.DELETE_ON_ERROR:

# Every stage runs at the thread count that the release is built at, since
# placement and routing give other results at another count.
THREADS      := 8
FLOW_DIR     ?= build/flow
RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))

export THREADS FLOW_DIR RTL_FILES
export FLOW_SRC := flow
export TMPDIR   := /tmp

OPENROAD     := openroad -no_init -no_splash -exit
STAGE_DEPS   := flow/common.tcl constraints/func.sdc constraints/shift.sdc constraints/clocks.sdc constraints/ports.sdc
STAMP_DIR    := $(FLOW_DIR)/stamps

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A fresh checkout gives every source a new date, while build/ may be kept
# from an earlier session. Each stage therefore depends on a stamp whose
# date changes only when the content of its sources changes.
define content_stamp
$(STAMP_DIR)/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,1_synth,flow/synth.tcl flow/abc_delay.script $(RTL_FILES)))
$(eval $(call content_stamp,2_scan,flow/scan.tcl flow/common.tcl))
$(eval $(call content_stamp,3_floorplan,flow/floorplan.tcl flow/outline.tcl flow/pads.txt $(STAGE_DEPS)))
$(eval $(call content_stamp,4_macros,flow/macros.tcl flow/outline.tcl $(STAGE_DEPS)))
$(eval $(call content_stamp,5_grid,flow/grid.tcl flow/outline.tcl $(STAGE_DEPS)))
$(eval $(call content_stamp,6_global_place,flow/global_place.tcl flow/spares.tcl flow/spare_cells.tcl $(STAGE_DEPS)))
$(eval $(call content_stamp,7_scan_chains,flow/scan_chains.tcl $(STAGE_DEPS)))
$(eval $(call content_stamp,8_resize,flow/resize.tcl $(STAGE_DEPS)))
$(eval $(call content_stamp,9_detail_place,flow/detail_place.tcl $(STAGE_DEPS)))
$(eval $(call content_stamp,10_cts,flow/cts.tcl flow/clock_tools.tcl flow/panel_skew.tcl constraints/func.sdc $(STAGE_DEPS)))
$(eval $(call content_stamp,11_route,flow/route.tcl flow/route_tools.tcl flow/clock_tools.tcl flow/panel_skew.tcl constraints/func.sdc $(STAGE_DEPS)))
$(eval $(call content_stamp,11_post_route,flow/post_route.tcl flow/extract.tcl flow/route_tools.tcl flow/clock_tools.tcl flow/panel_skew.tcl constraints/func.sdc $(STAGE_DEPS)))
$(eval $(call content_stamp,11_eco,flow/eco.tcl flow/extract.tcl flow/route_tools.tcl flow/clock_tools.tcl flow/panel_skew.tcl constraints/func.sdc $(STAGE_DEPS)))
$(eval $(call content_stamp,12_gds,flow/gds.py flow/fill.py flow/check_gds_corner.py flow/outline.tcl))
$(eval $(call content_stamp,placed,flow/report_timing.tcl constraints/func.sdc constraints/shift.sdc $(STAGE_DEPS)))
$(eval $(call content_stamp,check_floorplan,flow/check_floorplan.tcl flow/outline.tcl))

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

.PHONY: synth scan floorplan macros grid place chains resize detail cts route post-route eco gds image gds-image placed check-floorplan flow-ci clean-flow

synth:     $(FLOW_DIR)/1_synth.v
scan:      $(FLOW_DIR)/2_scan.odb
floorplan: $(FLOW_DIR)/3_floorplan.odb
macros:    $(FLOW_DIR)/4_macros.odb
grid:      $(FLOW_DIR)/5_grid.odb
place:     $(FLOW_DIR)/6_global_place.odb
chains:    $(FLOW_DIR)/7_scan_chains.odb
resize:    $(FLOW_DIR)/8_resize.odb
detail:    $(FLOW_DIR)/9_detail_place.odb
cts:       $(FLOW_DIR)/10_cts.odb
route:     $(FLOW_DIR)/11_route.odb
post-route: $(FLOW_DIR)/11_post_route.odb
eco:       $(FLOW_DIR)/final.odb
gds:       $(FLOW_DIR)/final.gds
image:     $(FLOW_DIR)/final.png
gds-image: $(FLOW_DIR)/final_gds.png $(FLOW_DIR)/final_gds_column.png

$(FLOW_DIR)/1_synth.v: $(STAMP_DIR)/1_synth.sum
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	yosys -c flow/synth.tcl > $(FLOW_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/1_synth.log; exit 1)
	@grep -m1 " cells$$" $(FLOW_DIR)/reports/synth_stat.txt

$(FLOW_DIR)/2_scan.odb: $(STAMP_DIR)/2_scan.sum $(FLOW_DIR)/1_synth.v
	$(OPENROAD) flow/scan.tcl > $(FLOW_DIR)/logs/2_scan.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/2_scan.log; exit 1)

$(FLOW_DIR)/3_floorplan.odb: $(STAMP_DIR)/3_floorplan.sum $(FLOW_DIR)/2_scan.odb
	$(OPENROAD) flow/floorplan.tcl > $(FLOW_DIR)/logs/3_floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/3_floorplan.log; exit 1)

$(FLOW_DIR)/4_macros.odb: $(STAMP_DIR)/4_macros.sum $(FLOW_DIR)/3_floorplan.odb
	$(OPENROAD) flow/macros.tcl > $(FLOW_DIR)/logs/4_macros.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/4_macros.log; exit 1)

$(FLOW_DIR)/5_grid.odb: $(STAMP_DIR)/5_grid.sum $(FLOW_DIR)/4_macros.odb
	$(OPENROAD) flow/grid.tcl > $(FLOW_DIR)/logs/5_grid.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/5_grid.log; exit 1)

$(FLOW_DIR)/6_global_place.odb: $(STAMP_DIR)/6_global_place.sum $(FLOW_DIR)/5_grid.odb
	$(OPENROAD) flow/global_place.tcl > $(FLOW_DIR)/logs/6_global_place.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/6_global_place.log; exit 1)

$(FLOW_DIR)/7_scan_chains.odb: $(STAMP_DIR)/7_scan_chains.sum $(FLOW_DIR)/6_global_place.odb
	$(OPENROAD) flow/scan_chains.tcl > $(FLOW_DIR)/logs/7_scan_chains.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/7_scan_chains.log; exit 1)

$(FLOW_DIR)/8_resize.odb: $(STAMP_DIR)/8_resize.sum $(FLOW_DIR)/7_scan_chains.odb
	$(OPENROAD) flow/resize.tcl > $(FLOW_DIR)/logs/8_resize.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/8_resize.log; exit 1)

$(FLOW_DIR)/9_detail_place.odb: $(STAMP_DIR)/9_detail_place.sum $(FLOW_DIR)/8_resize.odb
	$(OPENROAD) flow/detail_place.tcl > $(FLOW_DIR)/logs/9_detail_place.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/9_detail_place.log; exit 1)

$(FLOW_DIR)/10_cts.odb: $(STAMP_DIR)/10_cts.sum $(FLOW_DIR)/9_detail_place.odb
	$(OPENROAD) flow/cts.tcl > $(FLOW_DIR)/logs/10_cts.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/10_cts.log; exit 1)
	@grep "^cts: \(func\|shift\)_" $(FLOW_DIR)/logs/10_cts.log

$(FLOW_DIR)/11_route.odb: $(STAMP_DIR)/11_route.sum $(FLOW_DIR)/10_cts.odb
	$(OPENROAD) flow/route.tcl > $(FLOW_DIR)/logs/11_route.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/11_route.log; exit 1)
	@grep "^11_route: " $(FLOW_DIR)/logs/11_route.log

$(FLOW_DIR)/11_post_route.odb: $(STAMP_DIR)/11_post_route.sum $(FLOW_DIR)/11_route.odb
	$(OPENROAD) flow/post_route.tcl > $(FLOW_DIR)/logs/11_post_route.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/11_post_route.log; exit 1)
	@grep "^11_post_route: " $(FLOW_DIR)/logs/11_post_route.log

# The ECO stage repairs what the post-route reroute left on the routed
# database, and writes final.odb, its DEF and an extracted SPEF of the
# flow's own.
$(FLOW_DIR)/final.odb: $(STAMP_DIR)/11_eco.sum $(FLOW_DIR)/11_post_route.odb
	$(OPENROAD) flow/eco.tcl > $(FLOW_DIR)/logs/11_eco.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/11_eco.log; exit 1)
	@grep "^eco: \|^11_eco: " $(FLOW_DIR)/logs/11_eco.log

# The ECO stage writes the DEF beside the database. A rule without a recipe
# does not make make read the DEF's date again once the database is remade,
# so whatever reads the DEF depends on the database as well.
$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.odb

# ----------------------------------------------------------------------------
# GDS, seal ring and fill
# ----------------------------------------------------------------------------

KIT_SCRIPTS  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT  := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

# The seal ring takes the die size from the DEF. The kit's filler places the
# metal fill only, because its Activ and GatPoly fill runs for hours on a die
# of this size. fill.py adds those in tiles, clears every layer below
# TopMetal1 out of the reserved corner and tops up the metal density in the
# windows around it.
# The same steps stream the GDS of an ECO's database in its own folder.
define gds_steps
	@mkdir -p $(1)/logs
	klayout -zz -r flow/gds.py -rd in_def=$(1)/final.def -rd out_gds=$(1)/12_streamed.gds \
	    -rd top=rift_tcon > $(1)/logs/12_gds.log 2>&1 || (tail -20 $(1)/logs/12_gds.log; exit 1)
	side=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit}' $(1)/final.def); \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$side -rd height=$$side \
	    -rd input=$(1)/12_streamed.gds -rd output=$(1)/12_sealed.gds >> $(1)/logs/12_gds.log 2>&1 \
	    || (tail -20 $(1)/logs/12_gds.log; exit 1)
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(abspath $(1)/12_metal_fill.gds) -rd no_activ \
	    $(1)/12_sealed.gds >> $(1)/logs/12_gds.log 2>&1 || (tail -20 $(1)/logs/12_gds.log; exit 1)
	$(KIT_KLAYOUT) -r flow/fill.py -rd input=$(1)/12_metal_fill.gds -rd output=$(abspath $(1)/final.gds) \
	    -rd def_file=$(1)/final.def -rd threads=$(THREADS) >> $(1)/logs/12_gds.log 2>&1 \
	    || (tail -20 $(1)/logs/12_gds.log; exit 1)
	@test -s $(1)/final.gds
	$(PYTHON_EXE) flow/gds_sum.py $(1)/final.gds
endef

$(FLOW_DIR)/final.gds: $(STAMP_DIR)/12_gds.sum $(FLOW_DIR)/final.def $(FLOW_DIR)/final.odb
	$(call gds_steps,$(FLOW_DIR))

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(FLOW_DIR)/final.def $@

# Pictures drawn from the final GDS: the whole die, and the lowest SRAM pair
# of the west column with its pin channel.
$(FLOW_DIR)/final_gds.png: $(FLOW_DIR)/final.gds flow/gds_image.py
	$(PYTHON_EXE) flow/gds_image.py die $< $@ 900

$(FLOW_DIR)/final_gds_column.png: $(FLOW_DIR)/final.gds flow/gds_image.py
	$(PYTHON_EXE) flow/gds_image.py column $< $@ 1200

# ----------------------------------------------------------------------------
# Metal-only ECO: the trial change
# ----------------------------------------------------------------------------

# The ECO's RTL is a patched copy of rtl/ in its own folder, synthesized as
# the release is. Its cones are mapped onto the spare gates and wired into
# the routed database, on which only the changed nets are routed again.
# Routes depend on the thread count, so the stage runs at a fixed one.
ECO_DIR      ?= build/eco/trial
ECO_START    ?= $(FLOW_DIR)/final.odb
ECO_SOURCE   := eco/trial
ECO_THREADS  := 4

$(eval $(call content_stamp,eco_rtl,$(ECO_SOURCE)/rtl.patch design.json $(RTL_FILES)))
$(eval $(call content_stamp,eco_cone,$(ECO_SOURCE)/points.txt flow/eco_cone.tcl flow/eco_map.tcl flow/spare_cells.tcl))
$(eval $(call content_stamp,eco_metal,flow/eco_metal.tcl flow/extract.tcl flow/route_tools.tcl flow/clock_tools.tcl $(STAGE_DEPS)))

.PHONY: eco-trial eco-trial-gds

$(ECO_DIR)/design.json: $(STAMP_DIR)/eco_rtl.sum
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	cp -r rtl $(ECO_DIR)/rtl
	patch -p1 -d $(ECO_DIR) < $(ECO_SOURCE)/rtl.patch
	sed 's|"rtl/|"$(ECO_DIR)/rtl/|' design.json > $@

$(ECO_DIR)/1_synth.v: $(STAMP_DIR)/1_synth.sum $(ECO_DIR)/design.json
	FLOW_DIR=$(ECO_DIR) RTL_FILES="$$(ls $(ECO_DIR)/rtl/*.sv | sort | tr '\n' ' ')" yosys -c flow/synth.tcl \
	    > $(ECO_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(ECO_DIR)/logs/1_synth.log; exit 1)
	@grep -m1 " cells$$" $(ECO_DIR)/reports/synth_stat.txt

$(ECO_DIR)/eco_cone_mapped.v: $(STAMP_DIR)/eco_cone.sum $(ECO_DIR)/1_synth.v
	FLOW_DIR=$(ECO_DIR) ECO_POINTS=$(ECO_SOURCE)/points.txt $(OPENROAD) flow/eco_cone.tcl \
	    > $(ECO_DIR)/logs/eco_cone.log 2>&1 || (tail -20 $(ECO_DIR)/logs/eco_cone.log; exit 1)
	@grep "^eco_cone: " $(ECO_DIR)/logs/eco_cone.log
	FLOW_DIR=$(ECO_DIR) yosys -c flow/eco_map.tcl > $(ECO_DIR)/logs/eco_map.log 2>&1 \
	    || (tail -20 $(ECO_DIR)/logs/eco_map.log; exit 1)

# The stage writes its database even when a check of its own fails, and
# lists the failures in eco_metal_failures.txt.
$(ECO_DIR)/final.odb: $(STAMP_DIR)/eco_metal.sum $(ECO_DIR)/eco_cone_mapped.v $(ECO_START)
	FLOW_DIR=$(ECO_DIR) THREADS=$(ECO_THREADS) ECO_START=$(ECO_START) ECO_NAME=trial $(OPENROAD) flow/eco_metal.tcl \
	    > $(ECO_DIR)/logs/eco_metal.log 2>&1 || (tail -20 $(ECO_DIR)/logs/eco_metal.log; exit 1)
	@grep "^eco_metal: " $(ECO_DIR)/logs/eco_metal.log

$(ECO_DIR)/final.def: $(ECO_DIR)/final.odb

$(ECO_DIR)/final.gds: $(STAMP_DIR)/12_gds.sum $(ECO_DIR)/final.def $(ECO_DIR)/final.odb
	$(call gds_steps,$(ECO_DIR))

eco-trial-gds: $(ECO_DIR)/final.gds

# The frozen layout is the release's routed database, and the netlist of
# record the synthesis of the patched RTL.
eco-trial: $(ECO_DIR)/final.gds
	failed=0; \
	signoff run signoff/eco_trial.toml --only frozen,equiv,rtl -j $(SIGNOFF_JOBS) \
	    -D design=$(ECO_DIR)/design.json -D synth=$(ECO_DIR)/1_synth.v -D start=$(ECO_START) \
	    -D odb=$(ECO_DIR)/final.odb -D gds=$(ECO_DIR)/final.gds --out build/signoff/eco_trial || failed=1; \
	test -f $(ECO_DIR)/eco_metal_failures.txt || { echo "eco-trial: no eco_metal_failures.txt"; failed=1; }; \
	if [ -s $(ECO_DIR)/eco_metal_failures.txt ]; then \
	    sed 's/^/eco-trial: FAIL /' $(ECO_DIR)/eco_metal_failures.txt; failed=1; \
	fi; \
	exit $$failed

# ----------------------------------------------------------------------------
# Placed database for signoff run --early
# ----------------------------------------------------------------------------

placed: $(FLOW_DIR)/placed.txt

$(FLOW_DIR)/placed.txt: $(STAMP_DIR)/placed.sum $(FLOW_DIR)/9_detail_place.odb
	for mode in func shift; do \
	    REPORT_STAGE=9_detail_place REPORT_MODE=$$mode $(OPENROAD) flow/report_timing.tcl \
	        > $(FLOW_DIR)/logs/report_$$mode.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/report_$$mode.log; exit 1; }; \
	    grep "^$$mode:" $(FLOW_DIR)/logs/report_$$mode.log; \
	done
	echo $(FLOW_DIR)/9_detail_place.odb > $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(STAMP_DIR)/check_floorplan.sum $(FLOW_DIR)/9_detail_place.odb
	CHECK_DB=$(FLOW_DIR)/9_detail_place.odb $(OPENROAD) flow/check_floorplan.tcl

.PHONY: check-gds-corner
check-gds-corner: $(FLOW_DIR)/final.gds
	$(PYTHON_EXE) flow/check_gds_corner.py $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.def flow/outline.tcl

# The kit's rule TM2.bR (wide TopMetal2 lines), measured without the
# shielding that keeps the kit's deck from reporting it, and its test on
# small bad and good layouts.
.PHONY: check-tm2-wide-space tm2-wide-space-test
check-tm2-wide-space: $(FLOW_DIR)/final.gds
	$(PYTHON_EXE) flow/check_tm2_wide_space.py $(FLOW_DIR)/final.gds

tm2-wide-space-test:
	tests/tm2_wide_space/run.sh

# ----------------------------------------------------------------------------
# Documents
# ----------------------------------------------------------------------------

# The pads are fixed at the floorplan and never move later, so the pad
# centres are read from a DEF of the floorplan database. PAD_DEF can name
# another, such as $(FLOW_DIR)/final.def.
PADS_DIR     ?= build/pads
PAD_DEF      ?= $(PADS_DIR)/floorplan.def
BONDPAD_LEF  := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

.PHONY: pads-doc check-bond-list

$(PADS_DIR)/floorplan.def: $(FLOW_DIR)/3_floorplan.odb
	@mkdir -p $(@D)
	rm -f $@
	echo "read_db $<; write_def $@" | $(OPENROAD) > $(PADS_DIR)/floorplan_def.log 2>&1
	@test -s $@ || (cat $(PADS_DIR)/floorplan_def.log; exit 1)

pads-doc: doc/pads.rst

doc/pads.rst: flow/pads.txt flow/pad_doc.py $(PAD_DEF)
	python3 flow/pad_doc.py --map flow/pads.txt --def $(PAD_DEF) --lef $(BONDPAD_LEF) --out $@

check-bond-list: flow/pads.txt flow/pad_doc.py flow/check_bond_list.py rtl/rift_tcon.sv $(PAD_DEF)
	python3 flow/check_bond_list.py --map flow/pads.txt --rtl rtl/rift_tcon.sv --def $(PAD_DEF) --lef $(BONDPAD_LEF)

# ----------------------------------------------------------------------------
# Model, cases and sign-off runs
# ----------------------------------------------------------------------------

SIGNOFF      := signoff run signoff/rift_tcon.toml
SIGNOFF_JOBS := 14

.PHONY: model-test cases check-cases function full-drc early four-state reset-domains sync-probe scan-shift flow-ci ci clean-flow

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# Link rate patterns at the stream buffer's size, outside CI. It fails on any
# underrun. RATE_BUFFER sets another buffer size.
RATE_BUFFER ?= 2730

.PHONY: rate-model
rate-model:
	python3 model/rate_model.py check --buffer $(RATE_BUFFER)

cases:
	python3 model/make_cases.py

# The committed cases must equal a fresh run of their generator.
check-cases:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/make_cases.py --out build/cases
	diff -r -q tests/cases build/cases

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# The whole sign-off on the filled GDS, then the project's own layout
# checks on sign-off's extracted parasitics, with the kit's antenna deck
# alongside. Every check runs, and the target fails if any of them failed.
# The run writes its figures to runs/signoff.csv, so git shows any figure
# that moved, and the release run (signoff run --release) then holds the
# same build to that record.
SIGNOFF_OUT  := build/signoff/rift_tcon
SIGNOFF_SPEF  = $(SIGNOFF_OUT)/parasitics/$(1).spef

.PHONY: signoff
signoff: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png $(FLOW_DIR)/final_gds.png $(FLOW_DIR)/final_gds_column.png views
	failed=0; \
	mkdir -p $(ANTENNA_DIR); \
	$(PYTHON_EXE) flow/antenna_deck.py $(FLOW_DIR)/final.gds $(ANTENNA_DIR) --deck kit > $(ANTENNA_DIR)/kit.log 2>&1 & \
	antenna=$$!; \
	$(SIGNOFF) --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || failed=1; \
	$(MAKE) --no-print-directory views-spef || failed=1; \
	for corner in slow fast; do \
	    case $$corner in slow) spef=$(call SIGNOFF_SPEF,slow_1p08V_125C);; fast) spef=$(call SIGNOFF_SPEF,fast_1p32V_m40C);; esac; \
	    for mode in func shift; do \
	        CHECK_DB=$(FLOW_DIR)/final.odb CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SPEF=$$spef \
	            $(OPENROAD) flow/interface_timing.tcl || failed=1; \
	    done; \
	    CHECK_DB=$(FLOW_DIR)/final.odb CHECK_CORNER=$$corner CHECK_SPEF=$$spef \
	        $(OPENROAD) flow/panel_skew.tcl || failed=1; \
	done; \
	CHECK_DB=$(FLOW_DIR)/final.odb $(OPENROAD) flow/check_floorplan.tcl || failed=1; \
	SCAN_DB=$(FLOW_DIR)/final.odb tests/scan_shift/run.sh || failed=1; \
	tests/four_state/run.sh || failed=1; \
	$(PYTHON_EXE) flow/check_gds_corner.py $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.def flow/outline.tcl || failed=1; \
	tests/tm2_wide_space/run.sh || failed=1; \
	$(PYTHON_EXE) flow/check_tm2_wide_space.py $(FLOW_DIR)/final.gds || failed=1; \
	python3 flow/check_bond_list.py --map flow/pads.txt --rtl rtl/rift_tcon.sv --def $(FLOW_DIR)/final.def \
	    --lef $(BONDPAD_LEF) || failed=1; \
	wait $$antenna || failed=1; \
	grep "^antenna_deck: \(PASS\|FAIL\)" $(ANTENNA_DIR)/kit.log || { tail -5 $(ANTENNA_DIR)/kit.log; failed=1; }; \
	exit $$failed

# Sign-off's antenna check reads the LEF, where the output pads' c2p pins
# have no gate area. The kit's antenna deck reads the GDS. Its stricter copy
# counts a diffusion only from the metal level at which it joins the net.
ANTENNA_DIR  ?= build/antenna

.PHONY: antenna-deck antenna-deck-strict
antenna-deck: $(FLOW_DIR)/final.gds
	$(PYTHON_EXE) flow/antenna_deck.py $(FLOW_DIR)/final.gds $(ANTENNA_DIR) --deck kit

antenna-deck-strict: $(FLOW_DIR)/final.gds
	$(PYTHON_EXE) flow/antenna_deck.py $(FLOW_DIR)/final.gds $(ANTENNA_DIR) --deck strict

# The kit's whole DRC deck, main and extra rules, on the filled GDS. It
# takes over an hour on this die, so it runs apart from make signoff.
full-drc: $(FLOW_DIR)/final.gds
	signoff run signoff/rift_tcon.full_drc.toml --only drc -j $(SIGNOFF_JOBS) --out build/signoff/full_drc

early: placed
	$(SIGNOFF) --early $$(cat $(FLOW_DIR)/placed.txt) --out build/signoff/early

# No control output may be unknown after reset.
four-state:
	tests/four_state/run.sh

# Every asynchronous reset comes from rst_n or from a flop of its own clock.
reset-domains:
	tests/reset_domains/run.sh

# Which bench runs catch a synchronizer whose second flop has no reset.
sync-probe:
	tests/sync_probe/run.sh

# Every chain shifts a pattern through in exactly its length.
scan-shift: $(FLOW_DIR)/9_detail_place.odb
	tests/scan_shift/run.sh

# Flow through placement with the floorplan and scan check, for CI.
flow-ci: placed check-floorplan

ci: model-test check-cases four-state reset-domains function flow-ci early

clean-flow:
	rm -rf $(FLOW_DIR)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views are taken from the routed database as it stands: this target
# never rebuilds it. Every view is read back by a tool that uses it.
# The flow's extraction rules are the kit's nominal set alone, so the SPEF
# is named nom. The Liberty model and the read-back of each corner read it
# with sign-off's capacitance factor of that corner.
VIEWS_DIR     ?= build/views
VIEWS_THREADS := 8
VIEW_MODES    := func shift
VIEW_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_SMALL    := $(VIEW_MODES:%=rift_tcon.%.sdc) rift_tcon.lef $(VIEW_CORNERS:%=rift_tcon.%.lib) rift_tcon.spares.txt
VIEW_LOGS      = $(VIEWS_DIR)/logs
VIEW_RUN       = env FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(VIEWS_THREADS)
VIEW_STA      := sta -no_init -no_splash -exit

# OpenROAD writes the time of the run into the SPEF header. The views carry
# a fixed date line instead, so a rebuild gives the same bytes.
SPEF_DATE     := *DATE "not recorded"
spef_date      = sed -i '1,10s/^\*DATE ".*"$$/$(SPEF_DATE)/' $(1) && head -10 $(1) | grep -qxF '$(SPEF_DATE)'

.PHONY: views views-spef update-views view-sums

views:
	@for file in $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds; do \
	    test -s $$file || { echo "views: $$file is missing"; exit 1; }; \
	done
	mkdir -p $(VIEW_LOGS)
	rm -f $(VIEWS_DIR)/rift_tcon.*

	$(VIEW_RUN) $(OPENROAD) flow/views.tcl > $(VIEW_LOGS)/views.log 2>&1 || (tail -20 $(VIEW_LOGS)/views.log; exit 1)
	$(VIEW_RUN) EXTRACT_DB=$(FLOW_DIR)/final.odb EXTRACT_SPEF=$(VIEWS_DIR)/rift_tcon.nom.spef \
	    $(OPENROAD) flow/extract.tcl > $(VIEW_LOGS)/extract.log 2>&1 || (tail -20 $(VIEW_LOGS)/extract.log; exit 1)
	$(call spef_date,$(VIEWS_DIR)/rift_tcon.nom.spef) || (echo "views: no *DATE line in rift_tcon.nom.spef"; exit 1)
	for mode in $(VIEW_MODES); do \
	    $(VIEW_RUN) VIEWS_MODE=$$mode $(VIEW_STA) flow/views_sdc.tcl > $(VIEW_LOGS)/sdc_$$mode.log 2>&1 \
	        || { tail -20 $(VIEW_LOGS)/sdc_$$mode.log; exit 1; }; \
	done
	for corner in $(VIEW_CORNERS); do \
	    $(VIEW_RUN) VIEWS_CORNER=$$corner $(OPENROAD) flow/views_liberty.tcl > $(VIEW_LOGS)/liberty_$$corner.log 2>&1 \
	        || { tail -20 $(VIEW_LOGS)/liberty_$$corner.log; exit 1; }; \
	done
	cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/rift_tcon.gds

	failed=0; \
	for mode in $(VIEW_MODES); do \
	    for corner in $(VIEW_CORNERS); do \
	        log=$(VIEW_LOGS)/timing_$${mode}_$$corner.log; \
	        $(VIEW_RUN) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner $(VIEW_STA) flow/views_timing.tcl > $$log 2>&1 \
	            || { tail -20 $$log; failed=1; }; \
	        grep "^views:" $$log; \
	    done; \
	done; \
	$(VIEW_RUN) $(OPENROAD) flow/views_read.tcl > $(VIEW_LOGS)/read.log 2>&1 || { tail -20 $(VIEW_LOGS)/read.log; failed=1; }; \
	grep "^views:" $(VIEW_LOGS)/read.log; \
	klayout -zz -r flow/views_gds.py -rd gds=$(VIEWS_DIR)/rift_tcon.gds -rd die=$(VIEWS_DIR)/rift_tcon.die || failed=1; \
	$(VIEW_RUN) SPARE_DB=$(FLOW_DIR)/final.odb SPARE_LIST=$(VIEWS_DIR)/rift_tcon.spares.txt \
	    $(OPENROAD) flow/spare_list.tcl > $(VIEW_LOGS)/spares.log 2>&1 || { tail -20 $(VIEW_LOGS)/spares.log; failed=1; }; \
	grep "^spares:" $(VIEW_LOGS)/spares.log; \
	exit $$failed
	@flow/views_sums.sh $(VIEWS_DIR)

# Sign-off extracts each corner's parasitics with its own RC set. They are
# the SPEF views of the corners, read back like the nominal one.
views-spef:
	failed=0; \
	for corner in $(VIEW_CORNERS); do \
	    test -s $(call SIGNOFF_SPEF,$$corner) || { echo "views: no sign-off parasitics for $$corner"; failed=1; continue; }; \
	    cp $(call SIGNOFF_SPEF,$$corner) $(VIEWS_DIR)/rift_tcon.$$corner.spef; \
	    $(call spef_date,$(VIEWS_DIR)/rift_tcon.$$corner.spef) \
	        || { echo "views: no *DATE line in rift_tcon.$$corner.spef"; failed=1; continue; }; \
	    log=$(VIEW_LOGS)/timing_func_$${corner}_spef.log; \
	    $(VIEW_RUN) VIEWS_MODE=func VIEWS_CORNER=$$corner VIEWS_RC=$$corner $(VIEW_STA) flow/views_timing.tcl > $$log 2>&1 \
	        || { tail -20 $$log; failed=1; }; \
	    grep "^views:" $$log; \
	done; \
	exit $$failed
	@flow/views_sums.sh $(VIEWS_DIR)

# Sign-off compares the committed views with the built ones ([[rebuilt]]),
# so they are copied into views/ only by hand, after a signed-off build.
update-views: views
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(VIEW_SMALL)) views/
	@wc -c $(addprefix views/,$(VIEW_SMALL))

view-sums:
	flow/views_sums.sh $(VIEWS_DIR)
