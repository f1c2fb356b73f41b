# data window of the output link at the pins, one session a corner
LINK_WINDOW_DIR := $(BUILD)/reports/link_window
LINK_WINDOW_CORNERS := fast slow
LINK_WINDOW_SETTINGS := $(SETTINGS) $(foreach part,place cts finish,flow/settings/$(part).tcl)
LINK_WINDOW_INPUTS := checks/link_window.tcl $(LINK_WINDOW_SETTINGS) $(CONSTRAINT_FILES) $(FLOW_DIR)/final.odb \
  $(foreach corner,$(LINK_WINDOW_CORNERS),$(FLOW_DIR)/final_$(corner).spef)

.PHONY: link-window link-window-bad
link-window: $(RUNS)/link-window.txt

$(eval $(call stamp,link_window,$(LINK_WINDOW_INPUTS)))
$(LINK_WINDOW_DIR)/%.txt: $(STAMPS)/link_window.sha
	@mkdir -p $(LINK_WINDOW_DIR)
	$(FLOW_ENV) LINK_WINDOW_DIR=$(LINK_WINDOW_DIR) CORNER=$* openroad -no_init -threads 1 -exit checks/link_window.tcl \
	  > $(LINK_WINDOW_DIR)/$*.log 2>&1 || { tail -n 30 $(LINK_WINDOW_DIR)/$*.log; exit 1; }

$(RUNS)/link-window.txt: $(foreach corner,$(LINK_WINDOW_CORNERS),$(LINK_WINDOW_DIR)/$(corner).txt)
	@mkdir -p $(RUNS)
	LINK_WINDOW_DIR=$(LINK_WINDOW_DIR) LINK_WINDOW_FILE=$@ CORNER=all tclsh checks/link_window.tcl; \
	  status=$$?; cat $@; exit $$status

# The check must fail on a chip whose forwarded clock leaves its pad 5 ns late, so that the
# data changes before the edge. Only the fast corner is timed again, beside the real slow one.
LINK_WINDOW_BAD_DIR := $(BUILD)/reports/link_window_bad
LINK_WINDOW_BAD_MERGE = LINK_WINDOW_DIR=$(LINK_WINDOW_BAD_DIR) LINK_WINDOW_FILE=$(LINK_WINDOW_BAD_DIR)/link-window.txt \
  CORNER=all tclsh checks/link_window.tcl

link-window-bad: $(LINK_WINDOW_DIR)/slow.txt
	@mkdir -p $(LINK_WINDOW_BAD_DIR)
	@echo 'set_assigned_delay -cell -from u_pad_link_out_clk/c2p -to u_pad_link_out_clk/pad 5.0' > $(LINK_WINDOW_BAD_DIR)/edits.tcl
	@cp $< $(LINK_WINDOW_BAD_DIR)/slow.txt
	$(FLOW_ENV) LINK_WINDOW_DIR=$(LINK_WINDOW_BAD_DIR) LINK_WINDOW_EDITS=$(LINK_WINDOW_BAD_DIR)/edits.tcl CORNER=fast \
	  openroad -no_init -threads 1 -exit checks/link_window.tcl \
	  > $(LINK_WINDOW_BAD_DIR)/fast.log 2>&1 || { tail -n 30 $(LINK_WINDOW_BAD_DIR)/fast.log; exit 1; }
	$(call expect_failure,link-window-bad,a forwarded clock 5 ns late,$(LINK_WINDOW_BAD_MERGE))
	@grep '^FAIL earliest change' $(LINK_WINDOW_BAD_DIR)/link-window.txt \
	  || { echo "link-window-bad: the check failed, but not on the earliest change"; exit 1; }
