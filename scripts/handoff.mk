HANDOFF_BUILD := build/handoff
HANDOFF_A0 ?= $(FLOW_BUILD)/final
HANDOFF_B0 ?= build/b0/final
HANDOFF_A0_CONSTRAINTS ?= constraints
HANDOFF_B0_CONSTRAINTS ?= constraints/b0
HANDOFF_OPENROAD := MACRO_VIEWS=$(FLOW_BUILD)/views nice openroad -no_init -threads 4 -exit
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SPEF = $(HANDOFF_BUILD)/$(HANDOFF_REVISION)/malekula_dce.{corner}.spef

.PHONY: handoff handoff-a0 handoff-b0

handoff: handoff-a0 handoff-b0

handoff-a0: HANDOFF_REVISION := a0
handoff-a0: HANDOFF_FINAL := $(HANDOFF_A0)
handoff-a0: HANDOFF_CONSTRAINTS := $(HANDOFF_A0_CONSTRAINTS)
handoff-b0: HANDOFF_REVISION := b0
handoff-b0: HANDOFF_FINAL := $(HANDOFF_B0)
handoff-b0: HANDOFF_CONSTRAINTS := $(HANDOFF_B0_CONSTRAINTS)

# views of one revision from its final database
handoff-a0 handoff-b0: views
	missing=""; \
	for file in $(addprefix $(HANDOFF_FINAL)/malekula_dce,.odb .gds .v _pg.v) $(HANDOFF_CONSTRAINTS)/func.sdc \
	    $(HANDOFF_CONSTRAINTS)/shift.sdc; do \
	    test -r $$file || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then echo "handoff-$(HANDOFF_REVISION): missing$$missing"; exit 1; fi
	rm -rf $(HANDOFF_BUILD)/$(HANDOFF_REVISION) $(HANDOFF_BUILD)/logs/$(HANDOFF_REVISION)
	mkdir -p $(HANDOFF_BUILD)/$(HANDOFF_REVISION) $(HANDOFF_BUILD)/logs/$(HANDOFF_REVISION)

# layout, netlists and constraints as signed off
	cp $(addprefix $(HANDOFF_FINAL)/malekula_dce,.gds .v _pg.v) $(HANDOFF_BUILD)/$(HANDOFF_REVISION)/
	for mode in func shift; do \
	    tclsh scripts/flatten_sdc.tcl $(HANDOFF_CONSTRAINTS)/$$mode.sdc \
	        $(HANDOFF_BUILD)/$(HANDOFF_REVISION)/malekula_dce_$$mode.sdc; \
	done

# abstract and parasitics of each corner
	HANDOFF_ODB=$(HANDOFF_FINAL)/malekula_dce.odb HANDOFF_LEF=$(HANDOFF_BUILD)/$(HANDOFF_REVISION)/malekula_dce.lef \
	    HANDOFF_FINAL_SPEF='$(HANDOFF_FINAL)/malekula_dce.{corner}.spef' HANDOFF_SPEF='$(HANDOFF_SPEF)' \
	    $(HANDOFF_OPENROAD) scripts/handoff_layout.tcl \
	    > $(HANDOFF_BUILD)/logs/$(HANDOFF_REVISION)/layout.log 2>&1 || \
	    (tail -20 $(HANDOFF_BUILD)/logs/$(HANDOFF_REVISION)/layout.log; exit 1)

# pin order
	HANDOFF_ODB=$(HANDOFF_FINAL)/malekula_dce.odb HANDOFF_PIN_ORDER=$(HANDOFF_BUILD)/$(HANDOFF_REVISION)/malekula_dce.pins \
	    $(HANDOFF_OPENROAD) scripts/pin_order.tcl > $(HANDOFF_BUILD)/logs/$(HANDOFF_REVISION)/pin_order.log 2>&1 || \
	    (tail -20 $(HANDOFF_BUILD)/logs/$(HANDOFF_REVISION)/pin_order.log; exit 1)

# timing models, one corner a session
# write_timing_model adds a port's driving cell to every arc from it, which the top would count twice, so the models
# are written from a copy of the functional constraints without the drivers.
	if grep -q 'set_driving_cell.*\\$$' $(HANDOFF_BUILD)/$(HANDOFF_REVISION)/malekula_dce_func.sdc; then \
	    echo "handoff-$(HANDOFF_REVISION): a set_driving_cell command runs over several lines"; exit 1; fi
	grep -v '^set_driving_cell ' $(HANDOFF_BUILD)/$(HANDOFF_REVISION)/malekula_dce_func.sdc \
	    > $(HANDOFF_BUILD)/logs/$(HANDOFF_REVISION)/func_models.sdc
	! grep -n set_driving_cell $(HANDOFF_BUILD)/logs/$(HANDOFF_REVISION)/func_models.sdc
	for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_CORNER=$$corner HANDOFF_ODB=$(HANDOFF_FINAL)/malekula_dce.odb \
	        HANDOFF_SPEF='$(HANDOFF_SPEF)' \
	        HANDOFF_SDC=$(HANDOFF_BUILD)/logs/$(HANDOFF_REVISION)/func_models.sdc \
	        HANDOFF_LIBERTY=$(HANDOFF_BUILD)/$(HANDOFF_REVISION)/malekula_dce_$$corner.lib \
	        $(HANDOFF_OPENROAD) scripts/timing_model.tcl > $(HANDOFF_BUILD)/logs/$(HANDOFF_REVISION)/model_$$corner.log 2>&1 || \
	        (tail -20 $(HANDOFF_BUILD)/logs/$(HANDOFF_REVISION)/model_$$corner.log; exit 1); \
	done
	@echo "handoff-$(HANDOFF_REVISION): views in $(HANDOFF_BUILD)/$(HANDOFF_REVISION)"

# The annotation guard of the timing models must fail on a SPEF that lacks one routed net: the first net of A0's ss
# SPEF is taken out, and the model session must stop on it and name a driver.
.PHONY: handoff-model-bad
handoff-model-bad: views
	test -r $(HANDOFF_A0)/malekula_dce.ss.spef
	mkdir -p $(HANDOFF_BUILD)/bad
	awk '/^\*D_NET/ && !cut {skip = 1; cut = 1} !skip {print} skip && /^\*END/ {skip = 0}' \
	    $(HANDOFF_A0)/malekula_dce.ss.spef > $(HANDOFF_BUILD)/bad/malekula_dce.ss.spef
	test "$$(grep -c '^\*D_NET' $(HANDOFF_BUILD)/bad/malekula_dce.ss.spef)" -eq \
	    "$$(( $$(grep -c '^\*D_NET' $(HANDOFF_A0)/malekula_dce.ss.spef) - 1 ))"
	tclsh scripts/flatten_sdc.tcl $(HANDOFF_A0_CONSTRAINTS)/func.sdc $(HANDOFF_BUILD)/bad/func.sdc
	grep -v '^set_driving_cell ' $(HANDOFF_BUILD)/bad/func.sdc > $(HANDOFF_BUILD)/bad/func_models.sdc
	if HANDOFF_CORNER=ss_100C_1v60 HANDOFF_ODB=$(HANDOFF_A0)/malekula_dce.odb \
	    HANDOFF_SPEF='$(HANDOFF_BUILD)/bad/malekula_dce.{corner}.spef' HANDOFF_SDC=$(HANDOFF_BUILD)/bad/func_models.sdc \
	    HANDOFF_LIBERTY=$(HANDOFF_BUILD)/bad/malekula_dce.lib \
	    $(HANDOFF_OPENROAD) scripts/timing_model.tcl > $(HANDOFF_BUILD)/bad/model.log 2>&1; then \
	    echo "handoff-model-bad: the model was written from a SPEF that lacks a net"; exit 1; fi
	grep -q 'the SPEF leaves 1 drivers with loads unannotated or annotated in part' $(HANDOFF_BUILD)/bad/model.log
	test ! -e $(HANDOFF_BUILD)/bad/malekula_dce.lib
	@echo "handoff-model-bad: the SPEF without one net stopped the model, as it must"
