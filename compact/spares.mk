# Spare list of the compact build

COMPACT_SPARE_DEF ?= $(COMPACT_BUILD)/results/final.def
COMPACT_SPARE_LIST ?= $(COMPACT_BUILD)/views/spare_list.csv
COMPACT_SPARE_PROBE ?= $(COMPACT_BUILD)/checks/spare_probe
COMPACT_SPARE_CHECK = env LEFS="$(CHECK_LEFS)" $(CHECK_OPENROAD) scripts/spare_list.tcl

.PHONY: compact-spare-list compact-spare-list-probe

# Every spare with its island, cell, place and clock leaf; the list is
# removed when the check fails
compact-spare-list:
	DEF_FILE=$(COMPACT_SPARE_DEF) OUT=$(COMPACT_SPARE_LIST) $(COMPACT_SPARE_CHECK) \
	    || { rm -f $(COMPACT_SPARE_LIST); exit 1; }

# The check must fail on a copy of the layout in which the first spare NAND2
# has its input A taken off its tie net
compact-spare-list-probe:
	@rm -rf $(COMPACT_SPARE_PROBE) && mkdir -p $(COMPACT_SPARE_PROBE)
	@test -s $(COMPACT_SPARE_DEF) || { echo "spare list probe: FAIL, no layout $(COMPACT_SPARE_DEF)"; exit 1; }
	@inst=$$(grep -o -m 1 -E '\( spare_[^ ]+_nand2_0 A \)' $(COMPACT_SPARE_DEF) | cut -d ' ' -f 2); \
	if [ -z "$$inst" ]; then echo "spare list probe: FAIL, no spare NAND2 input in $(COMPACT_SPARE_DEF)"; exit 1; fi; \
	echo "spare list probe: taking $$inst/A off its net"; \
	sed "0,/( $$inst A )/s///" $(COMPACT_SPARE_DEF) > $(COMPACT_SPARE_PROBE)/broken.def; \
	if cmp -s $(COMPACT_SPARE_DEF) $(COMPACT_SPARE_PROBE)/broken.def; then \
	    echo "spare list probe: FAIL, the copy is unchanged"; exit 1; fi; \
	status=0; \
	DEF_FILE=$(COMPACT_SPARE_PROBE)/broken.def OUT=$(COMPACT_SPARE_PROBE)/spare_list.csv $(COMPACT_SPARE_CHECK) \
	    > $(COMPACT_SPARE_PROBE)/check.log 2>&1 || status=$$?; \
	grep '^spare list: FAIL' $(COMPACT_SPARE_PROBE)/check.log; \
	if [ $$status -eq 1 ] && grep -q "^spare list: FAIL, $$inst input A is not connected" $(COMPACT_SPARE_PROBE)/check.log; then \
	    echo "spare list probe: PASS, the check failed on $$inst/A as expected"; \
	else \
	    echo "spare list probe: FAIL, the check exited with $$status without the expected message, see $(COMPACT_SPARE_PROBE)/check.log"; \
	    exit 1; \
	fi
