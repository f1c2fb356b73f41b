# clock, reset and scan-enable trees of the routed chip, one session a corner
TREE_DIR := $(BUILD)/reports/tree_report
TREE_REPORT := $(BUILD)/reports/tree_report.txt
TREE_CORNERS := slow typ fast
TREE_ENV = $(FLOW_ENV) TREE_REPORT_DIR=$(TREE_DIR)
TREE_SETTINGS := $(SETTINGS) $(foreach part,floorplan place cts finish,flow/settings/$(part).tcl)
TREE_INPUTS := flow/tree_report.tcl $(TREE_SETTINGS) $(CONSTRAINT_FILES) $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef

.PHONY: tree-report tree-report-bad
tree-report: $(RUNS)/clock-trees.txt

$(eval $(call stamp,tree_report,$(TREE_INPUTS)))
$(TREE_DIR)/%.txt: $(STAMPS)/tree_report.sha
	@mkdir -p $(TREE_DIR)
	$(TREE_ENV) CORNER=$* openroad -no_init -threads 1 -exit flow/tree_report.tcl \
	  > $(TREE_DIR)/$*.log 2>&1 || { tail -n 30 $(TREE_DIR)/$*.log; exit 1; }

$(TREE_REPORT): $(foreach corner,$(TREE_CORNERS),$(TREE_DIR)/$(corner).txt)
	$(TREE_ENV) CORNER=all TREE_REPORT_FILE=$@ tclsh flow/tree_report.tcl

$(RUNS)/clock-trees.txt: $(TREE_REPORT)
	@mkdir -p $(RUNS)
	cp $< $@
	cat $@

# The report must fail on a chip whose core clock pad drives nothing, and name the tree.
TREE_BAD_DIR := $(BUILD)/reports/tree_report_bad
tree-report-bad: $(STAMPS)/tree_report.sha
	@mkdir -p $(TREE_BAD_DIR)
	@echo '[[[ord::get_db_block] findInst u_pad_core_clk] findITerm p2c] disconnect' > $(TREE_BAD_DIR)/edits.tcl
	@status=0; $(FLOW_ENV) TREE_REPORT_DIR=$(TREE_BAD_DIR) TREE_REPORT_EDITS=$(TREE_BAD_DIR)/edits.tcl CORNER=typ \
	  openroad -no_init -threads 1 -exit flow/tree_report.tcl > $(TREE_BAD_DIR)/typ.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "tree-report-bad: the report passed a chip without a core clock tree"; exit 1; \
	elif ! grep -q '^tree-report: cannot compute .*core_clk' $(TREE_BAD_DIR)/typ.log; then \
	  echo "tree-report-bad: the report failed with status $$status, but not on the core clock (see $(TREE_BAD_DIR)/typ.log)"; exit 1; \
	else \
	  grep '^tree-report: cannot compute' $(TREE_BAD_DIR)/typ.log | head -n 3; \
	  echo "tree-report-bad: the report failed, as it must"; \
	fi

# placed cells coloured by unit, over the SRAMs and pads
UNIT_DRAWING := $(BUILD)/reports/$(CHIP)-units.mvg
.PHONY: unit-picture
unit-picture: $(RUNS)/$(CHIP)-units.png

$(eval $(call stamp,unit_picture,flow/unit_picture.tcl $(SETTINGS) flow/settings/floorplan.tcl $(FLOW_DIR)/final.odb))
$(UNIT_DRAWING): $(STAMPS)/unit_picture.sha
	@mkdir -p $(dir $@)
	$(FLOW_ENV) PICTURE_DRAWING=$@ openroad -no_init -threads 1 -exit flow/unit_picture.tcl \
	  > $(BUILD)/reports/unit_picture.log 2>&1 || { tail -n 30 $(BUILD)/reports/unit_picture.log; exit 1; }

$(RUNS)/$(CHIP)-units.png: $(UNIT_DRAWING)
	@mkdir -p $(RUNS)
	magick mvg:$< -resize 50% -define png:exclude-chunks=date,time PNG8:$@
