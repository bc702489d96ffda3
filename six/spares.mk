# Spare list of the six-macro build

SIX_BUILD := build/six
SIX_SPARE_DEF ?= $(SIX_BUILD)/results/final.def
SIX_SPARE_LIST ?= $(SIX_BUILD)/views/spare_list.csv
SIX_SPARE_PROBE ?= $(SIX_BUILD)/checks/spare_probe

# hclk flip-flops per island, as the layout settings place them
SIX_FLOW_CONFIG ?= six/config.mk
SIX_HCLK_SPARE_FLOPS ?= $(shell sed -n -E 's/^ *export +FDE_HCLK_SPARE_FLOPS *[:?]?= *([0-9]+) *$$/\1/p' $(SIX_FLOW_CONFIG) 2>/dev/null)
SIX_SPARE_CHECK = env LEFS="$(CHECK_LEFS)" HCLK_SPARE_FLOPS=$(SIX_HCLK_SPARE_FLOPS) $(CHECK_OPENROAD) scripts/spare_list.tcl

.PHONY: six-spare-list six-spare-list-probe six-spare-list-hclk-probe six-spare-settings

# Stop where the settings give no count of hclk flip-flops
six-spare-settings:
	@test -n "$(SIX_HCLK_SPARE_FLOPS)" || { echo "spare list: FAIL, $(SIX_FLOW_CONFIG) sets no FDE_HCLK_SPARE_FLOPS"; exit 1; }

# Every spare with its island, cell, place, clock leaf and clock; the list is
# removed when the check fails
six-spare-list: six-spare-settings
	DEF_FILE=$(SIX_SPARE_DEF) OUT=$(SIX_SPARE_LIST) $(SIX_SPARE_CHECK) \
	    || { rm -f $(SIX_SPARE_LIST); exit 1; }

# The check must fail on a copy of the layout in which the first spare NAND2
# has its input A taken off its tie net
six-spare-list-probe: six-spare-settings
	@rm -rf $(SIX_SPARE_PROBE)/nand2 && mkdir -p $(SIX_SPARE_PROBE)/nand2
	@test -s $(SIX_SPARE_DEF) || { echo "spare list probe: FAIL, no layout $(SIX_SPARE_DEF)"; exit 1; }
	@inst=$$(grep -o -m 1 -E '\( spare_[^ ]+_nand2_0 A \)' $(SIX_SPARE_DEF) | cut -d ' ' -f 2); \
	if [ -z "$$inst" ]; then echo "spare list probe: FAIL, no spare NAND2 input in $(SIX_SPARE_DEF)"; exit 1; fi; \
	echo "spare list probe: taking $$inst/A off its net"; \
	sed "0,/( $$inst A )/s///" $(SIX_SPARE_DEF) > $(SIX_SPARE_PROBE)/nand2/broken.def; \
	if cmp -s $(SIX_SPARE_DEF) $(SIX_SPARE_PROBE)/nand2/broken.def; then \
	    echo "spare list probe: FAIL, the copy is unchanged"; exit 1; fi; \
	status=0; \
	DEF_FILE=$(SIX_SPARE_PROBE)/nand2/broken.def OUT=$(SIX_SPARE_PROBE)/nand2/spare_list.csv $(SIX_SPARE_CHECK) \
	    > $(SIX_SPARE_PROBE)/nand2/check.log 2>&1 || status=$$?; \
	grep '^spare list: FAIL' $(SIX_SPARE_PROBE)/nand2/check.log; \
	if [ $$status -eq 1 ] && grep -q "^spare list: FAIL, $$inst input A is not connected" $(SIX_SPARE_PROBE)/nand2/check.log; then \
	    echo "spare list probe: PASS, the check failed on $$inst/A as expected"; \
	else \
	    echo "spare list probe: FAIL, the check exited with $$status without the expected message, see $(SIX_SPARE_PROBE)/nand2/check.log"; \
	    exit 1; \
	fi

# The check must fail on a copy of the layout in which the first hclk spare
# flip-flop takes its clock from the eq_clk leaf of its island's eq_clk spare
six-spare-list-hclk-probe: six-spare-settings
	@rm -rf $(SIX_SPARE_PROBE)/hclk && mkdir -p $(SIX_SPARE_PROBE)/hclk
	@test -s $(SIX_SPARE_DEF) || { echo "spare list probe: FAIL, no layout $(SIX_SPARE_DEF)"; exit 1; }
	@inst=$$(grep -o -m 1 -E '\( spare_[^ ]+_hflop_0 CLK \)' $(SIX_SPARE_DEF) | cut -d ' ' -f 2); \
	if [ -z "$$inst" ]; then echo "spare list probe: FAIL, no hclk spare flip-flop clock in $(SIX_SPARE_DEF)"; exit 1; fi; \
	flop=$${inst%_hflop_0}_flop_0; \
	leaf=$$(awk -v pin="( $$flop CLK )" '/^NETS / { inside = 1 } /^END NETS/ { inside = 0 } \
	    inside && $$1 == "-" { net = $$2 } inside && index($$0, pin) { print net; exit }' $(SIX_SPARE_DEF)); \
	if [ -z "$$leaf" ]; then echo "spare list probe: FAIL, no clock net on $$flop/CLK in $(SIX_SPARE_DEF)"; exit 1; fi; \
	echo "spare list probe: moving $$inst/CLK onto $$leaf, the eq_clk leaf of $$flop"; \
	export inst leaf; \
	awk '/^NETS / { inside = 1 } /^END NETS/ { inside = 0 } \
	    inside { pin = "( " ENVIRON["inst"] " CLK )"; at = index($$0, pin); \
	        if (at) { rest = substr($$0, at + length(pin)); sub(/^ /, "", rest); $$0 = substr($$0, 1, at - 1) rest; removed++ } \
	        head = "- " ENVIRON["leaf"] " "; if ($$1 == "-" && $$2 == ENVIRON["leaf"]) { at = index($$0, head); \
	            $$0 = substr($$0, 1, at + length(head) - 1) pin " " substr($$0, at + length(head)); added++ } } \
	    { print } END { exit !(removed == 1 && added == 1) }' $(SIX_SPARE_DEF) > $(SIX_SPARE_PROBE)/hclk/broken.def \
	    || { echo "spare list probe: FAIL, $$inst/CLK could not be moved once onto $$leaf"; exit 1; }; \
	status=0; \
	DEF_FILE=$(SIX_SPARE_PROBE)/hclk/broken.def OUT=$(SIX_SPARE_PROBE)/hclk/spare_list.csv $(SIX_SPARE_CHECK) \
	    > $(SIX_SPARE_PROBE)/hclk/check.log 2>&1 || status=$$?; \
	grep '^spare list: FAIL' $(SIX_SPARE_PROBE)/hclk/check.log; \
	if [ $$status -eq 1 ] && grep -q -x -F "spare list: FAIL, $$inst CLK is not on a tree of hclk: its clock comes from eq_clk" \
	    $(SIX_SPARE_PROBE)/hclk/check.log; then \
	    echo "spare list probe: PASS, the check failed on $$inst clocked from eq_clk as expected"; \
	else \
	    echo "spare list probe: FAIL, the check exited with $$status without the expected message, see $(SIX_SPARE_PROBE)/hclk/check.log"; \
	    exit 1; \
	fi
