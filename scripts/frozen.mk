# FROZEN START
# Release 1.1 keeps the die, rows and pins of release 1.0, which the sign-off's frozen
# check compares with a start written from release 1.0's routed DEF. That layout is not
# kept in the repository: to rebuild it, check out commit 4fc22f5 on its own (git worktree
# add ../release_1_0 4fc22f5, or a clone), run make flow there and pass its
# build/layout/final.def as FROZEN_SOURCE_DEF, or link it to the default below.
FROZEN_SOURCE_DEF ?= build/release_1_0/final.def
FROZEN_START := signoff/release_1_0_pins.def
FROZEN_DIR ?= build/frozen
FROZEN_LAYOUT ?= $(LAYOUT_DIR)/final.def

.PHONY: frozen-start frozen-case

frozen-start:
	@test -f $(FROZEN_SOURCE_DEF) || { echo "FAIL frozen-start: no $(FROZEN_SOURCE_DEF), the routed DEF of release 1.0"; exit 1; }
	python3 scripts/frozen_start_def.py --def $(FROZEN_SOURCE_DEF) --out $(FROZEN_START) --layout "release 1.0"

# The case swaps two pins in a copy of the start, and the frozen check itself must refuse
# it against the routed layout, naming both pins under pins and under pin order. A run
# that passes, or stops without those findings, fails. The configuration is the project's
# with the case as its start.
frozen-case: $(FROZEN_START)
	@mkdir -p $(FROZEN_DIR)
	@awk -f tests/cases/frozen/swapped_pins.awk $(FROZEN_START) $(FROZEN_START) > $(FROZEN_DIR)/swapped_pins.def
	@awk -v layout=$(FROZEN_LAYOUT) -v start=$(FROZEN_DIR)/swapped_pins.def ' \
	    /^\[/ { table = $$0 } \
	    table == "[frozen]" { next } \
	    table == "[files]" && $$1 == "def" { $$0 = "def = \"" layout "\"" } \
	    { print } \
	    END { printf "\n[frozen]\nstart = \"%s\"\nkeep = [\"pins\", \"pin_order\", \"outline\"]\n", start } \
	' signoff/marshfield_dfe.toml > $(FROZEN_DIR)/swapped_pins.toml
	@signoff run $(FROZEN_DIR)/swapped_pins.toml --only frozen --out $(FROZEN_DIR)/swapped_pins \
	    > $(FROZEN_DIR)/swapped_pins.log 2>&1; status=$$?; \
	log=$(FROZEN_DIR)/swapped_pins.log; \
	if [ $$status -eq 0 ] || ! grep -q '^SIGNOFF FAIL' $$log; then \
	    echo "FAIL frozen-case: the check did not refuse swapped pins, exit $$status, see $$log"; exit 1; \
	elif ! grep -q 'fail pins: .*cfg_addr\[0\] .*cfg_addr\[1\] ' $$log \
	    || ! grep -q 'fail pin_order: .*cfg_addr\[0\] .*cfg_addr\[1\] ' $$log; then \
	    echo "FAIL frozen-case: the check stopped without naming the swapped pins, see $$log"; tail -5 $$log; exit 1; \
	else \
	    grep -E '^ *(fail|error) ' $$log; echo "refused swapped_pins"; \
	fi
