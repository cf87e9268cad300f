FLOW_BUILD ?= build/flow
FLOW_THREADS := 8
FLOW_RTL ?= rtl/dce_pkg.sv $(filter-out rtl/dce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_CI_ODB := $(FLOW_BUILD)/global/malekula_dce.odb
FLOW_PLACED_ODB := $(FLOW_BUILD)/place/malekula_dce.odb
FLOW_TIME = /usr/bin/time -a -o $(FLOW_LOGS)/times.txt -f '$(1) %e s %M KB'
FLOW_OPENROAD := env FLOW_BUILD=$(FLOW_BUILD) nice openroad -no_init -threads $(FLOW_THREADS) -exit
FLOW_COMMON := flow/load.tcl flow/settings.tcl

# A stage reruns only when the content of its inputs or of an earlier stage's inputs changes: its stamp is named by a
# hash of both.
flow_key = $(shell (echo $(2); cat $(1)) | sha1sum | cut -c1-16)
FLOW_KEY_views := $(call flow_key,flow/macro_views.tcl,)
FLOW_KEY_synth := $(call flow_key,$(FLOW_RTL) flow/config.mk flow/synth_keep.tcl,$(FLOW_KEY_views))
FLOW_KEY_floorplan := $(call flow_key,flow/floorplan.tcl $(FLOW_COMMON),$(FLOW_KEY_synth))
FLOW_KEY_pins := $(call flow_key,flow/pins.tcl $(FLOW_COMMON),$(FLOW_KEY_floorplan))
FLOW_KEY_pdn := $(call flow_key,flow/pdn.tcl $(FLOW_COMMON),$(FLOW_KEY_pins))
FLOW_KEY_global := $(call flow_key,flow/global_place.tcl constraints/func.sdc $(FLOW_COMMON),$(FLOW_KEY_pdn))
FLOW_KEY_place := $(call flow_key,flow/place.tcl constraints/func.sdc $(FLOW_COMMON),$(FLOW_KEY_global))
FLOW_KEY_cts := $(call flow_key,flow/cts.tcl constraints/func.sdc $(FLOW_COMMON),$(FLOW_KEY_place))
FLOW_KEY_hold := $(call flow_key,flow/hold.tcl constraints/func.sdc $(FLOW_COMMON),$(FLOW_KEY_cts))
FLOW_KEY_global_route := $(call flow_key,flow/global_route.tcl constraints/func.sdc $(FLOW_COMMON),$(FLOW_KEY_hold))
FLOW_KEY_detail_route := $(call flow_key,flow/detail_route.tcl $(FLOW_COMMON),$(FLOW_KEY_global_route))
FLOW_KEY_eco := $(call flow_key,flow/eco_clocks.tcl flow/eco.tcl flow/eco_hold.tcl flow/eco_lib.tcl flow/eco_settings.tcl \
    flow/eco_session.tcl flow/extract.tcl constraints/func.sdc $(FLOW_COMMON),$(FLOW_KEY_detail_route))
FLOW_KEY_eco_fix := $(call flow_key,flow/eco_clocks.tcl flow/eco_fix.tcl flow/eco_fix_hold.tcl flow/eco_lib.tcl \
    flow/eco_route_cycles.tcl flow/eco_settings.tcl flow/eco_session.tcl flow/extract.tcl constraints/func.sdc $(FLOW_COMMON),$(FLOW_KEY_eco))
FLOW_KEY_eco_patch := $(call flow_key,flow/eco_patch_extract.tcl flow/eco_patch.tcl flow/eco_patch_antennas.tcl \
    flow/eco_room.tcl flow/eco_ports.tcl flow/eco_lib.tcl flow/eco_route_cycles.tcl flow/eco_settings.tcl flow/eco_session.tcl \
    flow/extract.tcl constraints/func.sdc \
    $(FLOW_COMMON),$(FLOW_KEY_eco_fix))
FLOW_KEY_final := $(call flow_key,flow/final.tcl flow/extract.tcl flow/stream.sh $(FLOW_COMMON),$(FLOW_KEY_eco_patch))
FLOW_KEY_report := $(call flow_key,flow/report.tcl flow/layout_image.py $(FLOW_COMMON),$(FLOW_KEY_place))
FLOW_KEY_ci := $(call flow_key,flow/ci_check.tcl constraints/func.sdc constraints/shift.sdc $(FLOW_COMMON),$(FLOW_KEY_global))
flow_stamp = $(FLOW_STAMPS)/$(1).$(FLOW_KEY_$(1))

.PHONY: views synth floorplan pins pdn global place ci-place report check-floorplan check-floorplan-bad

views: $(call flow_stamp,views)
synth: $(call flow_stamp,synth)
floorplan: $(call flow_stamp,floorplan)
pins: $(call flow_stamp,pins)
pdn: $(call flow_stamp,pdn)
global: $(call flow_stamp,global)
place: $(call flow_stamp,place)
ci-place: $(call flow_stamp,ci)
report: $(call flow_stamp,report)

.PHONY: cts hold global_route detail_route eco eco_fix eco_patch final
cts: $(call flow_stamp,cts)
hold: $(call flow_stamp,hold)
global_route: $(call flow_stamp,global_route)
detail_route: $(call flow_stamp,detail_route)
eco: $(call flow_stamp,eco)
eco_fix: $(call flow_stamp,eco_fix)
eco_patch: $(call flow_stamp,eco_patch)
final: $(call flow_stamp,final)

# run-time copies of the SRAM views
$(call flow_stamp,views):
	mkdir -p $(FLOW_STAMPS)
	rm -f $(FLOW_STAMPS)/views.*
	tclsh flow/macro_views.tcl $(FLOW_BUILD)/views
	touch $@

# synthesis, by the stock flow
FLOW_ORFS := $(FLOW_BUILD)/orfs
FLOW_NETLIST := $(FLOW_ORFS)/results/sky130hd/malekula_dce/base/1_2_yosys.v
$(call flow_stamp,synth): | $(call flow_stamp,views)
	rm -f $(FLOW_STAMPS)/synth.*
	rm -rf $(FLOW_ORFS) $(FLOW_BUILD)/synth
	mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/synth
	env TMPDIR=/tmp $(call FLOW_TIME,synth) nice $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_ORFS) NUM_CORES=$(FLOW_THREADS) \
	    MACRO_VIEWS=$(CURDIR)/$(FLOW_BUILD)/views VERILOG_FILES="$(addprefix $(CURDIR)/,$(FLOW_RTL))" \
	    $(CURDIR)/$(FLOW_NETLIST) > $(FLOW_LOGS)/synth.log 2>&1 || (tail -20 $(FLOW_LOGS)/synth.log; exit 1)
	cp $(FLOW_NETLIST) $(FLOW_BUILD)/synth/malekula_dce.v
	touch $@

# own stages, each on the database of the one before
define flow_stage
$(call flow_stamp,$(1)): | $(call flow_stamp,$(2))
	rm -f $(FLOW_STAMPS)/$(1).*
	mkdir -p $(FLOW_LOGS)
	MACRO_VIEWS=$(FLOW_BUILD)/views $(call FLOW_TIME,$(1)) $(FLOW_OPENROAD) flow/$(3).tcl > $(FLOW_LOGS)/$(1).log 2>&1 || \
	    (tail -20 $(FLOW_LOGS)/$(1).log; exit 1)
	touch $$@
endef
$(eval $(call flow_stage,floorplan,synth,floorplan))
$(eval $(call flow_stage,pins,floorplan,pins))
$(eval $(call flow_stage,pdn,pins,pdn))
$(eval $(call flow_stage,global,pdn,global_place))
$(eval $(call flow_stage,place,global,place))
$(eval $(call flow_stage,report,place,report))
$(eval $(call flow_stage,cts,place,cts))
$(eval $(call flow_stage,global_route,hold,global_route))
$(eval $(call flow_stage,detail_route,global_route,detail_route))

# ECO round: extraction at each corner and the clock pins over the slew target at tt, the repair at ss, then hold at
# ff and routing
$(call flow_stamp,eco): | $(call flow_stamp,detail_route)
	rm -f $(FLOW_STAMPS)/eco.*
	MACRO_VIEWS=$(FLOW_BUILD)/views $(call FLOW_TIME,eco_clocks) $(FLOW_OPENROAD) flow/eco_clocks.tcl \
	    > $(FLOW_LOGS)/eco_clocks.log 2>&1 || (tail -20 $(FLOW_LOGS)/eco_clocks.log; exit 1)
	MACRO_VIEWS=$(FLOW_BUILD)/views $(call FLOW_TIME,eco) $(FLOW_OPENROAD) flow/eco.tcl \
	    > $(FLOW_LOGS)/eco.log 2>&1 || (tail -20 $(FLOW_LOGS)/eco.log; exit 1)
	FLOW_CORNER=ff MACRO_VIEWS=$(FLOW_BUILD)/views $(call FLOW_TIME,eco_hold) $(FLOW_OPENROAD) flow/eco_hold.tcl \
	    > $(FLOW_LOGS)/eco_hold.log 2>&1 || (tail -20 $(FLOW_LOGS)/eco_hold.log; exit 1)
	touch $@

# fix round on the ECO round's routed database: three sessions like the ECO round's, with flow/eco_fix.tcl at ss and
# flow/eco_fix_hold.tcl at ff
$(call flow_stamp,eco_fix): | $(call flow_stamp,eco)
	rm -f $(FLOW_STAMPS)/eco_fix.*
	ECO_ROUND=eco_fix MACRO_VIEWS=$(FLOW_BUILD)/views $(call FLOW_TIME,eco_fix_clocks) $(FLOW_OPENROAD) \
	    flow/eco_clocks.tcl > $(FLOW_LOGS)/eco_fix_clocks.log 2>&1 || (tail -20 $(FLOW_LOGS)/eco_fix_clocks.log; exit 1)
	ECO_ROUND=eco_fix MACRO_VIEWS=$(FLOW_BUILD)/views $(call FLOW_TIME,eco_fix) $(FLOW_OPENROAD) flow/eco_fix.tcl \
	    > $(FLOW_LOGS)/eco_fix.log 2>&1 || (tail -20 $(FLOW_LOGS)/eco_fix.log; exit 1)
	ECO_ROUND=eco_fix FLOW_CORNER=ff MACRO_VIEWS=$(FLOW_BUILD)/views $(call FLOW_TIME,eco_fix_hold) $(FLOW_OPENROAD) \
	    flow/eco_fix_hold.tcl > $(FLOW_LOGS)/eco_fix_hold.log 2>&1 || (tail -20 $(FLOW_LOGS)/eco_fix_hold.log; exit 1)
	touch $@

# patch round on the fix round's routed database, its nets routed with every other wire held
$(call flow_stamp,eco_patch): | $(call flow_stamp,eco_fix)
	rm -f $(FLOW_STAMPS)/eco_patch.*
	MACRO_VIEWS=$(FLOW_BUILD)/views $(call FLOW_TIME,eco_patch_extract) $(FLOW_OPENROAD) flow/eco_patch_extract.tcl \
	    > $(FLOW_LOGS)/eco_patch_extract.log 2>&1 || (tail -20 $(FLOW_LOGS)/eco_patch_extract.log; exit 1)
	MACRO_VIEWS=$(FLOW_BUILD)/views $(call FLOW_TIME,eco_patch) $(FLOW_OPENROAD) flow/eco_patch.tcl \
	    > $(FLOW_LOGS)/eco_patch.log 2>&1 || (tail -20 $(FLOW_LOGS)/eco_patch.log; exit 1)
	MACRO_VIEWS=$(FLOW_BUILD)/views $(call FLOW_TIME,eco_patch_antennas) $(FLOW_OPENROAD) flow/eco_patch_antennas.tcl \
	    > $(FLOW_LOGS)/eco_patch_antennas.log 2>&1 || (tail -20 $(FLOW_LOGS)/eco_patch_antennas.log; exit 1)
	touch $@

# hold at the fast corner, with that corner alone loaded
$(call flow_stamp,hold): | $(call flow_stamp,cts)
	rm -f $(FLOW_STAMPS)/hold.*
	FLOW_CORNER=ff MACRO_VIEWS=$(FLOW_BUILD)/views $(call FLOW_TIME,hold) $(FLOW_OPENROAD) flow/hold.tcl \
	    > $(FLOW_LOGS)/hold.log 2>&1 || (tail -20 $(FLOW_LOGS)/hold.log; exit 1)
	touch $@

# database, netlists, parasitics and GDS for sign-off and hand-off
$(call flow_stamp,final): | $(call flow_stamp,eco_patch)
	rm -f $(FLOW_STAMPS)/final.*
	FINAL_STAGE=eco_patch MACRO_VIEWS=$(FLOW_BUILD)/views $(call FLOW_TIME,final) $(FLOW_OPENROAD) flow/final.tcl \
	    > $(FLOW_LOGS)/final.log 2>&1 || (tail -20 $(FLOW_LOGS)/final.log; exit 1)
	FLOW_BUILD=$(FLOW_BUILD) $(call FLOW_TIME,stream) flow/stream.sh > $(FLOW_LOGS)/stream.log 2>&1 || \
	    (tail -20 $(FLOW_LOGS)/stream.log; exit 1)
	touch $@

# checks on the globally placed database, in both modes
$(call flow_stamp,ci): | $(call flow_stamp,global)
	rm -f $(FLOW_STAMPS)/ci.*
	for mode in func shift; do \
	    CHECK_SDC=constraints/$$mode.sdc MACRO_VIEWS=$(FLOW_BUILD)/views $(FLOW_OPENROAD) flow/ci_check.tcl \
	        > $(FLOW_LOGS)/ci_$$mode.log 2>&1 || (grep -E '^FAIL|Error' $(FLOW_LOGS)/ci_$$mode.log; exit 1); \
	done
	touch $@

# floorplan and scan targets
check-floorplan: place
	CHECK_ODB=$(FLOW_PLACED_ODB) CHECK_SETTINGS=flow/settings.tcl $(FLOW_OPENROAD) scripts/check_floorplan.tcl

# Each bad case must fail on exactly its own fault: one in the settings, one in the database.
check-floorplan-bad: place
	mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/checks
	if CHECK_ODB=$(FLOW_PLACED_ODB) CHECK_SETTINGS=tests/cases/floorplan_unmirrored.tcl $(FLOW_OPENROAD) \
	    scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_unmirrored.log 2>&1; then \
	    echo "the floorplan check passed unmirrored settings"; exit 1; fi
	grep -q "^FAIL setting places u_mesh2 in row north at R0" $(FLOW_LOGS)/check_unmirrored.log
	CHECK_ODB=$(FLOW_PLACED_ODB) CHECK_BAD_ODB=$(FLOW_BUILD)/checks/turned.odb $(FLOW_OPENROAD) \
	    tests/cases/floorplan_turned_macro.tcl > $(FLOW_LOGS)/turned_macro.log 2>&1
	if CHECK_ODB=$(FLOW_BUILD)/checks/turned.odb CHECK_SETTINGS=flow/settings.tcl $(FLOW_OPENROAD) \
	    scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_turned.log 2>&1; then \
	    echo "the floorplan check passed a turned macro"; exit 1; fi
	grep -q '^FAIL u_mesh3 is at R0' $(FLOW_LOGS)/check_turned.log
	grep -q '^FAIL coord_valid is on the west edge' $(FLOW_LOGS)/check_turned.log
	@echo "check-floorplan-bad: both bad cases failed on their own faults, as they must"

# layout picture of the final GDS, for runs/
.PHONY: picture
picture: final
	$(PYTHON_EXE) flow/layout_gds_image.py $(FLOW_BUILD)/final/malekula_dce.gds $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp \
	    $(FLOW_BUILD)/final/layout.png
