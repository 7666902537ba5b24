DESIGN := dubhe_vma
TOP ?= dubhe_vma
DFE_TAPS ?= 84
RTL ?= $(wildcard rtl/*.sv)
SDC := constraints/$(DESIGN).sdc
BUILD ?= build/$(DESIGN)
CLOCK_PERIOD_NS := 12.5

# thread counts are fixed so that a rebuild repeats its placement
THREADS := 4
PLACE_THREADS := 8
ROUTE_THREADS := 14

KIT := $(PDK_ROOT)/sky130A/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/sky130hd
PYTHON_EXE ?= python3
RCX_RULES_MAX := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RCX_RULES_MIN := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8

export TOP DFE_TAPS SDC BUILD CLOCK_PERIOD_NS
export RTL_FILES := $(RTL)
export TECH_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
export LIB_SLOW := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_TYPICAL := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
export LIB_FAST := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export MACRO_LEFS := $(foreach m,$(SRAMS),$(BUILD)/kit/$(m).lef)
export MACRO_LIBS := $(foreach m,$(SRAMS),$(BUILD)/kit/$(m)_TT_1p8V_25C.lib)

YOSYS := env TMPDIR=/tmp yosys
OPENROAD := openroad -no_init -no_splash -exit

# stage stamps
# a stage reruns when the hash of what it reads changes, not when a file is newer, so a new checkout reuses
# the build folder
STAMPS := $(BUILD)/stamps
STAMP_OPTIONS := --dir $(STAMPS)
# a dry run decides from dated copies, so that trying other settings with make -n leaves the stamps alone
ifneq ($(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS))),)
STAMPS := $(BUILD)/stamps_dry_run
STAMP_OPTIONS := --dir $(STAMPS) --from $(BUILD)/stamps
endif
# the stage whose database finish.tcl reads
FINISH_FROM := eco4

.PHONY: all synth scan floorplan global_place stitch place cts global_route route eco eco2 eco3 eco4 finish views check_views views_test clock_report rules rules_test taps proofs units scan_shift xcheck nco_loop vsb_input signoff congestion check early ci kit adopt_stamps clean
all: views check

synth: $(BUILD)/synth.v
scan: $(BUILD)/scan.odb
floorplan: $(BUILD)/floorplan.odb
global_place: $(BUILD)/global_place.odb
stitch: $(BUILD)/stitch.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
eco2: $(BUILD)/eco2.odb
eco3: $(BUILD)/eco3.odb
eco4: $(BUILD)/eco4.odb
finish: $(BUILD)/final.odb

# hand-off views: the kit's corner names for the timing models, and the two modes
MODEL_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
MODES := func shift
MODELS := $(foreach corner,$(MODEL_CORNERS),$(BUILD)/$(DESIGN)__$(corner).lib)
MODE_SDCS := $(foreach mode,$(MODES),$(BUILD)/$(DESIGN)_$(mode).sdc)
VIEW_REFERENCES := $(foreach corner,$(MODEL_CORNERS),$(BUILD)/reports/views_$(corner).txt)
views: $(BUILD)/$(DESIGN).gds $(BUILD)/$(DESIGN).spef $(BUILD)/$(DESIGN).lef $(MODELS) $(MODE_SDCS)

# a stamp removed after the makefile was read (make clean views) is written again before its stage runs
$(STAMPS)/%:
	@python3 scripts/stamp.py $(STAMP_OPTIONS) $(STAMP_STAGES)

# run-time copies of the SRAM views
$(BUILD)/kit/%_TT_1p8V_25C.lib: $(STAMPS)/kit
	@mkdir -p $(@D)
	sed -e '$(SRAM_LIB_FILTER)' $(KIT)/sky130_sram_macros/lib/$*_TT_1p8V_25C.lib > $@

$(BUILD)/kit/%.lef: $(STAMPS)/kit
	@mkdir -p $(@D)
	python3 scripts/sram_views.py $(KIT)/sky130_sram_macros/lef/$*.lef $@

# each output depends on its own stamp and is only order-only on the output of the stage before
$(BUILD)/synth.v: $(STAMPS)/synth | $(MACRO_LIBS)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/synth.time $(YOSYS) -c flow/synth.tcl > $(BUILD)/logs/synth.log

$(BUILD)/scan.odb: $(STAMPS)/scan | $(BUILD)/synth.v $(MACRO_LEFS)
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/scan.time env THREADS=$(THREADS) $(OPENROAD) flow/scan.tcl > $(BUILD)/logs/scan.log

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan | $(BUILD)/scan.odb
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/floorplan.time env THREADS=$(THREADS) $(OPENROAD) flow/floorplan.tcl > $(BUILD)/logs/floorplan.log

$(BUILD)/global_place.odb: $(STAMPS)/global_place | $(BUILD)/floorplan.odb
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/global_place.time env THREADS=$(PLACE_THREADS) $(OPENROAD) flow/global_place.tcl > $(BUILD)/logs/global_place.log

$(BUILD)/stitch.odb: $(STAMPS)/stitch | $(BUILD)/global_place.odb
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/stitch.time env THREADS=$(THREADS) $(OPENROAD) flow/scan_stitch.tcl > $(BUILD)/logs/stitch.log

$(BUILD)/place.odb: $(STAMPS)/place | $(BUILD)/stitch.odb
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/place.time env THREADS=$(PLACE_THREADS) $(OPENROAD) flow/place.tcl > $(BUILD)/logs/place.log

$(BUILD)/cts.odb: $(STAMPS)/cts | $(BUILD)/place.odb
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/cts.time env THREADS=$(PLACE_THREADS) $(OPENROAD) flow/cts.tcl > $(BUILD)/logs/cts.log

$(BUILD)/global_route.odb: $(STAMPS)/global_route | $(BUILD)/cts.odb
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/global_route.time env THREADS=$(PLACE_THREADS) $(OPENROAD) flow/global_route.tcl > $(BUILD)/logs/global_route.log

$(BUILD)/route.odb: $(STAMPS)/route | $(BUILD)/global_route.odb
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/route.time env THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/route.tcl > $(BUILD)/logs/route.log

$(BUILD)/final.odb: $(STAMPS)/finish | $(BUILD)/$(FINISH_FROM).odb
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/finish.time env THREADS=$(THREADS) FINISH_FROM=$(FINISH_FROM) $(OPENROAD) flow/finish.tcl > $(BUILD)/logs/finish.log

$(BUILD)/$(DESIGN).spef: $(STAMPS)/extract | $(BUILD)/final.odb
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/extract.time env THREADS=$(THREADS) EXTRACT_DB=final.odb EXTRACT_SPEF=$(DESIGN).spef \
	  EXTRACT_RULES=$(PLATFORM)/rcx_patterns.rules EXTRACT_CORNERS='ss, tt and ff' $(OPENROAD) flow/extract.tcl > $(BUILD)/logs/extract.log

# the routed design's parasitics, for the ECO's timing repair: the kit's maximum rules at ss and minimum
# rules at ff, the extraction that sign-off times with. the platform's single set of rules had read setup
# 0.23 ns better at ss than sign-off (-0.405 against -0.635 ns, RTL proof pass). the route stage's database
# is extracted for the first ECO round, and the first round's for the second
define kit_extract
$(BUILD)/$(1)_slow.spef: $(STAMPS)/$(1)_extract | $(BUILD)/$(1).odb
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/extract_$(1).time sh -c "\
	  env THREADS=$(THREADS) EXTRACT_DB=$(1).odb EXTRACT_SPEF=$(1)_fast.spef EXTRACT_RULES=$(RCX_RULES_MIN) EXTRACT_CORNERS=ff \
	    $(OPENROAD) flow/extract.tcl > $(BUILD)/logs/extract_$(1)_fast.log && \
	  env THREADS=$(THREADS) EXTRACT_DB=$(1).odb EXTRACT_SPEF=$(1)_slow.spef EXTRACT_RULES=$(RCX_RULES_MAX) EXTRACT_CORNERS=ss \
	    $(OPENROAD) flow/extract.tcl > $(BUILD)/logs/extract_$(1)_slow.log"

$(1)_extract.after := $(1)
$(1)_extract.output := $(BUILD)/$(1)_slow.spef
$(1)_extract.reads := flow/extract.tcl $(RCX_RULES_MAX) $(RCX_RULES_MIN) $(SETUP_READS)
$(1)_extract.settings := THREADS $(SETUP_SETTINGS)
endef

# setup, hold, slew and capacitance repair on the extracted parasitics: the first round from the route stage,
# with the design routed again; the second from the first round's own extraction, since the nets that the
# first round changes are timed on estimates until they are routed and extracted, and it routes only the nets
# that it changes (ECO_KEEP_ROUTES), so that every other net keeps the wires that its extraction timed
# a round that stops in pin access writes its database and ends with code 3, and goes on in a new session
# (flow/eco.tcl, route_detail); six sessions at most
define eco_round
	rm -f $(BUILD)/logs/$(1).log $(BUILD)/logs/$(1).time; resume=0; for session in 1 2 3 4 5 6; do \
	  /usr/bin/time -a -f '%e s' -o $(BUILD)/logs/$(1).time env THREADS=$(ROUTE_THREADS) $(2) ECO_RESUME=$$resume \
	    $(OPENROAD) flow/eco.tcl >> $(BUILD)/logs/$(1).log; status=$$?; [ $$status -eq 3 ] || break; resume=1; \
	done; exit $$status
endef

$(BUILD)/eco.odb: $(STAMPS)/eco | $(BUILD)/route.odb $(BUILD)/route_slow.spef
	$(call eco_round,eco,)

ECO2_ENV := ECO_STAGE=eco2 ECO_FROM=eco ECO_KEPT_DIODES=ECO_ANTENNA_ ECO_KEEP_ROUTES=1
$(BUILD)/eco2.odb: $(STAMPS)/eco2 | $(BUILD)/eco.odb $(BUILD)/eco_slow.spef
	$(call eco_round,eco2,$(ECO2_ENV))

# a third round, as the second, from the second round's extraction: the nets that the second round changes
# are timed on estimates until they are routed, and on the first round's database of the clean run of
# 6ffa629 a second round alone left one of them 0.010 ns over the slew limit at sign-off
ECO3_ENV := ECO_STAGE=eco3 ECO_FROM=eco2 ECO_KEPT_DIODES=ECO2_ANTENNA_ ECO_KEEP_ROUTES=1
$(BUILD)/eco3.odb: $(STAMPS)/eco3 | $(BUILD)/eco2.odb $(BUILD)/eco2_slow.spef
	$(call eco_round,eco3,$(ECO3_ENV))

# a fourth round from the third round's extraction: on the release run's final database sign-off read 14
# pins over the slew limit at ss (worst _159060_/B at 1.302 ns) on nets that the third round changed and
# routed after its repair on estimates
ECO4_ENV := ECO_STAGE=eco4 ECO_FROM=eco3 ECO_KEPT_DIODES=ECO3_ANTENNA_ ECO_KEEP_ROUTES=1
$(BUILD)/eco4.odb: $(STAMPS)/eco4 | $(BUILD)/eco3.odb $(BUILD)/eco3_slow.spef
	$(call eco_round,eco4,$(ECO4_ENV))

$(BUILD)/$(DESIGN).gds: $(STAMPS)/gds | $(BUILD)/final.odb $(MACRO_LEFS)
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/gds.time $(PYTHON_EXE) scripts/stream_gds.py --def $(BUILD)/final.def --top $(TOP) \
	  --tech $(PLATFORM)/sky130hd.lyt --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --gds $(PLATFORM)/gds/sky130_fd_sc_hd.gds $(foreach m,$(SRAMS),$(KIT)/sky130_sram_macros/gds/$(m).gds) \
	  --out $@ > $(BUILD)/logs/gds.log

$(BUILD)/$(DESIGN).lef: $(STAMPS)/abstract | $(BUILD)/final.odb
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/abstract.time env THREADS=$(THREADS) $(OPENROAD) flow/abstract.tcl > $(BUILD)/logs/abstract.log
	python3 scripts/abstract_lef.py $(BUILD)/abstract_shapes.lef $@ --tech $(TECH_LEF) >> $(BUILD)/logs/abstract.log
	rm -f $(BUILD)/abstract_shapes.lef

# one session per corner for the timing models and the view check's references
define corner_views
$(BUILD)/$(DESIGN)__$(1).lib: $(STAMPS)/model_$(1) | $(BUILD)/final.odb $(BUILD)/$(DESIGN).spef
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/timing_model_$(1).time env CORNER=$(1) LIBERTY=$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib \
	  THREADS=$(THREADS) $(OPENROAD) flow/timing_model.tcl > $(BUILD)/logs/timing_model_$(1).log

$(BUILD)/reports/views_$(1).txt: $(STAMPS)/reference_$(1) | $(BUILD)/final.odb $(BUILD)/$(DESIGN).spef
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/views_reference_$(1).time env CORNER=$(1) LIBERTY=$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib \
	  REFERENCE=$$@ THREADS=$(THREADS) $(OPENROAD) scripts/view_reference.tcl > $(BUILD)/logs/views_reference_$(1).log

model_$(1).after := extract
model_$(1).output := $(BUILD)/$(DESIGN)__$(1).lib
model_$(1).reads := flow/timing_model.tcl flow/view_sdc.tcl $(SDC) $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib $(SRAM_LIB_SOURCES)
model_$(1).settings := TOP THREADS OPENROAD_VERSION SRAM_LIB_FILTER

reference_$(1).after := extract
reference_$(1).output := $(BUILD)/reports/views_$(1).txt
reference_$(1).reads := scripts/view_reference.tcl flow/view_sdc.tcl $(SDC) $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib $(SRAM_LIB_SOURCES)
reference_$(1).settings := TOP THREADS OPENROAD_VERSION SRAM_LIB_FILTER
endef
$(foreach corner,$(MODEL_CORNERS),$(eval $(call corner_views,$(corner))))

define mode_views
$(BUILD)/$(DESIGN)_$(1).sdc: $(STAMPS)/sdc_$(1) | $(BUILD)/final.odb
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/mode_sdc_$(1).time env MODE=$(1) $(OPENROAD) flow/mode_sdc.tcl > $(BUILD)/logs/mode_sdc_$(1).log

sdc_$(1).after := finish
sdc_$(1).output := $(BUILD)/$(DESIGN)_$(1).sdc
sdc_$(1).reads := flow/mode_sdc.tcl $(SDC) $(LIB_SLOW) $(SRAM_LIB_SOURCES)
sdc_$(1).settings := OPENROAD_VERSION SRAM_LIB_FILTER
endef
$(foreach mode,$(MODES),$(eval $(call mode_views,$(mode))))

# each view against the database it came from
check_views: views $(VIEW_REFERENCES) scripts/check_views.py
	$(PYTHON_EXE) scripts/check_views.py --build $(BUILD) --top $(DESIGN) --tech $(TECH_LEF) --corners $(MODEL_CORNERS) \
	  > $(BUILD)/reports/views.txt; status=$$?; cat $(BUILD)/reports/views.txt; exit $$status

# the view check's own test: bad copies of the good views must each fail
views_test: check_views
	tests/views/run.sh $(BUILD) $(DESIGN) $(TECH_LEF)

# insertion delay and skew at every corner, on the extracted design
clock_report: $(BUILD)/$(DESIGN).spef flow/clock_report.tcl
	status=0; for corner in slow typical fast; do \
	  env CORNER=$$corner THREADS=$(THREADS) $(OPENROAD) flow/clock_report.tcl > $(BUILD)/logs/clock_$$corner.log || status=1; \
	  cat $(BUILD)/reports/clock_$$corner.txt; \
	done; exit $$status

# the rule report on the routed design: clock trunks off met1 and met2, padding, reserved tracks
rules: $(BUILD)/final.odb scripts/rule_report.py
	python3 scripts/rule_report.py --build $(BUILD) --def $(BUILD)/final.def > $(BUILD)/reports/rules.txt; \
	  status=$$?; cat $(BUILD)/reports/rules.txt; exit $$status

# the rule report's own test: a good input passes and each bad copy fails its check alone
rules_test:
	tests/rule_report/run.sh

# the bench at 84, 126 and 140 feedback taps, each build with the top's DFE_TAPS set
taps:
	tests/taps/run.sh

# the mutant proofs: capture read address with no bound, bridge write data and fit divider digit bounded
proofs:
	tests/proofs/run.sh

# unit benches that catch mutants 103 and 107; each passes on the RTL and fails on its mutant
units:
	tests/divider/run.sh
	tests/bridge/run.sh

# scan shift through every chain of the final netlist
scan_shift: $(BUILD)/final.odb scripts/scan_shift.py $(MACRO_LIBS)
	python3 scripts/scan_shift.py --netlist $(BUILD)/final.v --chains $(BUILD)/reports/scan_chains.txt \
	  --work $(BUILD)/scan_shift --liberty $(MACRO_LIBS) > $(BUILD)/reports/scan_shift.txt; \
	  status=$$?; cat $(BUILD)/reports/scan_shift.txt; exit $$status

# four-state simulation of the RTL: no control output unknown after reset
xcheck:
	scripts/xcheck.sh

# carrier loop jitter and static phase error of the rtl against the model, at the reset and the narrow gains
nco_loop:
	python3 scripts/nco_loop.py --work $(BUILD)/nco_loop

# field-sync segments of the standard, and equalizer and pilot convergence on a vsb transmitter's signal, in rtl
# simulation of the whole block at 84 and 140 feedback taps
vsb_input:
	python3 scripts/vsb_input.py --work $(BUILD)/vsb_input

# everything to GDS, then the sign-off command in full beside the project's own checks, which run one after
# another while it runs (about 25 and 50 minutes; run in turn they took about 75)
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
# a failing check of the project's own does not stop the others or the sign-off run; the target fails at the end
SIGNOFF_JOBS := 8
signoff: views
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN) > $(BUILD)/logs/signoff.log 2>&1 & \
	signoff_pid=$$!; \
	for check in clock_report rules scan_shift xcheck nco_loop vsb_input check_views; do $(MAKE) $$check || { echo "$$check: FAILED"; status=1; }; done; \
	wait $$signoff_pid || status=1; \
	cat $(BUILD)/logs/signoff.log; \
	exit $$status

congestion: $(BUILD)/place.odb flow/congestion.tcl flow/routing_layers.tcl
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/congestion.time env THREADS=$(THREADS) $(OPENROAD) flow/congestion.tcl > $(BUILD)/logs/congestion.log

check: $(BUILD)/place.odb
	python3 scripts/check_floorplan.py --build $(BUILD)

early: $(BUILD)/place.odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/place.odb --out build/flow/early

kit: $(MACRO_LEFS) $(MACRO_LIBS)

# one-time adoption of a build folder made before the stamps: each stamp is written for the present inputs
# and dated just before its stage's outputs, and a stage with an output missing or older than the upstream
# outputs is left to rerun
# use it only on a folder built from exactly these inputs and settings, because no content is compared and a
# stage built from other inputs is then kept until one of its own inputs changes
adopt_stamps:
	@python3 scripts/stamp.py $(STAMP_OPTIONS) --adopt $(STAMP_STAGES)

# the landing check: bench, coverage and mutants on the RTL, the flow through global placement, the floorplan
# check, the early sign-off on the placed database, the rule report's own test, the bench at three tap counts,
# the mutant proofs and the unit benches
ci: kit
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/ci/function
	$(MAKE) $(BUILD)/global_place.odb
	python3 scripts/check_floorplan.py --build $(BUILD) --def $(BUILD)/global_place.def
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/global_place.odb --out build/ci/early
	tests/rule_report/run.sh
	tests/taps/run.sh
	tests/proofs/run.sh
	tests/divider/run.sh
	tests/bridge/run.sh
	python3 scripts/vsb_input.py --work $(BUILD)/vsb_input
	@echo "ci: 10 passed, 0 failed"

clean:
	rm -rf $(BUILD)

# stage inputs
# a stamp is rewritten only when the hash of the files, settings and upstream stamp listed here moves
# tcl scripts are followed through their source lines, and the scripts that they pull in need no entry
SRAM_LIB_SOURCES := $(foreach m,$(SRAMS),$(KIT)/sky130_sram_macros/lib/$(m)_TT_1p8V_25C.lib)
SRAM_LEF_SOURCES := $(foreach m,$(SRAMS),$(KIT)/sky130_sram_macros/lef/$(m).lef)
# the Liberty copy drops the 0.04 ns input slew limit, which no cell meets (the SDC sets its own)
SRAM_LIB_FILTER := /max_transition *: *0\.04 *;/d

# inputs shared by the openroad stages
SETUP_READS := flow/setup.tcl $(LIB_SLOW) $(LIB_FAST) $(SRAM_LIB_SOURCES)
SETUP_SETTINGS := OPENROAD_VERSION SRAM_LIB_FILTER

kit.output := $(MACRO_LEFS) $(MACRO_LIBS)
kit.reads := $(SRAM_LIB_SOURCES) $(SRAM_LEF_SOURCES) scripts/sram_views.py
kit.settings := SRAM_LIB_FILTER

synth.output := $(BUILD)/synth.v
synth.reads := flow/synth.tcl $(RTL) $(LIB_SLOW) $(SRAM_LIB_SOURCES)
synth.settings := TOP DFE_TAPS CLOCK_PERIOD_NS RTL YOSYS_VERSION SRAM_LIB_FILTER

scan.after := synth
scan.output := $(BUILD)/scan.odb
scan.reads := flow/scan.tcl $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF_SOURCES) scripts/sram_views.py $(SETUP_READS)
scan.settings := TOP THREADS $(SETUP_SETTINGS)

floorplan.after := scan
floorplan.output := $(BUILD)/floorplan.odb
floorplan.reads := flow/floorplan.tcl flow/strap_ends.tcl flow/parasitics.tcl flow/pins.tcl $(SETUP_READS)
floorplan.settings := THREADS $(SETUP_SETTINGS)

global_place.after := floorplan
global_place.output := $(BUILD)/global_place.odb
global_place.reads := flow/global_place.tcl flow/parasitics.tcl flow/padding.tcl flow/dont_use.tcl flow/keepouts.tcl flow/pins.tcl $(SDC) $(SETUP_READS)
global_place.settings := PLACE_THREADS SIGNOFF_MODE $(SETUP_SETTINGS)

stitch.after := global_place
stitch.output := $(BUILD)/stitch.odb
stitch.reads := flow/scan_stitch.tcl $(SETUP_READS)
stitch.settings := THREADS $(SETUP_SETTINGS)

place.after := stitch
place.output := $(BUILD)/place.odb
place.reads := flow/place.tcl flow/parasitics.tcl flow/padding.tcl flow/dont_use.tcl flow/reset_tree.tcl $(SDC) $(SETUP_READS)
place.settings := PLACE_THREADS SIGNOFF_MODE $(SETUP_SETTINGS)

cts.after := place
cts.output := $(BUILD)/cts.odb
cts.reads := flow/cts.tcl flow/clock_tree.tcl flow/parasitics.tcl flow/padding.tcl flow/dont_use.tcl flow/clock_gates.tcl flow/clock_balance.tcl $(SDC) $(SETUP_READS)
cts.settings := PLACE_THREADS SIGNOFF_MODE $(SETUP_SETTINGS)

global_route.after := cts
global_route.output := $(BUILD)/global_route.odb
global_route.reads := flow/global_route.tcl flow/routing_layers.tcl flow/parasitics.tcl flow/padding.tcl flow/dont_use.tcl $(SDC) $(SETUP_READS)
global_route.settings := PLACE_THREADS SIGNOFF_MODE $(SETUP_SETTINGS)

route.after := global_route
route.output := $(BUILD)/route.odb
route.reads := flow/route.tcl flow/routing_layers.tcl flow/decap.tcl flow/parasitics.tcl flow/padding.tcl flow/dont_use.tcl $(SDC) $(SETUP_READS)
route.settings := ROUTE_THREADS SIGNOFF_MODE $(SETUP_SETTINGS)

$(eval $(call kit_extract,route))
$(eval $(call kit_extract,eco))
$(eval $(call kit_extract,eco2))
$(eval $(call kit_extract,eco3))

eco.after := route_extract
eco.output := $(BUILD)/eco.odb
eco.reads := flow/eco.tcl flow/routing_layers.tcl flow/decap.tcl flow/parasitics.tcl flow/padding.tcl flow/dont_use.tcl $(SDC) $(SETUP_READS)
eco.settings := ROUTE_THREADS SIGNOFF_MODE $(SETUP_SETTINGS)

eco2.after := eco_extract
eco2.output := $(BUILD)/eco2.odb
eco2.reads := $(eco.reads)
eco2.settings := ROUTE_THREADS SIGNOFF_MODE ECO2_ENV $(SETUP_SETTINGS)

eco3.after := eco2_extract
eco3.output := $(BUILD)/eco3.odb
eco3.reads := $(eco.reads)
eco3.settings := ROUTE_THREADS SIGNOFF_MODE ECO3_ENV $(SETUP_SETTINGS)

eco4.after := eco3_extract
eco4.output := $(BUILD)/eco4.odb
eco4.reads := $(eco.reads)
eco4.settings := ROUTE_THREADS SIGNOFF_MODE ECO4_ENV $(SETUP_SETTINGS)

finish.after := $(FINISH_FROM)
finish.output := $(BUILD)/final.odb
finish.reads := flow/finish.tcl $(SETUP_READS)
finish.settings := TOP THREADS FINISH_FROM $(SETUP_SETTINGS)

extract.after := finish
extract.output := $(BUILD)/$(DESIGN).spef
extract.reads := flow/extract.tcl $(PLATFORM)/rcx_patterns.rules $(SETUP_READS)
extract.settings := THREADS $(SETUP_SETTINGS)

gds.after := finish
gds.output := $(BUILD)/$(DESIGN).gds
gds.reads := scripts/stream_gds.py $(PLATFORM)/sky130hd.lyt $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF_SOURCES) scripts/sram_views.py \
  $(PLATFORM)/gds/sky130_fd_sc_hd.gds $(foreach m,$(SRAMS),$(KIT)/sky130_sram_macros/gds/$(m).gds)
gds.settings := TOP

abstract.after := finish
abstract.output := $(BUILD)/$(DESIGN).lef
abstract.reads := flow/abstract.tcl scripts/abstract_lef.py $(TECH_LEF)
abstract.settings := THREADS OPENROAD_VERSION

STAGES := kit synth scan floorplan global_place stitch place cts global_route route route_extract eco eco_extract eco2 eco2_extract eco3 eco3_extract eco4 finish extract gds \
  abstract $(foreach corner,$(MODEL_CORNERS),model_$(corner) reference_$(corner)) $(foreach mode,$(MODES),sdc_$(mode))
quote = '$(subst ','\'',$(1))'
stage_arguments = --stage $(1) $(if $($(1).after),--after $($(1).after)) --output $($(1).output) --read $($(1).reads) \
  $(foreach name,$($(1).settings),--set $(call quote,$(name)=$($(name))))
STAMP_STAGES = $(foreach stage,$(STAGES),$(call stage_arguments,$(stage)))

# the stamps are brought up to date while the makefile is read, ahead of any decision on a stage
# tool versions count as settings and the command variables do not, so that a stub can stand in for a tool
ifneq ($(filter-out clean xcheck rules_test,$(or $(MAKECMDGOALS),all)),)
YOSYS_VERSION := $(shell yosys -V 2>&1)
OPENROAD_VERSION := $(shell openroad -version 2>&1)
STAMP_OUTPUT := $(shell python3 scripts/stamp.py $(STAMP_OPTIONS) $(STAMP_STAGES))
ifneq ($(.SHELLSTATUS),0)
$(error the stage stamps could not be brought up to date)
endif
endif
