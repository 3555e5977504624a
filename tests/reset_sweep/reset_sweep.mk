# Gate-level tx_rst_n sweep of the routed block with its slow-corner delays
.PHONY: reset-sweep
reset-sweep: $(FINAL_STAMP)
	OUT=$(BUILD)/reset_sweep/$(CHECK_NAME) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  tests/reset_sweep/run.sh $(CHECK_RESULTS)
