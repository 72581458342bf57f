# Tavistock-MD: synthesis and layout (see tools/README.rst for the tools of each step)

.DEFAULT_GOAL := place

include flow/flow.mk
