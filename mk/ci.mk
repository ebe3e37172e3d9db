# Continuous integration

.PHONY: ci

# The command that .ci/run calls
ci:
	scripts/ci.sh
