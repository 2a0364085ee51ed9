SIMULATOR := poppy

# Four-state simulation from X. Cells run without their timing blocks, so the kit's models act on
# their inputs at once and every delay is zero.
# $(call simulate,FILE_LIST,BENCH,INCLUDE_DIR,PLUSARGS)
simulate = $(SIMULATOR) sim -nospecify -f $(1) --top $(2) $(if $(3),+incdir+$(3)) $(4)

SIMULATOR_VERSION = $(SIMULATOR) --version
