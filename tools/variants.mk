# synthesis of the same RTL with one setting changed, for the size comparison
SYNTH_VARIANT = THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth_variant.tcl
