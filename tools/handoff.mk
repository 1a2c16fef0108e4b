# Programs of the hand-off, for scripts/handoff/handoff.mk

HANDOFF_THREADS := 1

# A layout tool session on a Tcl script
HANDOFF_PNR_FLAGS := -threads $(HANDOFF_THREADS)
handoff_layout = $(PNR) $(HANDOFF_PNR_FLAGS) -exit $(1)
HANDOFF_LAYOUT_VERSION = $(shell $(PNR) -version 2>/dev/null)

# Read-back in programs other than the layout tool: a Tcl script in OpenROAD
# (LEF, Liberty) or in OpenSTA (netlists, SPEF). The GDS is read by KLayout's
# Python module, with KLAYOUT_PYTHON.
READBACK_OPENROAD := openroad
READBACK_STA := sta
readback_openroad = $(READBACK_OPENROAD) -no_init -threads $(HANDOFF_THREADS) -exit $(1)
readback_sta = $(READBACK_STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(1)
READBACK_VERSIONS = $(shell $(READBACK_OPENROAD) -version 2>/dev/null | head -1) $(shell $(READBACK_STA) -version 2>/dev/null)
