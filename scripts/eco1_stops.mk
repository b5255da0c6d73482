# ECO 1's edit stage on damaged copies of the release database

ECO1_STOPS := $(BUILD)/eco1_stops
ECO1_STOPS_ROOT := $(ECO1_STOPS)/root

# Tries: the damage script tests/eco1_stops/eco1_stop_NAME.tcl, the stage that runs the released
# edit script on its copy, and the message that stage must stop with
ECO1_STOP_TRIES := qn d driver
eco1_stop_stage_qn := eco1_edit
eco1_stop_message_qn := register u_sequencer.rate_applied has no QN net
eco1_stop_stage_d := eco1_edit
eco1_stop_message_d := register u_sequencer.next_valid has no D net
eco1_stop_message_driver := net eco1_rate_pending has 0 drivers and 2 loads

# The reader refuses a library with an output marked as a supply pin unless the stage lets that
# message pass, which the edit stage does not. This try therefore runs the same script under a
# stage name of its own, for which the stage list must let that one message pass.
eco1_stop_stage_driver := eco1_edit_try

# One try: $(call eco1_stop,NAME,STAGE,MESSAGE). It passes only where STAGE fails and its log holds
# MESSAGE. The edit script stops at its first error, so no other fault can come before it.
eco1_stop = log=$(abspath $(ECO1_STOPS)/$(1)/eco1/layout)/$(2).log; \
  if ! ( $(call layout_stage,eco1_stop_$(1),$(ECO1_STOPS)/$(1)/final) ); then \
    echo "eco1 stop $(1) FAIL: the damaged copy was not written"; status=1; \
  elif ( $(call layout_stage,$(2),$(ECO1_STOPS)/$(1)/eco1/layout) ) > /dev/null; then \
    echo "eco1 stop $(1) FAIL: $(2) passed on the damaged copy"; status=1; \
  elif grep -qF -- '$(3)' $$log; then \
    echo "eco1 stop $(1) PASS: $(2) stopped with '$(3)'"; \
  else \
    echo "eco1 stop $(1) FAIL: $(2) failed without '$(3)', and ended:"; tail -4 $$log; status=1; \
  fi;

.PHONY: eco1-stops

# The stages run in a folder of links to flow/, with the damage scripts beside them and the edit
# script also under the driver try's stage name. Each damaged copy lands where the edit stage
# looks for the release database, two folders above its own. Stage times stay in the tries' folder.
eco1-stops: private STAGE_ROOT = $(ECO1_STOPS_ROOT)
eco1-stops: private BUILD = $(ECO1_STOPS)
eco1-stops: $(FINAL_DIR)/final.odb
	@rm -rf $(ECO1_STOPS) && mkdir -p $(ECO1_STOPS_ROOT)/flow $(ECO1_STOPS_ROOT)/tools
	@ln -s $(CURDIR)/flow/*.tcl $(CURDIR)/tests/eco1_stops/*.tcl $(ECO1_STOPS_ROOT)/flow/
	@ln -s $(CURDIR)/flow/eco1_edit.tcl $(ECO1_STOPS_ROOT)/flow/eco1_edit_try.tcl
	@ln -s $(CURDIR)/tools/stage.tcl $(ECO1_STOPS_ROOT)/tools/
	@ln -s $(abspath $<) $(ECO1_STOPS_ROOT)/release.odb
	@status=0; \
	$(foreach try,$(ECO1_STOP_TRIES),$(call eco1_stop,$(try),$(eco1_stop_stage_$(try)),$(eco1_stop_message_$(try)))) \
	exit $$status
