# Tool commands of the flow. Only this file and the scripts beside it name
# the tools; the Makefile calls them through these variables.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad

# synthesis: $(SYNTHESIZE) KEY=VALUE.. -- SOURCES..
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# equivalence reference of the RTL: $(REFERENCE) TOP OUT REMOVED_PORTS SOURCES..
REFERENCE = tools/reference.sh $(GATESYN)

# one layout stage: $(LAYOUT) SCRIPT, with the tool's own commands behind
# the procs of the hooks file
LAYOUT_HOOKS = tools/layout_hooks.tcl
LAYOUT = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYPNR) -exit

# equivalence job in a folder: $(EQUIVALENCE) FOLDER JOB
EQUIVALENCE = tools/equivalence.sh $(EQCHECK)

# pictures, from a DEF
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit

# parasitics of a routed DEF, as sign-off extracts them
EXTRACT = $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/extract.tcl

# ECO synthesis: the same script with only the spare cells' logic kinds,
# $(SYNTHESIZE_ECO) cells=CELL.. KEY=VALUE.. -- SOURCES..
SYNTHESIZE_ECO = $(GATESYN) tools/synth_eco.tcl
