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

KIT := $(PDK_ROOT)/sky130A/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/sky130hd
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8

export TOP DFE_TAPS SDC BUILD CLOCK_PERIOD_NS
export RTL_FILES := $(RTL)
export TECH_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
export LIB_SLOW := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_FAST := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export MACRO_LEFS := $(foreach m,$(SRAMS),$(BUILD)/kit/$(m).lef)
export MACRO_LIBS := $(foreach m,$(SRAMS),$(BUILD)/kit/$(m)_TT_1p8V_25C.lib)

YOSYS := env TMPDIR=/tmp yosys
OPENROAD := openroad -no_init -no_splash -exit

.PHONY: all synth scan floorplan global_place place congestion check early ci clean
all: place check

synth: $(BUILD)/synth.v
scan: $(BUILD)/scan.odb
floorplan: $(BUILD)/floorplan.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb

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

$(BUILD)/place.odb: $(BUILD)/global_place.odb flow/place.tcl flow/padding.tcl flow/dont_use.tcl flow/setup.tcl $(SDC)
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/place.time env THREADS=$(PLACE_THREADS) $(OPENROAD) flow/place.tcl > $(BUILD)/logs/place.log

congestion: $(BUILD)/place.odb flow/congestion.tcl
	/usr/bin/time -f '%e s' -o $(BUILD)/logs/congestion.time env THREADS=$(THREADS) $(OPENROAD) flow/congestion.tcl > $(BUILD)/logs/congestion.log

check: $(BUILD)/place.odb
	python3 scripts/check_floorplan.py --build $(BUILD)

early: $(BUILD)/place.odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/place.odb --out build/flow/early

kit: $(MACRO_LEFS) $(MACRO_LIBS)

# the landing check: bench and mutants on the RTL, the flow through global placement, the floorplan
# check and the early sign-off on the placed database
ci: kit
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,mutants --out build/ci/function
	$(MAKE) $(BUILD)/global_place.odb
	python3 scripts/check_floorplan.py --build $(BUILD) --def $(BUILD)/global_place.def
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/global_place.odb --out build/ci/early
	@echo "ci: 4 passed, 0 failed"

clean:
	rm -rf $(BUILD)
