# Pad slack tables of the pad list

.PHONY: pad-slack test-pad-slack

# RUN names the sign-off run whose output the tables come from,
# as RUN="run r12 (commit f8f0529)"
PAD_SLACK_CASE := tests/cases/pad_slack_negative.txt
PAD_SLACK_WORK := $(BUILD)/scripts/pad_slack

pad-slack:
	@test -n "$(RUN)" || { echo "pad-slack: give RUN=\"run NAME (commit HASH)\" for the sign-off output in $(SIGNOFF_OUT)"; exit 1; }
	python3 scripts/pad_slack.py --run "$(RUN)" --signoff-out $(SIGNOFF_OUT) --work $(PAD_SLACK_WORK)

# The table check must fail on a negative slack, a missing port and a line it
# cannot read. The last two are made from the first case.
test-pad-slack:
	@mkdir -p $(PAD_SLACK_WORK)
	@echo "test-pad-slack: OQ[3] with a hold slack of -0.012 ns at the slow corner"
	@if python3 scripts/pad_slack.py --run case --records $(PAD_SLACK_CASE) --out $(PAD_SLACK_WORK)/negative.rst \
	  > $(PAD_SLACK_WORK)/negative.log 2>&1; then echo "test-pad-slack: the check passed a negative slack"; exit 1; fi
	@grep "FAIL mode func at slow_1p08V_125C: port OQ\[3\] has min slack -0.012 ns" $(PAD_SLACK_WORK)/negative.log
	@echo "test-pad-slack: D[4] missing from mode shift at the fast corner"
	@grep -v "^\S* shift fast_1p32V_m40C D\[4\] " $(PAD_SLACK_CASE) | sed "s/ -0\.0120 / 1.1228 /" > $(PAD_SLACK_WORK)/missing.txt
	@if python3 scripts/pad_slack.py --run case --records $(PAD_SLACK_WORK)/missing.txt --out $(PAD_SLACK_WORK)/missing.rst \
	  > $(PAD_SLACK_WORK)/missing.log 2>&1; then echo "test-pad-slack: the check passed a missing port"; exit 1; fi
	@grep "FAIL mode shift at fast_1p32V_m40C: port D\[4\] is missing" $(PAD_SLACK_WORK)/missing.log
	@echo "test-pad-slack: a line that the check cannot read"
	@sed "s/ -0\.0120 / 1.1228 /; 5s/^path /path? /" $(PAD_SLACK_CASE) > $(PAD_SLACK_WORK)/unread.txt
	@if python3 scripts/pad_slack.py --run case --records $(PAD_SLACK_WORK)/unread.txt --out $(PAD_SLACK_WORK)/unread.rst \
	  > $(PAD_SLACK_WORK)/unread.log 2>&1; then echo "test-pad-slack: the check passed an unread line"; exit 1; fi
	@grep "FAIL line 5 not understood" $(PAD_SLACK_WORK)/unread.log
	@echo "test-pad-slack: PASS, 3 bad inputs failed"
