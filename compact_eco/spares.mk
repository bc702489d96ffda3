# Spare list of the metal-only ECO

COMPACT_ECO_SPARE_DEF ?= $(COMPACT_ECO_BUILD)/results/final.def
COMPACT_ECO_SPARE_USED ?= $(COMPACT_ECO_BUILD)/results/eco_spares.csv
COMPACT_ECO_SPARE_START ?= $(COMPACT_BUILD)/results/final.def
COMPACT_ECO_SPARE_LIST ?= $(COMPACT_ECO_BUILD)/views/spare_list.csv
COMPACT_ECO_SPARE_PROBE ?= $(COMPACT_ECO_BUILD)/checks/spare_probe
COMPACT_ECO_SPARE_CHECK = env LEFS="$(CHECK_LEFS)" START_DEF=$(COMPACT_ECO_SPARE_START) $(CHECK_OPENROAD) \
    scripts/spare_list.tcl

.PHONY: compact-eco-spare-list compact-eco-spare-list-probe

# Every spare of release 4.0, used or free, against its release 4.0 place and
# connections; the list is removed when the check fails
compact-eco-spare-list:
	DEF_FILE=$(COMPACT_ECO_SPARE_DEF) USED=$(COMPACT_ECO_SPARE_USED) OUT=$(COMPACT_ECO_SPARE_LIST) \
	    $(COMPACT_ECO_SPARE_CHECK) || { rm -f $(COMPACT_ECO_SPARE_LIST); exit 1; }

# The check must fail on two bad inputs: the used list without the row of a
# used gate or flip-flop, which then reads as a free spare that drives logic,
# and a layout in which a renamed spare is one site east of its place. Where
# no spare is renamed, the first used one is moved.
compact-eco-spare-list-probe:
	@rm -rf $(COMPACT_ECO_SPARE_PROBE) && mkdir -p $(COMPACT_ECO_SPARE_PROBE)
	@for file in $(COMPACT_ECO_SPARE_DEF) $(COMPACT_ECO_SPARE_USED) $(COMPACT_ECO_SPARE_START); do \
	    test -s $$file || { echo "spare list probe: FAIL, no input $$file"; exit 1; }; \
	done
	@spare=$$(awk -F, 'NR > 1 && $$1 == $$2 && $$3 !~ /^sg13g2_tie/ { print $$1; exit }' $(COMPACT_ECO_SPARE_USED)); \
	if [ -z "$$spare" ]; then echo "spare list probe: FAIL, no used gate or flip-flop under its own name in $(COMPACT_ECO_SPARE_USED)"; exit 1; fi; \
	echo "spare list probe: dropping $$spare from the used list"; \
	awk -F, -v spare="$$spare" '$$1 != spare' $(COMPACT_ECO_SPARE_USED) > $(COMPACT_ECO_SPARE_PROBE)/dropped.csv; \
	status=0; \
	DEF_FILE=$(COMPACT_ECO_SPARE_DEF) USED=$(COMPACT_ECO_SPARE_PROBE)/dropped.csv OUT=$(COMPACT_ECO_SPARE_PROBE)/dropped_list.csv \
	    $(COMPACT_ECO_SPARE_CHECK) > $(COMPACT_ECO_SPARE_PROBE)/dropped.log 2>&1 || status=$$?; \
	grep '^spare list: FAIL' $(COMPACT_ECO_SPARE_PROBE)/dropped.log; \
	if [ $$status -eq 1 ] && grep -q -E "^spare list: FAIL, $$spare output [A-Z0-9_]+ drives " $(COMPACT_ECO_SPARE_PROBE)/dropped.log; then \
	    echo "spare list probe: PASS, the check failed on $$spare as a free spare that drives logic"; \
	else \
	    echo "spare list probe: FAIL, the check exited with $$status without the expected message, see $(COMPACT_ECO_SPARE_PROBE)/dropped.log"; \
	    exit 1; \
	fi
	@row=$$(awk -F, 'NR > 1 { name = $$2; gsub(/\\/, "", name); if (name != $$1) { print $$1 "," name; exit } }' $(COMPACT_ECO_SPARE_USED)); \
	if [ -z "$$row" ]; then \
	    row=$$(awk -F, 'NR > 1 { print $$1 "," $$2; exit }' $(COMPACT_ECO_SPARE_USED)); \
	    echo "spare list probe: no renamed spare, moving the first used one"; \
	fi; \
	spare=$${row%%,*}; inst=$${row#*,}; \
	label=$$inst; if [ "$$inst" != "$$spare" ]; then label="$$inst (spare $$spare)"; fi; \
	echo "spare list probe: moving $$label one site east"; \
	export inst label; \
	awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && $$1 == "-" { name = $$2; gsub(/\\/, "", name); \
	        if (name == ENVIRON["inst"]) for (i = 3; i < NF; i++) if ($$i == "(") { $$(i + 1) += 480; moved++; break } } \
	    { print } END { exit moved != 1 }' $(COMPACT_ECO_SPARE_DEF) > $(COMPACT_ECO_SPARE_PROBE)/moved.def \
	    || { echo "spare list probe: FAIL, $$inst is not placed once in $(COMPACT_ECO_SPARE_DEF)"; exit 1; }; \
	status=0; \
	DEF_FILE=$(COMPACT_ECO_SPARE_PROBE)/moved.def USED=$(COMPACT_ECO_SPARE_USED) OUT=$(COMPACT_ECO_SPARE_PROBE)/moved_list.csv \
	    $(COMPACT_ECO_SPARE_CHECK) > $(COMPACT_ECO_SPARE_PROBE)/moved.log 2>&1 || status=$$?; \
	grep '^spare list: FAIL' $(COMPACT_ECO_SPARE_PROBE)/moved.log; \
	if [ $$status -eq 1 ] && awk 'index($$0, "spare list: FAIL, " ENVIRON["label"] " is at (") == 1 { found = 1 } END { exit !found }' \
	    $(COMPACT_ECO_SPARE_PROBE)/moved.log; then \
	    echo "spare list probe: PASS, the check failed on the moved $$label as expected"; \
	else \
	    echo "spare list probe: FAIL, the check exited with $$status without the expected message, see $(COMPACT_ECO_SPARE_PROBE)/moved.log"; \
	    exit 1; \
	fi
