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
# detailed routing passes: three, so that a full run fits a working day; the violations left are sign-off's
ROUTE_PASSES := 3

KIT := $(PDK_ROOT)/sky130A/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/sky130hd
PYTHON_EXE ?= python3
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

.PHONY: all synth scan floorplan global_place stitch place cts global_route route eco finish views clock_report rules rules_test scan_shift xcheck signoff congestion check early ci clean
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
finish: $(BUILD)/final.odb
views: $(BUILD)/$(DESIGN).gds $(BUILD)/$(DESIGN).spef

# run-time copies of the SRAM views
# the Liberty copy drops the 0.04 ns input slew limit, which no cell meets (the SDC sets its own)
$(BUILD)/kit/%_TT_1p8V_25C.lib: $(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

$(BUILD)/kit/%.lef: $(KIT)/sky130_sram_macros/lef/%.lef scripts/sram_views.py
	@mkdir -p $(@D)
	python3 scripts/sram_views.py $< $@

$(BUILD)/synth.v: $(RTL) flow/synth.tcl $(MACRO_LIBS)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/synth.time $(YOSYS) -c flow/synth.tcl > $(BUILD)/logs/synth.log

$(BUILD)/scan.odb: $(BUILD)/synth.v flow/scan.tcl flow/setup.tcl $(MACRO_LEFS)
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/scan.time env THREADS=$(THREADS) $(OPENROAD) flow/scan.tcl > $(BUILD)/logs/scan.log

$(BUILD)/floorplan.odb: $(BUILD)/scan.odb flow/floorplan.tcl flow/setup.tcl $(SDC)
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/floorplan.time env THREADS=$(THREADS) $(OPENROAD) flow/floorplan.tcl > $(BUILD)/logs/floorplan.log

$(BUILD)/global_place.odb: $(BUILD)/floorplan.odb flow/global_place.tcl flow/pins.tcl flow/padding.tcl flow/dont_use.tcl flow/setup.tcl $(SDC)
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/global_place.time env THREADS=$(PLACE_THREADS) $(OPENROAD) flow/global_place.tcl > $(BUILD)/logs/global_place.log

$(BUILD)/stitch.odb: $(BUILD)/global_place.odb flow/scan_stitch.tcl flow/setup.tcl
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/stitch.time env THREADS=$(THREADS) $(OPENROAD) flow/scan_stitch.tcl > $(BUILD)/logs/stitch.log

$(BUILD)/place.odb: $(BUILD)/stitch.odb flow/place.tcl flow/padding.tcl flow/dont_use.tcl flow/setup.tcl $(SDC)
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/place.time env THREADS=$(PLACE_THREADS) $(OPENROAD) flow/place.tcl > $(BUILD)/logs/place.log

$(BUILD)/cts.odb: $(BUILD)/place.odb flow/cts.tcl flow/clock_gates.tcl flow/padding.tcl flow/dont_use.tcl flow/setup.tcl $(SDC)
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/cts.time env THREADS=$(PLACE_THREADS) $(OPENROAD) flow/cts.tcl > $(BUILD)/logs/cts.log

$(BUILD)/global_route.odb: $(BUILD)/cts.odb flow/global_route.tcl flow/parasitics.tcl flow/padding.tcl flow/dont_use.tcl flow/setup.tcl $(SDC)
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/global_route.time env THREADS=$(PLACE_THREADS) $(OPENROAD) flow/global_route.tcl > $(BUILD)/logs/global_route.log

$(BUILD)/route.odb: $(BUILD)/global_route.odb flow/route.tcl flow/padding.tcl flow/dont_use.tcl flow/setup.tcl $(SDC)
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/route.time env THREADS=$(ROUTE_THREADS) ROUTE_PASSES=$(ROUTE_PASSES) $(OPENROAD) flow/route.tcl > $(BUILD)/logs/route.log

$(BUILD)/final.odb: $(BUILD)/route.odb flow/finish.tcl flow/setup.tcl
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/finish.time env THREADS=$(THREADS) $(OPENROAD) flow/finish.tcl > $(BUILD)/logs/finish.log

$(BUILD)/$(DESIGN).spef: $(BUILD)/final.odb flow/extract.tcl
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/extract.time env THREADS=$(THREADS) PLATFORM=$(PLATFORM) EXTRACT_DB=final.odb EXTRACT_SPEF=$(DESIGN).spef \
	  $(OPENROAD) flow/extract.tcl > $(BUILD)/logs/extract.log

# the routed design's parasitics, for the ECO's timing repair
$(BUILD)/route.spef: $(BUILD)/route.odb flow/extract.tcl
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/extract_route.time env THREADS=$(THREADS) PLATFORM=$(PLATFORM) EXTRACT_DB=route.odb EXTRACT_SPEF=route.spef \
	  $(OPENROAD) flow/extract.tcl > $(BUILD)/logs/extract_route.log

# setup and hold repair on the extracted parasitics, with the changed nets routed again
$(BUILD)/eco.odb: $(BUILD)/route.odb $(BUILD)/route.spef flow/eco.tcl flow/padding.tcl flow/dont_use.tcl flow/setup.tcl $(SDC)
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/eco.time env THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco.tcl > $(BUILD)/logs/eco.log

$(BUILD)/$(DESIGN).gds: $(BUILD)/final.odb scripts/stream_gds.py
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/gds.time $(PYTHON_EXE) scripts/stream_gds.py --def $(BUILD)/final.def --top $(TOP) \
	  --tech $(PLATFORM)/sky130hd.lyt --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --gds $(PLATFORM)/gds/sky130_fd_sc_hd.gds $(foreach m,$(SRAMS),$(KIT)/sky130_sram_macros/gds/$(m).gds) \
	  --out $@ > $(BUILD)/logs/gds.log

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

# scan shift through every chain of the final netlist
scan_shift: $(BUILD)/final.odb scripts/scan_shift.py $(MACRO_LIBS)
	python3 scripts/scan_shift.py --netlist $(BUILD)/final.v --chains $(BUILD)/reports/scan_chains.txt \
	  --work $(BUILD)/scan_shift --liberty $(MACRO_LIBS) > $(BUILD)/reports/scan_shift.txt; \
	  status=$$?; cat $(BUILD)/reports/scan_shift.txt; exit $$status

# four-state simulation of the RTL: no control output unknown after reset
xcheck:
	scripts/xcheck.sh

# everything to GDS, the project's own checks, then the sign-off command in full
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
# a failing check of the project's own does not stop the others or the sign-off run; the target fails at the end
signoff: views
	status=0; \
	for check in clock_report rules scan_shift xcheck; do $(MAKE) $$check || { echo "$$check: FAILED"; status=1; }; done; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN) || status=1; \
	exit $$status

congestion: $(BUILD)/place.odb flow/congestion.tcl
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/congestion.time env THREADS=$(THREADS) $(OPENROAD) flow/congestion.tcl > $(BUILD)/logs/congestion.log

check: $(BUILD)/place.odb
	python3 scripts/check_floorplan.py --build $(BUILD)

early: $(BUILD)/place.odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/place.odb --out build/flow/early

kit: $(MACRO_LEFS) $(MACRO_LIBS)

# the landing check: bench, coverage and mutants on the RTL, the flow through global placement, the floorplan
# check, the early sign-off on the placed database and the rule report's own test
ci: kit
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/ci/function
	$(MAKE) $(BUILD)/global_place.odb
	python3 scripts/check_floorplan.py --build $(BUILD) --def $(BUILD)/global_place.def
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/global_place.odb --out build/ci/early
	tests/rule_report/run.sh
	@echo "ci: 5 passed, 0 failed"

clean:
	rm -rf $(BUILD)
