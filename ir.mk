# static IR drop of the partition and the top against the shared budget
IR_PARTITION ?= build/signoff/tcx_ch
IR_TOP ?= build/signoff/tcx
IR_SUM = python3 scripts/ir_sum.py

.PHONY: ir-sum ir-sum-bad
ir-sum:
	$(IR_SUM) --partition $(IR_PARTITION) --top $(IR_TOP)

# the sum must fail on a top drop that breaks the budget and on a top report without its VSS drop
ir_sum_expect_failure = if output=$$($(IR_SUM) --partition tests/cases/ir_sum_partition --top tests/cases/$(1) 2>&1); then \
    echo "$$output"; echo "$(1): ir_sum passed a bad input"; exit 1; \
  elif ! grep -q -E "$(2)" <<< "$$output"; then \
    echo "$$output"; echo "$(1): ir_sum failed, but not with \"$(2)\""; exit 1; \
  else echo "$(1): failed as it must: $$(grep -m1 -E "$(2)" <<< "$$output")"; fi

ir-sum-bad: SHELL := bash
ir-sum-bad:
	@$(call ir_sum_expect_failure,ir_sum_top_over,^IR SUM FAIL: VDD 3\.17% above 3%)
	@$(call ir_sum_expect_failure,ir_sum_top_no_vss,^IR SUM FAIL: .* has no VSS drop)
