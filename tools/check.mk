# ==============================================================================
# check.mk    presence of the tools that the flow needs
# ==============================================================================

TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

.PHONY: check-tools

check-tools:
	@for tool in $(TOOL_COMMANDS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@gatesyn --version | head -n 1
	@laypnr -version | head -n 1
	@poppy --version | head -n 1
	@eqcheck --version | head -n 1
