TOP := nickeline_rc
# speed grade: 1100 is the specification's clock, 1250 the faster grade; each has its own
# constraints, design description, build folder and bars in grades/
GRADE ?= 1100
GRADES := 1100 1250
include grades/$(GRADE).mk
LANES ?=
NRC_THREADS ?= 8
PYTHON ?= python3
PYTHON_EXE ?= python3

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# slow corner; RVT first, since it gives the flops and the units
EXTRA_VT ?= LVT
MACROS := fakeram_256x64 fakeram_256x128 fakeram7_2048x39
libs_of = $(foreach group,$(2),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(1)_SS_nldm_*.lib*))
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LIBS := $(call libs_of,RVT,AO INVBUF OA SEQ SIMPLE) \
	$(foreach vt,$(EXTRA_VT),$(call libs_of,$(vt),AO INVBUF OA SIMPLE)) $(MACRO_LIBS)
# layout repair may take any flavour
CHECK_LIBS := $(foreach vt,RVT LVT SLVT,$(call libs_of,$(vt),AO INVBUF OA SEQ SIMPLE)) $(MACRO_LIBS)

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC := $(sort $(wildcard constraints/*.sdc $(CONSTRAINTS)/*.sdc))
FUNC_SDC := $(sort $(CONSTRAINTS)/func.sdc constraints/func.sdc constraints/periods.sdc constraints/clocks.sdc \
	constraints/mission.sdc)
LAYOUT_SETTINGS := flow/settings.tcl $(wildcard flow/settings_$(GRADE).tcl)
TB_FILES := $(shell find tb -type f 2>/dev/null | sort)
BENCH_FILES := $(DESIGN_JSON) $(RTL) $(TB_FILES) $(shell find model tests -type f -not -name '*.pyc' 2>/dev/null | sort)
SIGNOFF_CONFIG := signoff/$(NAME).toml
SIGNOFF_FILES := $(SIGNOFF_CONFIG) $(sort signoff/$(TOP).limits.toml signoff/$(NAME).limits.toml) \
	$(wildcard signoff/pending tb/pending)
# SIGNOFF_FLAGS=--release applies the release bars
SIGNOFF_FLAGS ?=
SIGNOFF := signoff run $(SIGNOFF_CONFIG) -j $(NRC_THREADS) $(SIGNOFF_FLAGS)

STAMPS := $(BUILD)/stamps
CHECKS := $(BUILD)/checks
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
LAYOUT_DIR := $(BUILD)/layout
FLOORPLAN := $(LAYOUT_DIR)/1_floorplan.odb
POWER := $(LAYOUT_DIR)/2_power.odb
SPARES := $(LAYOUT_DIR)/2_1_spares.odb
PLACE := $(LAYOUT_DIR)/3_place.odb
PLACE_NETLIST := $(LAYOUT_DIR)/3_place.v
CTS := $(LAYOUT_DIR)/4_cts.odb
ROUTE := $(LAYOUT_DIR)/5_route.odb
TRIM := $(LAYOUT_DIR)/5_1_trim.odb
FINAL := $(LAYOUT_DIR)/6_final.odb
GDS := $(LAYOUT_DIR)/6_final.gds
VIEWS := $(LAYOUT_DIR)/6_final_slow.lib $(LAYOUT_DIR)/6_final_fast.lib
ECO := $(LAYOUT_DIR)/7_eco.odb
PICTURE := $(LAYOUT_DIR)/reports/pictures/6_final.png

# a stamp's date moves only when the content of its prerequisites does
STAMP = $(PYTHON) scripts/stage_hash.py $@ $(filter-out FORCE,$^)

export NRC_TOP := $(TOP)
export NRC_LANES := $(LANES)
export NRC_THREADS
export NRC_RTL := $(RTL)
export NRC_LIBS := $(LIBS)
export NRC_CHECK_LIBS := $(CHECK_LIBS)
export NRC_SYNTH_DIR := $(SYNTH_DIR)
export NRC_BUILD := $(LAYOUT_DIR)
export NRC_NETLIST := $(NETLIST)
export NRC_SDC := $(CONSTRAINTS)/func.sdc
export NRC_CONSTRAINTS := $(CONSTRAINTS)
export NRC_GRADE := $(GRADE)
export NRC_DESIGN_JSON := $(DESIGN_JSON)
export NRC_CLOCK_GATING_SETUP := $(CLOCK_GATING_SETUP)

include tools/tools.mk

# pictures come from OpenROAD itself, which reads the DEF
run_picture = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

.DELETE_ON_ERROR:
.PHONY: all synth floorplan power spares place cts route trim final gds views picture eco layout handoff abstract-access \
	corrector wrap wrap-one-block pin-check check-spares spare-map layout-picture scan-description svf \
	bench mutants early early-synth equiv equiv-synth check-floorplan xcheck scan-shift check-targets clock-arrivals tester-hold paths ci \
	power-record hold-record enable-activity release-to-load setup-classes status-read bench-sweep handoff-compare \
	signoff grade-signoff grade-handoff ci-grade versions clean FORCE

all: place

# synthesis
synth: $(NETLIST)

$(STAMPS)/synth: $(RTL) $(FUNC_SDC) tools/synth.tcl FORCE
	@$(STAMP) --set lanes=$(LANES) --set extra_vt="$(EXTRA_VT)" --set gating=$(CLOCK_GATING_SETUP)

$(NETLIST): $(STAMPS)/synth
	mkdir -p $(SYNTH_DIR)
	$(run_synthesis) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(PYTHON) scripts/cell_report.py $@ > $(SYNTH_DIR)/units.rpt
	cat $(SYNTH_DIR)/units.rpt

# layout through global placement
floorplan: $(FLOORPLAN)

$(STAMPS)/floorplan: $(NETLIST) $(FUNC_SDC) $(LAYOUT_SETTINGS) flow/floorplan.tcl flow/scan.tcl flow/clock_gates.tcl FORCE
	@$(STAMP) --set threads=$(NRC_THREADS)

$(FLOORPLAN): $(STAMPS)/floorplan
	mkdir -p $(LAYOUT_DIR)
	$(call run_layout,flow/floorplan.tcl,$(LAYOUT_DIR)/1_floorplan.log)

power: $(POWER)

$(STAMPS)/power: $(FLOORPLAN) $(LAYOUT_SETTINGS) flow/power.tcl FORCE
	@$(STAMP) --set threads=$(NRC_THREADS)

$(POWER): $(STAMPS)/power
	$(call run_layout,flow/power.tcl,$(LAYOUT_DIR)/2_power.log)

# spare cell groups, placed and fixed ahead of global placement
spares: $(SPARES)

$(STAMPS)/spares: $(POWER) $(FUNC_SDC) $(LAYOUT_SETTINGS) flow/scan.tcl flow/spares.tcl FORCE
	@$(STAMP) --set threads=$(NRC_THREADS)

$(SPARES): $(STAMPS)/spares
	$(call run_layout,flow/spares.tcl,$(LAYOUT_DIR)/2_1_spares.log)

place: $(PLACE)

$(STAMPS)/place: $(SPARES) $(FUNC_SDC) $(LAYOUT_SETTINGS) flow/scan.tcl flow/place.tcl FORCE
	@$(STAMP) --set threads=$(NRC_THREADS)

$(PLACE): $(STAMPS)/place
	$(call run_layout,flow/place.tcl,$(LAYOUT_DIR)/3_place.log)

$(STAMPS)/place_netlist: $(PLACE) scripts/export_netlist.tcl FORCE
	@$(STAMP)

$(PLACE_NETLIST): $(STAMPS)/place_netlist
	NRC_DB=$(PLACE) NRC_VERILOG=$@ $(call run_layout,scripts/export_netlist.tcl,$(LAYOUT_DIR)/3_place_netlist.log)
	$(PYTHON) scripts/cell_report.py $@ > $(LAYOUT_DIR)/3_place_units.rpt

# clock trees, routing and hand-off views
cts: $(CTS)

$(STAMPS)/cts: $(PLACE) $(FUNC_SDC) $(LAYOUT_SETTINGS) flow/ports.tcl flow/cts.tcl FORCE
	@$(STAMP) --set threads=$(NRC_THREADS)

$(CTS): $(STAMPS)/cts
	$(call run_layout,flow/cts.tcl,$(LAYOUT_DIR)/4_cts.log)

route: $(ROUTE)

$(STAMPS)/route: $(CTS) $(FUNC_SDC) $(LAYOUT_SETTINGS) flow/route.tcl FORCE
	@$(STAMP) --set threads=$(NRC_THREADS)

$(ROUTE): $(STAMPS)/route
	$(call run_layout,flow/route.tcl,$(LAYOUT_DIR)/5_route.log)

trim: $(TRIM)

$(STAMPS)/trim: $(ROUTE) $(SDC) $(LAYOUT_SETTINGS) flow/ports.tcl flow/trim.tcl FORCE
	@$(STAMP) --set threads=$(NRC_THREADS)

$(TRIM): $(STAMPS)/trim
	$(call run_layout,flow/trim.tcl,$(LAYOUT_DIR)/5_1_trim.log)

final: $(FINAL)

$(STAMPS)/final: $(TRIM) $(FUNC_SDC) $(LAYOUT_SETTINGS) flow/finish.tcl FORCE
	@$(STAMP) --set threads=$(NRC_THREADS)

$(FINAL): $(STAMPS)/final
	$(call run_layout,flow/finish.tcl,$(LAYOUT_DIR)/6_final.log)

views: $(VIEWS)

$(STAMPS)/views: $(FINAL) $(SDC) flow/timing_model.tcl FORCE
	@$(STAMP)

# one corner a session, since a session with both gives the fast view slow delays
$(LAYOUT_DIR)/6_final_%.lib: $(STAMPS)/views
	NRC_CORNER=$* $(call run_layout,flow/timing_model.tcl,$(LAYOUT_DIR)/6_final_$*.log)

gds: $(GDS)

$(STAMPS)/gds: $(FINAL) flow/gds_merge.py FORCE
	@$(STAMP)

$(GDS): $(STAMPS)/gds
	$(PYTHON_EXE) flow/gds_merge.py $(LAYOUT_DIR)/6_final.def $@

picture: $(PICTURE)

$(PICTURE): $(STAMPS)/gds flow/picture.tcl
	NRC_PICTURE=6_final $(run_picture)

eco: $(ECO)

$(STAMPS)/eco: $(FINAL) flow/eco.tcl FORCE
	@$(STAMP)

$(ECO): $(STAMPS)/eco
	$(call run_layout,flow/eco.tcl,$(LAYOUT_DIR)/7_eco.log)

layout: $(FINAL) $(GDS) $(VIEWS) $(PICTURE)

# hand-off views of the final layout
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_REPORTS := $(HANDOFF)/reports
MODES := func shift capture bist
HANDOFF_SPEF := $(HANDOFF)/$(TOP)_max.spef $(HANDOFF)/$(TOP)_min.spef
HANDOFF_LIBERTY := $(foreach mode,func shift,$(foreach corner,ss ff,$(HANDOFF)/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_SDC := $(foreach mode,$(MODES),$(foreach corner,ss ff,$(HANDOFF)/$(TOP)_$(mode)_$(corner).sdc))
SDC_SLACKS := $(foreach mode,$(MODES),$(foreach corner,ss ff,$(foreach source,source written,\
	$(HANDOFF_WORK)/slack_$(mode)_$(corner)_$(source).txt)))
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).lef $(HANDOFF_SPEF) \
	$(HANDOFF_LIBERTY) $(HANDOFF_SDC)
# fields of a stem such as func_ss_written, and the flow's corner and RC file of ss or ff
field = $(word $(1),$(subst _, ,$(2)))
corner_of = $(if $(filter ss,$(1)),slow,fast)
rc_of = $(if $(filter ss,$(1)),max,min)

export NRC_HANDOFF := $(HANDOFF)

# every grade's views, each into its own folder
handoff:
	$(foreach grade,$(GRADES),$(MAKE) grade-handoff GRADE=$(grade) || exit 1;)

grade-handoff: $(HANDOFF_VIEWS) $(HANDOFF)/$(TOP)_bist.svf $(HANDOFF_REPORTS)/abstract.txt \
	$(HANDOFF_REPORTS)/abstract_access.txt $(HANDOFF_REPORTS)/pin_check.txt $(HANDOFF_REPORTS)/sdc_timing.txt \
	scan-description $(HANDOFF)/release.txt

RELEASE := 2.3

# the layout revision names the grade's layout, and the ID register and IDCODE the function
FUNCTION_ID := 0x4E520203
FUNCTION_IDCODE := 0x74E52001
FUNCTION_RELEASE := 2.3

$(HANDOFF)/release.txt: FORCE
	mkdir -p $(HANDOFF)
	printf '%s\n' "$(TOP) release $(RELEASE)" \
	  "layout revision $(LAYOUT_REVISION)" \
	  "speed grade: $(GRADE_LABEL)" \
	  "function revision marks: ID $(FUNCTION_ID), IDCODE $(FUNCTION_IDCODE) (release $(FUNCTION_RELEASE) function)" \
	  "source commit: $$(git rev-parse HEAD 2>/dev/null || echo unknown)" > $@
	cat $@

# the BIST sequence for the tester, as the bench replays it
$(HANDOFF)/$(TOP)_bist.svf: tests/cases/bist/bist.svf
	mkdir -p $(HANDOFF)
	cp $< $@

$(STAMPS)/handoff_gds: $(GDS) FORCE
	@$(STAMP)

$(HANDOFF)/$(TOP).gds: $(STAMPS)/handoff_gds
	mkdir -p $(HANDOFF)
	cp $(GDS) $@

$(STAMPS)/handoff_abstract: $(FINAL) $(LAYOUT_SETTINGS) flow/abstract.tcl FORCE
	@$(STAMP)

# the layout tool's merged abstract, whose pins are opened from a second one with every shape as drawn
ABSTRACT_MERGED := $(HANDOFF_WORK)/$(TOP)_merged.lef
ABSTRACT_DRAWN := $(HANDOFF_WORK)/$(TOP)_drawn.lef

$(HANDOFF)/$(TOP).v $(ABSTRACT_MERGED) $(ABSTRACT_DRAWN) &: $(STAMPS)/handoff_abstract
	mkdir -p $(HANDOFF_WORK)
	NRC_WORK=$(HANDOFF_WORK) $(call run_layout,flow/abstract.tcl,$(HANDOFF_WORK)/abstract.log)

$(HANDOFF)/$(TOP).lef: $(ABSTRACT_MERGED) $(ABSTRACT_DRAWN) scripts/abstract_pins.py flow/settings.tcl
	$(PYTHON_EXE) scripts/abstract_pins.py $(ABSTRACT_MERGED) $(ABSTRACT_DRAWN) $@

$(HANDOFF_REPORTS)/abstract.txt: $(HANDOFF)/$(TOP).lef $(ABSTRACT_DRAWN) scripts/check_abstract.py flow/settings.tcl
	mkdir -p $(HANDOFF_REPORTS)
	$(PYTHON_EXE) scripts/check_abstract.py $< --drawn $(ABSTRACT_DRAWN) > $@ || (cat $@; exit 1)
	cat $@

# pin access of the router to the abstract alone, on an empty die
abstract-access: $(HANDOFF_REPORTS)/abstract_access.txt

$(HANDOFF_REPORTS)/abstract_access.txt: $(HANDOFF)/$(TOP).lef scripts/abstract_access.tcl flow/settings.tcl
	mkdir -p $(HANDOFF_REPORTS) $(HANDOFF_WORK)
	NRC_ABSTRACT=$< NRC_REPORT=$@ $(call run_layout,scripts/abstract_access.tcl,$(HANDOFF_WORK)/abstract_access.log) \
		> /dev/null || (cat $@ 2> /dev/null || tail -5 $(HANDOFF_WORK)/abstract_access.log; exit 1)
	cat $@

$(STAMPS)/handoff_spef: $(FINAL) $(LAYOUT_SETTINGS) flow/extract.tcl FORCE
	@$(STAMP)

$(HANDOFF_SPEF) &: $(STAMPS)/handoff_spef
	mkdir -p $(HANDOFF_WORK)
	$(call run_layout,flow/extract.tcl,$(HANDOFF_WORK)/extract.log)

# one corner a run, from constraints without a driving cell
$(STAMPS)/handoff_liberty: $(FINAL) $(HANDOFF_SPEF) $(SDC) $(LAYOUT_SETTINGS) flow/timing_model.tcl FORCE
	@$(STAMP)

$(HANDOFF)/$(TOP)_%.lib: $(STAMPS)/handoff_liberty
	NRC_SDC=$(CONSTRAINTS)/$(call field,1,$*).sdc NRC_CORNER=$(call corner_of,$(call field,2,$*)) \
	NRC_SPEF=$(HANDOFF)/$(TOP)_$(call rc_of,$(call field,2,$*)).spef NRC_LIBERTY=$@ NRC_WORK=$(HANDOFF_WORK) \
	$(call run_layout,flow/timing_model.tcl,$(HANDOFF_WORK)/liberty_$*.log)

$(STAMPS)/handoff_sdc: $(FINAL) $(HANDOFF_SPEF) $(SDC) $(LAYOUT_SETTINGS) flow/integration_sdc.tcl FORCE
	@$(STAMP)

$(HANDOFF)/$(TOP)_%.sdc: $(STAMPS)/handoff_sdc
	NRC_MODE=$(call field,1,$*) NRC_CORNER=$(call corner_of,$(call field,2,$*)) \
	NRC_SPEF=$(HANDOFF)/$(TOP)_$(call rc_of,$(call field,2,$*)).spef NRC_SDC_OUT=$@ NRC_WORK=$(HANDOFF_WORK) \
	$(call run_layout,flow/integration_sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log)

# each mode timed at each corner with the written constraints and with the source ones
$(STAMPS)/sdc_timing: $(FINAL) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(SDC) $(LAYOUT_SETTINGS) flow/sdc_timing.tcl FORCE
	@$(STAMP)

$(HANDOFF_WORK)/slack_%.txt: $(STAMPS)/sdc_timing
	NRC_CORNER=$(call corner_of,$(call field,2,$*)) NRC_SPEF=$(HANDOFF)/$(TOP)_$(call rc_of,$(call field,2,$*)).spef \
	NRC_SDC=$(if $(filter source,$(call field,3,$*)),$(CONSTRAINTS)/$(call field,1,$*),$(HANDOFF)/$(TOP)_$(call field,1,$*)_$(call field,2,$*)).sdc \
	NRC_REPORT=$@ $(call run_layout,flow/sdc_timing.tcl,$(HANDOFF_WORK)/slack_$*.log)

$(HANDOFF_REPORTS)/sdc_timing.txt: $(SDC_SLACKS) $(HANDOFF_SDC) scripts/check_sdc.py
	mkdir -p $(HANDOFF_REPORTS)
	$(PYTHON) scripts/check_sdc.py --slacks $(HANDOFF_WORK) $(HANDOFF_SDC) > $@ || (cat $@; exit 1)
	cat $@

# scan chains traced on the final layout, against the stitching report of placement
SCAN_DESCRIPTION := $(HANDOFF)/$(TOP)_scan.def $(HANDOFF)/$(TOP)_scan_cells.csv

scan-description: $(HANDOFF_REPORTS)/scan_description.txt

$(STAMPS)/scan_description: $(FINAL) $(LAYOUT_SETTINGS) flow/scan.tcl flow/scan_description.tcl FORCE
	@$(STAMP)

$(SCAN_DESCRIPTION) &: $(STAMPS)/scan_description
	mkdir -p $(HANDOFF_WORK)
	$(call run_layout,flow/scan_description.tcl,$(HANDOFF_WORK)/scan_description.log)

$(HANDOFF_REPORTS)/scan_description.txt: $(SCAN_DESCRIPTION) $(LAYOUT_DIR)/reports/cts/scan_chains.txt \
		scripts/check_scan_description.py
	mkdir -p $(HANDOFF_REPORTS)
	$(PYTHON) scripts/check_scan_description.py $(SCAN_DESCRIPTION) $(LAYOUT_DIR)/reports/cts/scan_chains.txt > $@ \
		|| (cat $@; exit 1)
	cat $@

# the BIST sequence for the tester, replayed by the bench
svf:
	$(PYTHON) scripts/bist_svf.py -o tests/cases/bist/bist.svf

# checks; each leaves a marker only when it passes
bench: $(CHECKS)/bench

$(STAMPS)/bench: $(BENCH_FILES) $(SIGNOFF_FILES) FORCE
	@$(STAMP)

$(CHECKS)/bench: $(STAMPS)/bench
	@rm -f $@
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench
	@mkdir -p $(CHECKS) && touch $@

mutants: $(CHECKS)/mutants

$(STAMPS)/mutants: $(BENCH_FILES) $(SIGNOFF_FILES) FORCE
	@$(STAMP)

$(CHECKS)/mutants: $(STAMPS)/mutants $(CHECKS)/bench
	@rm -f $@
	$(SIGNOFF) --only mutants,coverage --out $(BUILD)/signoff/mutants
	@mkdir -p $(CHECKS) && touch $@

early: $(CHECKS)/early

$(STAMPS)/early: $(PLACE) $(SDC) $(SIGNOFF_FILES) $(DESIGN_JSON) FORCE
	@$(STAMP)

$(CHECKS)/early: $(STAMPS)/early
	@rm -f $@
	$(SIGNOFF) --early $(LAYOUT_DIR)/3_place.def --out $(BUILD)/signoff/early
	@mkdir -p $(CHECKS) && touch $@

early-synth: $(CHECKS)/early_synth

$(STAMPS)/early_synth: $(NETLIST) $(SDC) $(SIGNOFF_FILES) $(DESIGN_JSON) FORCE
	@$(STAMP)

$(CHECKS)/early_synth: $(STAMPS)/early_synth
	@rm -f $@
	$(SIGNOFF) --early $(NETLIST) --out $(BUILD)/signoff/early_synth
	@mkdir -p $(CHECKS) && touch $@

equiv: $(CHECKS)/equiv

$(STAMPS)/equiv: $(PLACE_NETLIST) $(NETLIST) $(RTL) tools/equiv.sh FORCE
	@$(STAMP)

$(CHECKS)/equiv: $(STAMPS)/equiv
	@rm -f $@
	$(call run_equivalence,$(PLACE_NETLIST),$(BUILD)/equiv/place)
	@mkdir -p $(CHECKS) && touch $@

equiv-synth: $(CHECKS)/equiv_synth

$(STAMPS)/equiv_synth: $(NETLIST) $(RTL) tools/equiv.sh FORCE
	@$(STAMP)

$(CHECKS)/equiv_synth: $(STAMPS)/equiv_synth
	@rm -f $@
	$(call run_equivalence,$(NETLIST),$(BUILD)/equiv/synth)
	@mkdir -p $(CHECKS) && touch $@

check-floorplan: $(CHECKS)/floorplan

$(STAMPS)/check_floorplan: $(PLACE) $(NETLIST) scripts/check_floorplan.py $(LAYOUT_SETTINGS) FORCE
	@$(STAMP)

$(CHECKS)/floorplan: $(STAMPS)/check_floorplan
	@rm -f $@
	$(PYTHON) scripts/check_floorplan.py
	@mkdir -p $(CHECKS) && touch $@

xcheck: $(CHECKS)/xcheck

$(STAMPS)/xcheck: $(PLACE_NETLIST) $(TB_FILES) tools/xcheck.sh FORCE
	@$(STAMP)

$(CHECKS)/xcheck: $(STAMPS)/xcheck
	@rm -f $@
	NRC_XCHECK_NETLIST=$(PLACE_NETLIST) bash tools/xcheck.sh
	@mkdir -p $(CHECKS) && touch $@

# scan shift through every chain, and the targets that sign-off measures but does not hold
SCAN_SHIFT = NRC_SCAN_NETLIST=$(LAYOUT_DIR)/6_final.v NRC_SCAN_CHAINS=$(LAYOUT_DIR)/reports/cts/scan_chains.txt \
	NRC_SCAN_BUILD=$(BUILD)/scan_shift bash tools/scan_shift.sh
CHECK_TARGETS = $(PYTHON) scripts/check_targets.py --netlist $(LAYOUT_DIR)/6_final.v --def $(LAYOUT_DIR)/6_final.def \
	--report $(BUILD)/signoff/$(NAME)/report.json --design $(DESIGN_JSON) --hold-cells-max $(HOLD_CELLS_MAX)

scan-shift:
	$(SCAN_SHIFT)

# clock arrivals at the port registers, on the final layout with sign-off's parasitics
ARRIVALS_DIR := $(BUILD)/clock_arrivals
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/$(NAME)/parasitics

clock-arrivals:
	mkdir -p $(ARRIVALS_DIR)
	NRC_CORNER=slow NRC_DB=$(FINAL) NRC_SPEF=$(SIGNOFF_PARASITICS)/SS.spef NRC_REPORT=$(ARRIVALS_DIR)/slow.rpt \
		$(call run_layout,scripts/clock_arrivals.tcl,$(ARRIVALS_DIR)/slow.log)
	NRC_CORNER=fast NRC_DB=$(FINAL) NRC_SPEF=$(SIGNOFF_PARASITICS)/FF.spef NRC_REPORT=$(ARRIVALS_DIR)/fast.rpt \
		$(call run_layout,scripts/clock_arrivals.tcl,$(ARRIVALS_DIR)/fast.log)
	cat $(ARRIVALS_DIR)/slow.rpt $(ARRIVALS_DIR)/fast.rpt

# earliest change of a functional input that a tester may drive in capture, held to hold at SS
TESTER_DIR := $(BUILD)/tester_hold
TESTER_TRIALS ?= sample 131.3 encoder 131.3 register 121.5

tester-hold:
	mkdir -p $(TESTER_DIR)
	NRC_DB=$(FINAL) NRC_SPEF=$(SIGNOFF_PARASITICS)/SS.spef NRC_REPORT=$(TESTER_DIR)/slow.rpt NRC_TRIALS="$(TESTER_TRIALS)" \
		$(call run_layout,scripts/tester_hold.tcl,$(TESTER_DIR)/slow.log) > /dev/null
	cat $(TESTER_DIR)/slow.rpt

check-targets:
	$(CHECK_TARGETS)

# worst paths by class, one corner a session; PATHS_SPEF_DIR names a folder with sign-off's SS.spef
# and FF.spef, else the flow's own SPEF is read
PATHS_DIR := $(BUILD)/paths
PATHS_THREADS := 4
PATHS_SPEF_DIR ?=
PATHS_SESSIONS := func_slow bist_slow func_fast shift_fast capture_fast bist_fast
signoff_corner = $(if $(filter slow,$(1)),SS,FF)
path_spef = $(if $(PATHS_SPEF_DIR),$(PATHS_SPEF_DIR)/$(call signoff_corner,$(1)).spef)
# the sign-off run above the parasitics folder, with its constraints as read in each mode and corner,
# whose reference registers the port budgets then count from
PATHS_SIGNOFF = $(if $(PATHS_SPEF_DIR),$(PATHS_SPEF_DIR)/..)
path_signoff_sdc = $(if $(PATHS_SIGNOFF),$(PATHS_SIGNOFF)/timing/$(1)/$(call signoff_corner,$(2))/effective.sdc)
run_paths = $(let NRC_THREADS,$(PATHS_THREADS),$(call run_layout,$(1),$(2)))

paths: $(FINAL)
	mkdir -p $(PATHS_DIR)
	$(foreach session,$(PATHS_SESSIONS),$(let mode corner,$(subst _, ,$(session)),\
	NRC_THREADS=$(PATHS_THREADS) NRC_PATHS_MODE=$(mode) NRC_PATHS_CORNER=$(corner) NRC_PATHS_SPEF=$(call path_spef,$(corner)) \
	NRC_PATHS_OUT=$(PATHS_DIR)/$(session).tsv NRC_PATHS_MACRO_OUT=$(if $(filter func,$(mode)),$(PATHS_DIR)/macros_$(corner).tsv) \
	NRC_PATHS_SIGNOFF_SDC=$(call path_signoff_sdc,$(mode),$(corner)) NRC_PATHS_REFERENCE_OUT=$(PATHS_DIR)/$(session)_reference.tsv \
	$(call run_paths,scripts/worst_paths.tcl,$(PATHS_DIR)/$(session).log) > /dev/null || exit 1;))
	NRC_THREADS=$(PATHS_THREADS) NRC_PATHS_OUT=$(PATHS_DIR)/hold_cells.tsv \
	$(call run_paths,scripts/hold_cells.tcl,$(PATHS_DIR)/hold_cells.log) > /dev/null
	$(PYTHON) scripts/path_classes.py $(foreach session,$(PATHS_SESSIONS),$(PATHS_DIR)/$(session).tsv) \
	  --macros $(PATHS_DIR)/macros_slow.tsv $(PATHS_DIR)/macros_fast.tsv --hold-cells $(PATHS_DIR)/hold_cells.tsv \
	  --references $(foreach session,$(PATHS_SESSIONS),$(PATHS_DIR)/$(session)_reference.tsv) \
	  --parasitics "$(or $(PATHS_SPEF_DIR),the flow's 6_final.spef)" \
	  $(if $(PATHS_SIGNOFF),--signoff $(PATHS_SIGNOFF)/report.json) > $(PATHS_DIR)/worst_paths.rpt; \
	  status=$$?; cat $(PATHS_DIR)/worst_paths.rpt; exit $$status

# setup endpoints at SS below TIMING_WINDOW ps by path class and unit, with the make-up of the
# worst paths, on the final layout with its sign-off's parasitics; TIMING_DB and TIMING_SIGNOFF
# name another layout and sign-off run, timed with this grade's constraints
TIMING_DIR := $(BUILD)/setup_classes
TIMING_DB ?= $(FINAL)
TIMING_SIGNOFF ?= $(BUILD)/signoff/$(NAME)
TIMING_WINDOW ?= 0

setup-classes:
	mkdir -p $(TIMING_DIR)
	$(foreach mode,func bist,NRC_TIMING_MODE=$(mode) NRC_TIMING_CORNER=slow NRC_TIMING_WINDOW=$(TIMING_WINDOW) \
	NRC_TIMING_DB=$(TIMING_DB) NRC_TIMING_SPEF=$(TIMING_SIGNOFF)/parasitics/SS.spef \
	NRC_TIMING_SIGNOFF_SDC=$(TIMING_SIGNOFF)/timing/$(mode)/SS/effective.sdc NRC_TIMING_OUT=$(TIMING_DIR) \
	$(call run_paths,scripts/setup_classes.tcl,$(TIMING_DIR)/$(mode)_slow.log) > /dev/null || exit 1;)
	$(PYTHON) scripts/setup_classes.py $(TIMING_DIR) func bist > $(TIMING_DIR)/setup_classes.rpt; \
	  status=$$?; cat $(TIMING_DIR)/setup_classes.rpt; exit $$status

# power outside the macros by class, unit and clock tree level, and hold repair cells by the
# hold check that needs them, from the final layout and its sign-off run; RECORD_REFERENCE adds a
# second layout beside it (LABEL=INSTANCES_TSV,DEF with RECORD_REFERENCE_LEVELS=LABEL=TREE_TSV)
RECORD_DIR := $(BUILD)/record
RECORD_LABEL ?= layout
RECORD_SIGNOFF ?= $(BUILD)/signoff/$(NAME)
RECORD_REFERENCE ?=
RECORD_REFERENCE_LEVELS ?=
HOLD_MODES := func bist capture shift

power-record: $(FINAL)
	mkdir -p $(RECORD_DIR)/levels
	NRC_LEVELS_OUT=$(RECORD_DIR)/levels/tree.tsv NRC_LEVELS_REPORT=$(RECORD_DIR)/levels/levels.rpt \
	$(call run_paths,scripts/clock_levels.tcl,$(RECORD_DIR)/levels/levels.log) > /dev/null
	$(PYTHON) scripts/power_classes.py $(RECORD_REFERENCE) \
	  $(RECORD_LABEL)=$(RECORD_SIGNOFF)/power/instances.tsv,$(LAYOUT_DIR)/6_final.def \
	  $(if $(RECORD_REFERENCE_LEVELS),--levels $(RECORD_REFERENCE_LEVELS)) --levels $(RECORD_LABEL)=$(RECORD_DIR)/levels/tree.tsv \
	  > $(RECORD_DIR)/power.rpt; status=$$?; cat $(RECORD_DIR)/power.rpt; exit $$status

hold-record: $(FINAL)
	mkdir -p $(RECORD_DIR)/hold
	$(foreach mode,$(HOLD_MODES),NRC_HOLD_MODE=$(mode) NRC_HOLD_OUT=$(RECORD_DIR)/hold NRC_HOLD_SPEF=$(RECORD_SIGNOFF)/parasitics/FF.spef \
	$(call run_paths,scripts/hold_classes.tcl,$(RECORD_DIR)/hold/$(mode).log) > /dev/null || exit 1;)
	NRC_HOLD_MODE=tables NRC_HOLD_OUT=$(RECORD_DIR)/hold \
	$(call run_paths,scripts/hold_classes.tcl,$(RECORD_DIR)/hold/tables.log) > /dev/null
	cat $(RECORD_DIR)/hold/hold_classes.rpt

# enable widths and activity of the synthesized netlist's clock gates in the workload run
enable-activity: $(NETLIST)
	NRC_ENABLE_BUILD=$(BUILD)/enable_activity bash tools/enable_activity.sh $(NETLIST)
	$(PYTHON) scripts/enable_activity.py --netlist $(NETLIST) --registers $(SYNTH_DIR)/registers.tsv \
	  --counts $(BUILD)/enable_activity/enable_counts.txt

# every plan release and the next plan load in the twelve runs of the sign-off list, on the RTL
release-to-load:
	bash tools/release_to_load.sh $(BUILD)/release_to_load

# One run on the RTL at the grade's clock with a probe of the STATUS reads that the core serves,
# the frame-start blocks and the commits, to set a register read error beside its edges (STATUS_RUN)
STATUS_RUN ?= +test=geometry

status-read:
	bash tools/status_read.sh $(DESIGN_JSON) $(BUILD)/status_read $(STATUS_RUN)

# the twelve sign-off runs on the RTL at every clk period of SWEEP_PERIODS, which shows bench
# assumptions that hold at one clock ratio only (outside CI, table in $(BUILD)/bench_sweep/summary.txt)
SWEEP_PERIODS ?= 0.795 0.83 0.87 0.909 0.95 1.0
SWEEP_JOBS ?= 8

bench-sweep:
	bash tools/bench_sweep.sh $(DESIGN_JSON) $(BUILD)/bench_sweep $(SWEEP_JOBS) $(SWEEP_PERIODS)
	$(PYTHON) scripts/bench_sweep.py $(DESIGN_JSON) $(BUILD)/bench_sweep $(SWEEP_PERIODS)

CLK_PERIOD = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

# A bench of the corrector alone, outside the sign-off list, which reaches the DEVIATION capture
# at an early plan load, a bits_last update in the cycle of a CONTROL release and the wrap of
# the PLAN_END count; the top-level bench reaches none of them from the ports. It runs at the
# grade's clock, which stands ahead of the one that the run script adds.
corrector:
	bash tools/bench_run.sh tb/corrector.json +test=corrector +period_ns=$(CLK_PERIOD)

# The drain run, in the sign-off list inside the geometry run, with two lanes and with one, at
# the grade's clock
drain:
	bash tools/bench_run.sh $(DESIGN_JSON) +test=drain +period_ns=$(CLK_PERIOD)
	bash tools/bench_run.sh $(DESIGN_JSON) --one-lane +test=drain +period_ns=$(CLK_PERIOD)

# The wrap run (+test=wrap, 65,537 frames of two blocks in some four minutes) and 64 frames of
# one block each, at the grade's clock, outside CI
# wall time in seconds, about four times that of the runs at 0.909 and 0.795 ns
WRAP_TIMEOUT ?= 1000

wrap:
	bash tools/wrap_run.sh $(DESIGN_JSON) $(BUILD)/wrap $(WRAP_TIMEOUT)

wrap-one-block:
	bash tools/wrap_run.sh $(DESIGN_JSON) $(BUILD)/wrap_one_block $(WRAP_TIMEOUT) +wrap_blocks=1 \
		+wrap_frames=64

# the pins, outline and keep-out against the release 1.3 abstract, which the chip has placed
PIN_REFERENCE := doc/data/pin_table_release_1_3.csv

pin-check: $(HANDOFF_REPORTS)/pin_check.txt

$(HANDOFF_REPORTS)/pin_table.csv: $(HANDOFF)/$(TOP).lef scripts/pin_table.py
	mkdir -p $(HANDOFF_REPORTS)
	$(PYTHON) scripts/pin_table.py $< -o $@ --source "release $(LAYOUT_REVISION) abstract"

$(HANDOFF_REPORTS)/pin_check.txt: $(HANDOFF)/$(TOP).lef $(PIN_REFERENCE) scripts/pin_table.py scripts/check_pins.py \
		$(HANDOFF_REPORTS)/pin_table.csv
	$(PYTHON) scripts/check_pins.py $(PIN_REFERENCE) $< > $@ || (cat $@; exit 1)
	cat $@

# spare groups and revision cells as placed ahead of global placement, on the final layout
SPARE_CHECK = $(PYTHON) scripts/check_spares.py --def $(LAYOUT_DIR)/6_final.def \
	--spares $(LAYOUT_DIR)/reports/place/spares.csv --chains $(LAYOUT_DIR)/reports/cts/scan_chains.txt

check-spares:
	$(SPARE_CHECK)

# the layout picture of the README, with the spare groups and revision cells marked
MARKED_PICTURE := $(LAYOUT_DIR)/reports/pictures/6_final_marked.png

layout-picture: $(MARKED_PICTURE)

$(MARKED_PICTURE): $(FINAL) scripts/layout_picture.py scripts/check_floorplan.py
	mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/layout_picture.py --def $(LAYOUT_DIR)/6_final.def --out $@

# the release 1.2 and 1.3 cones mapped onto the spare gates near their registers
spare-map:
	$(PYTHON) scripts/spare_map.py map --spares $(LAYOUT_DIR)/reports/place/spares.csv \
		--def $(LAYOUT_DIR)/6_final.def > $(LAYOUT_DIR)/reports/spares/spare_map.txt
	cat $(LAYOUT_DIR)/reports/spares/spare_map.txt

# what CI runs on every landing: all of it on the 1.1 GHz grade, and on the 1.25 GHz grade the
# bench at its clock, the flow through placement, the early sign-off, equivalence and the floorplan
ci: bench mutants place early equiv check-floorplan xcheck corrector drain
	$(MAKE) ci-grade GRADE=1250

ci-grade: bench place early equiv check-floorplan

# a grade's hand-off views against those of another build (HANDOFF_REFERENCE), file by file
handoff-compare:
	$(PYTHON) scripts/compare_handoff.py $(HANDOFF_REFERENCE) $(HANDOFF)

# Every grade's layout to GDS, its sign-off and the own checks. Each check runs whatever the
# others gave, the failed ones are listed at the end, and the target then fails.
signoff:
	@failed=""; $(foreach grade,$(GRADES),$(MAKE) grade-signoff GRADE=$(grade) || failed="$$failed $(grade)";) \
	if [ -n "$$failed" ]; then echo "signoff: grades with a failed check:$$failed"; exit 1; fi

grade-signoff: layout
	@failed=""; \
	$(SIGNOFF) --out $(BUILD)/signoff/$(NAME) || failed="$$failed signoff"; \
	NRC_XCHECK_NETLIST=$(LAYOUT_DIR)/6_final.v bash tools/xcheck.sh || failed="$$failed xcheck"; \
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_DIR)/6_final.def || failed="$$failed check_floorplan"; \
	$(SCAN_SHIFT) || failed="$$failed scan_shift"; \
	$(CHECK_TARGETS) || failed="$$failed check_targets"; \
	$(SPARE_CHECK) || failed="$$failed check_spares"; \
	for target in pin-check corrector drain wrap wrap-one-block; do $(MAKE) $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "grade-signoff $(GRADE): failed:$$failed"; exit 1; fi; \
	echo "grade-signoff $(GRADE): every check passed"

versions:
	@$(tool_versions)

clean:
	rm -rf $(BUILD)/*

FORCE:
