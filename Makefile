BUILD ?= build
RTL ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),rtl/brx_pkg.sv $(filter-out rtl/brx_pkg.sv,$(sort $(wildcard rtl/*.sv))))

WORK = $(abspath $(BUILD))/orfs
RESULTS = $(WORK)/results/ihp-sg13g2/brx/base
ECO1_RESULTS = $(WORK)/results/ihp-sg13g2/brx/eco_1
ECO_RESULTS = $(WORK)/results/ihp-sg13g2/brx/eco
MEND_RESULTS = $(WORK)/results/ihp-sg13g2/brx/eco_mend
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
CTS_INPUTS = flow/cts.mk $(wildcard flow/cts*.tcl) flow/core_tree.tcl flow/lane_groups.tcl
ROUTE_INPUTS = flow/route.mk $(wildcard flow/route*.tcl)
ECO_INPUTS = flow/eco.tcl flow/eco_ndr.tcl
MEND_INPUTS = flow/eco_mend.tcl flow/eco_mend_find.tcl flow/eco_mend_pad.tcl
VIEWS_INPUTS = $(wildcard flow/views*.tcl) flow/brx_scan_ports.sdc flow/brx_shift.sdc

SYNTH_KEY := $(call chain,$(RTL),$(SYNTH_INPUTS))
FLOORPLAN_KEY := $(call chain,$(SYNTH_KEY),$(FLOORPLAN_INPUTS))
PLACE_KEY := $(call chain,$(FLOORPLAN_KEY),$(PLACE_INPUTS))
CTS_KEY := $(call chain,$(PLACE_KEY),$(CTS_INPUTS))
GRT_KEY := $(call chain,$(CTS_KEY),$(ROUTE_INPUTS))
ROUTE_KEY := $(call chain,$(GRT_KEY),)
FINAL_KEY := $(call chain,$(ROUTE_KEY),)
ECO1_KEY := $(call chain,$(FINAL_KEY),$(ECO_INPUTS))
ECO_KEY := $(call chain,$(ECO1_KEY) second,)
MEND_KEY := $(call chain,$(ECO_KEY),$(MEND_INPUTS))
VIEWS_KEY := $(call chain,$(MEND_KEY),$(VIEWS_INPUTS))

.PHONY: synth floorplan place cts grt route final eco mend views signoff clean
synth: $(STAMPS)/synth-$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
place: $(STAMPS)/place-$(PLACE_KEY)
	@echo "placed database: $(RESULTS)/3_place.odb"
cts: $(STAMPS)/cts-$(CTS_KEY)
grt: $(STAMPS)/grt-$(GRT_KEY)
route: $(STAMPS)/route-$(ROUTE_KEY)
final: $(STAMPS)/final-$(FINAL_KEY)
views: $(STAMPS)/views-$(VIEWS_KEY)
	@echo "views: $(VIEWS)"
eco: $(STAMPS)/eco-$(ECO_KEY)
	@echo "second ECO round: $(ECO_RESULTS)/6_final.odb"
mend: $(STAMPS)/mend-$(MEND_KEY)
	@echo "signed-off layout: $(MEND_RESULTS)/6_final.odb and 6_final.gds"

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

# ECO rounds on the routed database (flow/eco.tcl). The first, in the flow
# variant 'eco_1', reads the sign-off extraction of the routed database for
# each corner's parasitics, repairs both modes, routes the changed nets again,
# and the flow's final report and GDS stages write its layout. The second, in
# the variant 'eco', does the same from the sign-off extraction of the
# first's layout, so that it repairs what rerouting changed; its layout is the
# signed-off one.
# eco_round: variant, input results, input SDC, and the variant that
# sign-off extracts
define eco_round
rm -rf $(WORK)/results/ihp-sg13g2/brx/$(1) $(abspath $(BUILD))/$(1)_parasitics
mkdir -p $(WORK)/results/ihp-sg13g2/brx/$(1)
cp $(2)/6_final.odb $(WORK)/results/ihp-sg13g2/brx/$(1)/6_eco_in.odb
cp $(3) $(WORK)/results/ihp-sg13g2/brx/$(1)/6_eco_in.sdc
cp $(2)/scan_chains.txt $(WORK)/results/ihp-sg13g2/brx/$(1)/scan_chains.txt
-signoff run signoff/brx.toml -D variant=$(4) --only parasitics -j $(ROUTE_CORES) --out $(abspath $(BUILD))/$(1)_parasitics
test -s $(abspath $(BUILD))/$(1)_parasitics/parasitics/slow_1p08V_125C.spef
test -s $(abspath $(BUILD))/$(1)_parasitics/parasitics/fast_1p32V_m40C.spef
$(ORFS) FLOW_VARIANT=$(1) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco BRX_SPEF_DIR=$(abspath $(BUILD))/$(1)_parasitics/parasitics run
test -s $(WORK)/results/ihp-sg13g2/brx/$(1)/6_1_fill.odb
$(ORFS) FLOW_VARIANT=$(1) NUM_CORES=$(ROUTE_CORES) do-6_report do-gds
endef

$(STAMPS)/eco1-$(ECO1_KEY): $(STAMPS)/final-$(FINAL_KEY)
	rm -f $(STAMPS)/eco1-* $(STAMPS)/eco-*
	$(call eco_round,eco_1,$(RESULTS),$(RESULTS)/6_final.sdc,base)
	touch $@

$(STAMPS)/eco-$(ECO_KEY): $(STAMPS)/eco1-$(ECO1_KEY)
	rm -f $(STAMPS)/eco-* $(STAMPS)/mend-*
	$(call eco_round,eco,$(ECO1_RESULTS),$(ECO1_RESULTS)/6_1_fill.sdc,eco_1)
	touch $@

# hand-over views of the signed-off layout in one folder: abstract LEF, a
# timing model for each corner and an SDC for each mode and corner, all from
# the sign-off extraction, one corner a session. Each SDC is then read in
# OpenSTA alone with the netlist, and its port delays are compared with those
# of its sign-off form.
VIEWS = $(abspath $(BUILD))/views
VIEWS_PARASITICS = $(abspath $(BUILD))/views_parasitics
VIEWS_SDC_func = $(CURDIR)/flow/brx_func.sdc $(CURDIR)/flow/brx_scan_ports.sdc
VIEWS_SDC_shift = $(CURDIR)/flow/brx_shift.sdc

# mend step: the sign-off extraction of the second round's layout at every
# corner, the chains that bring the SRAM clock pins within the core tree's
# skew limit at slow, the clock buffers over the clock slew limit at typical, the cells
# sized up on paths under the setup margin and the clock buffers whose
# registers come near the insertion limit at slow, and the data pins under
# the hold margin at every corner in either mode with those sizes and chains
# applied, each found in a session of one corner and mode (flow/eco_mend_find.tcl), then sized or
# given a delay cell and routed again (flow/eco_mend.tcl) in the variant
# 'eco_mend', whose layout is the signed-off one
comma := ,
MEND_PARASITICS = $(abspath $(BUILD))/mend_parasitics
MEND_LIST = $(MEND_RESULTS)/mend_list.txt
mend_find = env BRX_ODB=$(ECO_RESULTS)/6_final.odb BRX_CORNER=$(1) BRX_SDC="$(2)" \
  BRX_SPEF=$$(ls $(MEND_PARASITICS)/parasitics/$(1)_*.spef) BRX_MEND_LIST=$(MEND_LIST) BRX_MEND_CHECKS=$(3) \
  openroad -exit -no_init -no_splash -threads 1 flow/eco_mend_find.tcl

$(STAMPS)/mend-$(MEND_KEY): $(STAMPS)/eco-$(ECO_KEY)
	rm -f $(STAMPS)/mend-*
	rm -rf $(MEND_RESULTS) $(MEND_PARASITICS)
	mkdir -p $(MEND_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(MEND_RESULTS)/6_eco_in.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(MEND_RESULTS)/6_eco_in.sdc
	cp $(ECO_RESULTS)/scan_chains.txt $(MEND_RESULTS)/scan_chains.txt
	-signoff run signoff/brx.toml -D variant=eco --only parasitics -j $(ROUTE_CORES) --out $(MEND_PARASITICS)
	test -s $(MEND_PARASITICS)/parasitics/typ_1p20V_25C.spef
	test -s $(MEND_PARASITICS)/parasitics/fast_1p32V_m40C.spef
	test -s $(MEND_PARASITICS)/parasitics/slow_1p08V_125C.spef
	: > $(MEND_LIST)
	$(call mend_find,slow,$(VIEWS_SDC_func),sram) > $(MEND_RESULTS)/mend_slow_sram.log 2>&1
	grep -q "RESULT PASS" $(MEND_RESULTS)/mend_slow_sram.log
	$(call mend_find,typ,$(VIEWS_SDC_func),slew) > $(MEND_RESULTS)/mend_typ_func.log 2>&1
	grep -q "RESULT PASS" $(MEND_RESULTS)/mend_typ_func.log
	$(call mend_find,slow,$(VIEWS_SDC_func),setup$(comma)insertion) > $(MEND_RESULTS)/mend_slow_func.log 2>&1
	grep -q "RESULT PASS" $(MEND_RESULTS)/mend_slow_func.log
	for corner in slow typ fast; do \
	  for mode in func shift; do \
	    case $$mode in func) sdc="$(VIEWS_SDC_func)" ;; shift) sdc="$(VIEWS_SDC_shift)" ;; esac; \
	    $(call mend_find,$${corner},$$sdc,hold) > $(MEND_RESULTS)/mend_hold_$${mode}_$$corner.log 2>&1; \
	    grep -q "RESULT PASS" $(MEND_RESULTS)/mend_hold_$${mode}_$$corner.log || exit 1; \
	  done; \
	done
	cat $(MEND_LIST)
	$(ORFS) FLOW_VARIANT=eco_mend NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/flow/eco_mend.tcl RUN_LOG_NAME_STEM=6_mend BRX_MEND_LIST=$(MEND_LIST) run
	test -s $(MEND_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco_mend NUM_CORES=$(ROUTE_CORES) do-6_report do-gds
	touch $@

$(STAMPS)/views-$(VIEWS_KEY): $(STAMPS)/mend-$(MEND_KEY)
	rm -f $(STAMPS)/views-*
	rm -rf $(VIEWS_PARASITICS) $(VIEWS)
	rm -f $(MEND_RESULTS)/brx.lef $(MEND_RESULTS)/brx_*
	-signoff run signoff/brx.toml --only parasitics -j $(ROUTE_CORES) --out $(VIEWS_PARASITICS)
	test -s $(VIEWS_PARASITICS)/parasitics/slow_1p08V_125C.spef
	test -s $(VIEWS_PARASITICS)/parasitics/fast_1p32V_m40C.spef
	for corner in slow fast; do \
	  spef=$$(ls $(VIEWS_PARASITICS)/parasitics/$${corner}_*.spef) && \
	  $(ORFS) FLOW_VARIANT=eco_mend CORNERS=$$corner BRX_VIEW_CORNER=$$corner BRX_SPEF=$$spef \
	    RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	  test -s $(MEND_RESULTS)/brx_$$corner.lib || exit 1; \
	  for mode in func shift; do \
	    case $$mode in func) sdc="$(VIEWS_SDC_func)" ;; shift) sdc="$(VIEWS_SDC_shift)" ;; esac; \
	    $(ORFS) FLOW_VARIANT=eco_mend CORNERS=$$corner BRX_VIEW_CORNER=$$corner BRX_VIEW_MODE=$$mode \
	      BRX_VIEW_SDC="$$sdc" BRX_SPEF=$$spef \
	      RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_$${mode}_$$corner run || exit 1; \
	    test -s $(MEND_RESULTS)/brx_$${mode}_$${corner}_ports.txt || exit 1; \
	  done; \
	done
	test -s $(MEND_RESULTS)/brx.lef
	test -s $(MEND_RESULTS)/brx.v
	test -s $(MEND_RESULTS)/brx_pins.csv
	mkdir -p $(VIEWS)
	cp $(MEND_RESULTS)/6_final.gds $(VIEWS)/brx.gds
	cp $(MEND_RESULTS)/brx.v $(MEND_RESULTS)/brx.lef $(MEND_RESULTS)/brx_pins.csv $(VIEWS)
	for corner in slow fast; do \
	  cp $(MEND_RESULTS)/brx_$$corner.lib $(MEND_RESULTS)/brx_func_$$corner.sdc \
	    $(MEND_RESULTS)/brx_shift_$$corner.sdc $(VIEWS) || exit 1; \
	  cp $(VIEWS_PARASITICS)/parasitics/$${corner}_*.spef $(VIEWS)/brx_$$corner.spef || exit 1; \
	done
	for corner in slow fast; do \
	  for mode in func shift; do \
	    env -i PATH="$$PATH" BRX_VIEW_NETLIST=$(VIEWS)/brx.v BRX_VIEW_SDC=$(VIEWS)/brx_$${mode}_$$corner.sdc \
	      BRX_VIEW_SPEF=$(VIEWS)/brx_$$corner.spef BRX_VIEW_PORTS=$(MEND_RESULTS)/brx_$${mode}_$${corner}_ports.txt \
	      sta -no_init -no_splash -threads 1 -exit $(CURDIR)/flow/views_read.tcl || exit 1; \
	  done; \
	done
	touch $@

# the whole sign-off, and the project's own checks on the signed-off layout
# beside it, on the cores that the sign-off leaves
SIGNOFF_JOBS = 12

signoff: views
	status=0; \
	sh scripts/own_checks.sh $(BUILD) > $(abspath $(BUILD))/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/brx.toml --record -j $(SIGNOFF_JOBS) || status=1; \
	wait $$own || status=1; \
	cat $(abspath $(BUILD))/own_checks.log; \
	exit $$status

clean:
	rm -rf $(WORK) $(STAMPS) $(abspath $(BUILD))/cell_count.txt
