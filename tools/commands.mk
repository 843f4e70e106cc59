# ----------------------------------------------------------------------------
# commands.mk : the commands that the build needs, and their check
# ----------------------------------------------------------------------------

REQUIRED_COMMANDS := signoff $(SYNTHESIS) $(LAYOUT) $(SIMULATOR) $(EQUIVALENCE) python3 sby yosys z3

.PHONY: check-tools
check-tools:
	@for command in $(REQUIRED_COMMANDS); do \
	    command -v $$command > /dev/null || { echo "check-tools: $$command is not installed"; exit 1; }; \
	done; \
	echo "check-tools: $(REQUIRED_COMMANDS)"
