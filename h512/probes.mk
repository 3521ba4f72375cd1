# Gate probes of the derivative
# The targets come from the gate_probes macro of g110/checks.mk, which the Makefile includes
# before this file. They run the derivative's copy with its own bench and clocks.

H512_GATE_DIR := $(H512_DIR)/gate_probes

$(eval $(call gate_probes,h512,$(H512_DESIGN),$(H512_SRC),$(H512_GATE_DIR),h512-src))

# Make the copy from the derivative's patches as they stand
h512-gate-probes h512-gate-probes-bad: $(H512_DESIGN)
