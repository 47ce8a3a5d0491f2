BUILD ?= build
RTL ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),rtl/brx_pkg.sv $(filter-out rtl/brx_pkg.sv,$(sort $(wildcard rtl/*.sv))))

WORK = $(abspath $(BUILD))/orfs
RESULTS = $(WORK)/results/ihp-sg13g2/brx/base
STAMPS = $(abspath $(BUILD))/stamps
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(WORK) VERILOG_FILES="$(abspath $(RTL))"

# routing runs on more threads, pinned so that runs repeat
ROUTE_CORES = 12

hash = $(shell cat $(1) /dev/null 2>/dev/null | sha1sum | cut -c1-16)
chain = $(shell (echo $(1); cat $(2) /dev/null 2>/dev/null) | sha1sum | cut -c1-16)

# stage inputs
# a stage runs again when the hash of its inputs, chained with the earlier
# stages' hashes, names no stamp
SYNTH_INPUTS = $(RTL) flow/config.mk flow/brx_func.sdc flow/synth_keep.tcl
FLOORPLAN_INPUTS = flow/outline.tcl flow/rows.tcl flow/pins.tcl flow/macros.tcl flow/tracks.tcl \
                   flow/layers.tcl flow/grid.tcl flow/scan.tcl
PLACE_INPUTS = flow/regions.tcl
CTS_INPUTS = flow/cts.mk $(wildcard flow/cts*.tcl)
ROUTE_INPUTS = flow/route.mk $(wildcard flow/route*.tcl)

SYNTH_KEY := $(call chain,$(RTL),$(SYNTH_INPUTS))
FLOORPLAN_KEY := $(call chain,$(SYNTH_KEY),$(FLOORPLAN_INPUTS))
PLACE_KEY := $(call chain,$(FLOORPLAN_KEY),$(PLACE_INPUTS))
CTS_KEY := $(call chain,$(PLACE_KEY),$(CTS_INPUTS))
GRT_KEY := $(call chain,$(CTS_KEY),$(ROUTE_INPUTS))
ROUTE_KEY := $(call chain,$(GRT_KEY),)
FINAL_KEY := $(call chain,$(ROUTE_KEY),)

.PHONY: synth floorplan place cts grt route final clean
synth: $(STAMPS)/synth-$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
place: $(STAMPS)/place-$(PLACE_KEY)
	@echo "placed database: $(RESULTS)/3_place.odb"
cts: $(STAMPS)/cts-$(CTS_KEY)
grt: $(STAMPS)/grt-$(GRT_KEY)
route: $(STAMPS)/route-$(ROUTE_KEY)
final: $(STAMPS)/final-$(FINAL_KEY)

$(STAMPS)/synth-$(SYNTH_KEY):
	mkdir -p $(STAMPS) $(RESULTS)
	rm -f $(STAMPS)/*
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	BRX_ODB=$(RESULTS)/1_synth.odb openroad -no_init -no_splash -exit flow/cell_count.tcl \
	  | sed -n '/^unit/,$$p' | tee $(abspath $(BUILD))/cell_count.txt
	@echo "netlist: $(RESULTS)/1_2_yosys.v"
	touch $@

$(STAMPS)/floorplan-$(FLOORPLAN_KEY): $(STAMPS)/synth-$(SYNTH_KEY)
	rm -f $(STAMPS)/floorplan-* $(STAMPS)/place-* $(STAMPS)/cts-* $(STAMPS)/grt-* $(STAMPS)/route-* $(STAMPS)/final-*
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place-$(PLACE_KEY): $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
	rm -f $(STAMPS)/place-* $(STAMPS)/cts-* $(STAMPS)/grt-* $(STAMPS)/route-* $(STAMPS)/final-*
	$(ORFS) do-place
	touch $@

$(STAMPS)/cts-$(CTS_KEY): $(STAMPS)/place-$(PLACE_KEY)
	rm -f $(STAMPS)/cts-* $(STAMPS)/grt-* $(STAMPS)/route-* $(STAMPS)/final-*
	$(ORFS) do-cts
	touch $@

$(STAMPS)/grt-$(GRT_KEY): $(STAMPS)/cts-$(CTS_KEY)
	rm -f $(STAMPS)/grt-* $(STAMPS)/route-* $(STAMPS)/final-*
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_1_grt
	touch $@

$(STAMPS)/route-$(ROUTE_KEY): $(STAMPS)/grt-$(GRT_KEY)
	rm -f $(STAMPS)/route-* $(STAMPS)/final-*
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(STAMPS)/final-$(FINAL_KEY): $(STAMPS)/route-$(ROUTE_KEY)
	rm -f $(STAMPS)/final-*
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-finish do-gds
	touch $@

clean:
	rm -rf $(WORK) $(STAMPS) $(abspath $(BUILD))/cell_count.txt
