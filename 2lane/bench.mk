# Release 1.5: bench checks of the two-lane derivative

# Ready watch at two lanes (design review D3). With the source back to back,
# s_axis_tready must be low in exactly the cycle after each transfer and in no
# other cycle, through each frequency's output burst of a subframe-major tile.
# A credit is out for about 20 cycles and a grant comes every second cycle at
# most, so 10 of the 12 entries are in use: the copy with 11 entries must pass
# as well, because the specification gives two entries of margin.
LANE2_READY_WATCH = python3 scripts/ready_watch.py --lanes 2 --source $(LANE2_SRC) --period-ns 0.889 \
	--simulator "$(SIM_FOUR_STATE)"

.PHONY: lane2_ready_watch lane2_ready_watch_fault
lane2_ready_watch: lane2_src
	$(LANE2_READY_WATCH) --work $(LANE2)/ready_watch
	$(LANE2_READY_WATCH) --work $(LANE2)/ready_watch_margin --fifo-depth 11

# The faults sit at the boundary: 9 entries, or every credit 5 cycles late.
# Only the watch's own FAIL verdict counts as caught, so a run that cannot
# start fails this target too.
LANE2_READY_FAULTS := fifo-depth:9 credit-delay:5

lane2_ready_watch_fault: lane2_src
	@for fault in $(LANE2_READY_FAULTS); do \
	  set -- $$(echo $$fault | tr : ' '); \
	  log=$(LANE2)/ready_watch_$$1_$$2.log; \
	  $(LANE2_READY_WATCH) --work $(LANE2)/ready_watch_$$1_$$2 --$$1 $$2 > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -qx "ready watch: FAIL" $$log; then \
	    tail -5 $$log; echo "lane2_ready_watch_fault: --$$1 $$2 was not caught (exit $$status)"; exit 1; \
	  fi; \
	  grep "^ready watch:" $$log | tail -4; \
	  echo "lane2_ready_watch_fault: --$$1 $$2 was caught"; \
	done
